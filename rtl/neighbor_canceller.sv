// Neighbor canceller

module neighbor_canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_en,
  input  logic        dp_clear,

  // control and configuration
  input  logic        cancel_en,
  input  logic        table_valid,
  input  logic [9:0]  cfg_delay,
  input  logic [15:0] cfg_deviation,
  input  logic [15:0] cfg_phase,

  // raw samples
  input  logic [15:0] raw_i,
  input  logic [15:0] raw_q,

  // neighbor tracker
  input  logic        track_epoch,
  input  logic [11:0] track_value,
  input  logic        track_bit,
  input  logic [5:0]  track_soft,
  input  logic        track_parity,
  input  logic [15:0] track_phase,
  input  logic [15:0] track_freq,
  input  logic [15:0] track_amplitude,
  input  logic        track_lock,

  // desired tracker
  output logic [15:0] clean_i,
  output logic [15:0] clean_q,
  output logic        clean_written,

  // joint detector
  output logic        nbr_epoch,
  output logic [11:0] nbr_value,
  output logic        nbr_bit,
  output logic [5:0]  nbr_soft,
  output logic        nbr_parity,

  // table window
  input  logic        win_req,
  input  logic        win_write,
  input  logic [7:0]  win_addr,
  input  logic [31:0] win_wdata,
  output logic        win_done,
  output logic        win_error,
  output logic [31:0] win_rdata
);

  logic        dp_clk;
  logic        active;
  logic [9:0]  delay;

  logic [7:0]  table_addr;
  logic        table_read;
  logic [15:0] cos_value;
  logic [15:0] sin_value;
  logic [15:0] delayed_i;
  logic [15:0] delayed_q;
  logic        delayed_written;

  logic [15:0] amplitude;
  logic [19:0] scaled_i;
  logic [19:0] scaled_q;
  logic [20:0] difference_i;
  logic [20:0] difference_q;
  logic [18:0] residual_i;
  logic [18:0] residual_q;
  logic        residual_written;

  // datapath clock
  clock_gate u_dp_gate (
    .clk         (clk),
    .enable      (dp_en),
    .test_enable (scan_en),
    .gclk        (dp_clk)
  );

  assign active = cancel_en & table_valid;

  // A delay of 0 would read the word being written, so it acts as 1. The
  // setting is static while the datapath runs, and the register takes the
  // long wire from the register block off the datapath paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 10'd1;
    end else begin
      delay <= {cfg_delay[9:1], cfg_delay[0] | (cfg_delay == 10'd0)};
    end
  end

  // delayed samples
  delay_line u_delay (
    .clk             (clk),
    .dp_clk          (dp_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dp_en           (dp_en),
    .dp_clear        (dp_clear),
    .delay           (delay),
    .raw_i           (raw_i),
    .raw_q           (raw_q),
    .delayed_i       (delayed_i),
    .delayed_q       (delayed_q),
    .delayed_written (delayed_written)
  );

  // regenerated phase
  neighbor_phase u_phase (
    .dp_clk       (dp_clk),
    .rst_n        (rst_n),
    .dp_clear     (dp_clear),
    .active       (active),
    .delay        (delay),
    .deviation    (cfg_deviation),
    .phase_trim   (cfg_phase),
    .track_epoch  (track_epoch),
    .track_bit    (track_bit),
    .track_parity (track_parity),
    .track_phase  (track_phase),
    .track_freq   (track_freq),
    .table_addr   (table_addr),
    .table_read   (table_read)
  );

  // cosine and sine
  phase_table u_table (
    .clk       (clk),
    .dp_clk    (dp_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .dp_en     (dp_en),
    .dp_clear  (dp_clear),
    .active    (active),
    .read_addr (table_addr),
    .read      (table_read),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .win_req   (win_req),
    .win_write (win_write),
    .win_addr  (win_addr),
    .win_wdata (win_wdata),
    .win_done  (win_done),
    .win_error (win_error),
    .win_rdata (win_rdata)
  );

  // Scale by amplitude bits [15:4]. The table holds cosine and sine in
  // Q2.14 with the regeneration gain applied, and eight bits of them keep
  // the product error near -40 dB, below what the ramp model of the phase
  // leaves, and the product short enough for one cycle.
  // An unlocked neighbor tracker gives a zero amplitude, so nothing is
  // subtracted. The gate sits outside the decision loop.
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude <= 16'd0;
      scaled_i <= 20'd0;
      scaled_q <= 20'd0;
    end else if (dp_clear) begin
      amplitude <= 16'd0;
      scaled_i <= 20'd0;
      scaled_q <= 20'd0;
    end else begin
      amplitude <= track_lock ? track_amplitude : 16'd0;
      scaled_i <= 20'($signed(cos_value[15:8]) * $signed({1'b0, amplitude[15:4]}));
      scaled_q <= 20'($signed(sin_value[15:8]) * $signed({1'b0, amplitude[15:4]}));
    end
  end

  // subtraction, rounded at 2^-2 of the product
  assign difference_i = {{3{delayed_i[15]}}, delayed_i, 2'b10} - {scaled_i[19], scaled_i};
  assign difference_q = {{3{delayed_q[15]}}, delayed_q, 2'b10} - {scaled_q[19], scaled_q};

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_i <= 19'd0;
      residual_q <= 19'd0;
      residual_written <= 1'b0;
    end else if (dp_clear) begin
      residual_i <= 19'd0;
      residual_q <= 19'd0;
      residual_written <= 1'b0;
    end else begin
      residual_i <= difference_i[20:2];
      residual_q <= difference_q[20:2];
      residual_written <= delayed_written;
    end
  end

  // Saturate into the output register. clean_written marks the samples
  // taken from delay-line words written since the clear, and the desired
  // tracker holds its loops without it.
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_i <= 16'd0;
      clean_q <= 16'd0;
      clean_written <= 1'b0;
    end else if (dp_clear) begin
      clean_i <= 16'd0;
      clean_q <= 16'd0;
      clean_written <= 1'b0;
    end else begin
      clean_i <= saturate(residual_i);
      clean_q <= saturate(residual_q);
      clean_written <= residual_written;
    end
  end

  // epoch records in the clean timeline
  neighbor_fifo u_fifo (
    .dp_clk       (dp_clk),
    .rst_n        (rst_n),
    .dp_clear     (dp_clear),
    .delay        (delay),
    .track_epoch  (track_epoch),
    .track_value  (track_value),
    .track_bit    (track_bit),
    .track_soft   (track_soft),
    .track_parity (track_parity),
    .nbr_epoch    (nbr_epoch),
    .nbr_value    (nbr_value),
    .nbr_bit      (nbr_bit),
    .nbr_soft     (nbr_soft),
    .nbr_parity   (nbr_parity)
  );

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end else if (value[18]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

endmodule
