// Neighbor phase generator

module neighbor_phase #(
  parameter int PHASE_LAG = 0
) (
  input  logic        dp_clk,
  input  logic        rst_n,
  input  logic        dp_clear,

  input  logic        active,
  input  logic [9:0]  delay,
  input  logic [15:0] deviation,
  input  logic [15:0] phase_trim,

  input  logic        track_epoch,
  input  logic        track_bit,
  input  logic        track_parity,
  input  logic [15:0] track_phase,
  input  logic [15:0] track_freq,

  output logic [7:0]  table_addr,
  output logic        table_read
);

  // The carrier estimate lags the regenerated sample by these datapath cycles.
  localparam logic [9:0] BACK_OFFSET = 10'(4 + PHASE_LAG);

  logic        bit_last;
  logic        bit_before;
  logic [1:0]  quad_last;
  logic [1:0]  quad_before;
  logic        parity_last;
  logic        turn;
  logic [1:0]  seen;

  logic        turn_next;
  logic [1:0]  quad_next;
  logic        same_axis;
  logic [1:0]  start_quad;

  logic        snap;
  logic [1:0]  snap_quad;
  logic        snap_rise;
  logic        snap_fall;

  logic [15:0] modulation;
  logic        slope_rise;
  logic        slope_fall;
  logic        ramp_valid;
  logic [15:0] step;

  logic [9:0]  back;
  logic [15:0] freq_in;
  logic [15:0] phase_held;
  logic [15:0] product_low;
  logic [7:0]  product_high;
  logic [15:0] carrier;
  logic [15:0] phase_sum;

  // Count epochs modulo 4 from the tracker's parity, so that a first
  // epoch of either parity starts the count where the tracker does.
  assign turn_next = (parity_last & ~track_parity) ? ~turn : turn;
  assign quad_next = {turn_next ^ ~track_bit, track_parity};

  // ternary symbol from three decisions
  assign same_axis = track_bit == bit_before;

  // start of the ramp, halfway between the two previous pseudo-symbols
  assign start_quad = (quad_last == quad_before + 2'd1) ? quad_before : quad_last;

  // decision history
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_last <= 1'b0;
      bit_before <= 1'b0;
      quad_last <= 2'd0;
      quad_before <= 2'd0;
      parity_last <= 1'b0;
      turn <= 1'b0;
      seen <= 2'd0;
    end else if (dp_clear) begin
      bit_last <= 1'b0;
      bit_before <= 1'b0;
      quad_last <= 2'd0;
      quad_before <= 2'd0;
      parity_last <= 1'b0;
      turn <= 1'b0;
      seen <= 2'd0;
    end else if (track_epoch) begin
      bit_last <= track_bit;
      bit_before <= bit_last;
      quad_last <= quad_next;
      quad_before <= quad_last;
      parity_last <= track_parity;
      turn <= turn_next;
      if (seen != 2'd2) begin
        seen <= seen + 2'd1;
      end
    end
  end

  // decision register
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap <= 1'b0;
      snap_quad <= 2'd0;
      snap_rise <= 1'b0;
      snap_fall <= 1'b0;
    end else if (dp_clear) begin
      snap <= 1'b0;
      snap_quad <= 2'd0;
      snap_rise <= 1'b0;
      snap_fall <= 1'b0;
    end else begin
      snap <= track_epoch & (seen == 2'd2);
      snap_quad <= start_quad;
      snap_rise <= same_axis & (track_bit == bit_last);
      snap_fall <= same_axis & (track_bit != bit_last);
    end
  end

  // phase accumulator, snapped to the start of each ramp
  always_comb begin
    if (slope_rise) begin
      step = deviation;
    end else if (slope_fall) begin
      step = -deviation;
    end else begin
      step = 16'd0;
    end
  end

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      modulation <= 16'd0;
      slope_rise <= 1'b0;
      slope_fall <= 1'b0;
      ramp_valid <= 1'b0;
    end else if (dp_clear) begin
      modulation <= 16'd0;
      slope_rise <= 1'b0;
      slope_fall <= 1'b0;
      ramp_valid <= 1'b0;
    end else if (snap) begin
      modulation <= {snap_quad, 14'h2080};
      slope_rise <= snap_rise;
      slope_fall <= snap_fall;
      ramp_valid <= 1'b1;
    end else begin
      modulation <= modulation + step;
    end
  end

  // Take the tracker's phase back to the delayed sample along its
  // frequency word, with the product split over two cycles. Only the
  // low 16 bits of the product matter.
  assign back = (delay > BACK_OFFSET) ? delay - BACK_OFFSET : 10'd0;

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_in <= 16'd0;
      phase_held <= 16'd0;
      product_low <= 16'd0;
      product_high <= 8'd0;
      carrier <= 16'd0;
    end else if (dp_clear) begin
      freq_in <= 16'd0;
      phase_held <= 16'd0;
      product_low <= 16'd0;
      product_high <= 8'd0;
      carrier <= 16'd0;
    end else begin
      freq_in <= track_freq;
      phase_held <= track_phase + phase_trim;
      product_low <= 16'({6'd0, back} * {8'd0, freq_in[7:0]});
      product_high <= 8'(back[7:0] * freq_in[15:8]);
      carrier <= phase_held - product_low - {product_high, 8'd0};
    end
  end

  // The snap value carries the rounding of the table address.
  assign phase_sum = modulation + carrier;

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= 8'd0;
      table_read <= 1'b0;
    end else if (dp_clear) begin
      table_addr <= 8'd0;
      table_read <= 1'b0;
    end else begin
      table_addr <= phase_sum[15:8];
      table_read <= ramp_valid & active;
    end
  end

endmodule
