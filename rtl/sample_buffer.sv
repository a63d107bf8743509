// Sample buffer

module sample_buffer #(
  parameter int COPIES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // samples from the pins
  input  logic        sample_valid,
  input  logic [31:0] sample_data,

  // control
  input  logic        run,
  input  logic        record,
  input  logic        replay_start,
  input  logic        replay_signature,
  input  logic [11:0] replay_addr,
  input  logic [12:0] replay_len,
  input  logic        fifo_almost_full,
  input  logic        misr_stop,

  // memory window
  input  logic        win_req,
  input  logic        win_write,
  input  logic [11:0] win_addr,
  input  logic [31:0] win_wdata,
  output logic        win_done,
  output logic        win_error,
  output logic [31:0] win_rdata,

  // datapath
  output logic [COPIES-1:0] dp_en,
  output logic [COPIES-1:0] dp_clear,
  output logic [15:0] raw_i,
  output logic [15:0] raw_q,

  // status
  output logic        replay_busy,
  output logic        replay_done,
  output logic [11:0] write_ptr
);

  logic        pin_valid;
  logic [31:0] pin_data;

  logic        step;
  logic        step_clear;
  logic        advance;
  logic        read_enable;
  logic [11:0] read_addr;
  logic        sample_ready;
  logic [2:0]  sample_bank;

  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        access_error;
  logic        access;
  logic        reply_valid;
  logic        reply_error;
  logic        reply_read;
  logic [2:0]  reply_bank;
  logic        return_valid;
  logic        return_error;
  logic        return_read;
  logic [2:0]  return_bank;

  logic        record_write;
  logic        bank_write;
  logic [8:0]  bank_addr;
  logic [31:0] bank_wdata;
  logic [7:0]  bank_enable;
  logic [31:0] bank_rdata [8];
  logic [31:0] captured [8];
  logic [31:0] replay_sample;

  logic [31:0] step_sample;
  logic        step_clk;
  logic        dp_clk;
  logic        capture_clk;

  // register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_data <= 32'd0;
    end else begin
      pin_valid <= sample_valid;
      pin_data <= sample_data;
    end
  end

  // replay sequence and datapath enable
  replay_control u_replay (
    .clk              (clk),
    .rst_n            (rst_n),
    .run              (run),
    .sample_valid     (pin_valid),
    .replay_start     (replay_start),
    .replay_signature (replay_signature),
    .replay_addr      (replay_addr),
    .replay_len       (replay_len),
    .fifo_almost_full (fifo_almost_full),
    .misr_stop        (misr_stop),
    .step             (step),
    .step_clear       (step_clear),
    .busy             (replay_busy),
    .done             (replay_done),
    .advance          (advance),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .sample_ready     (sample_ready),
    .sample_bank      (sample_bank)
  );

  // hold window requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 12'd0;
      request_wdata <= 32'd0;
    end else begin
      request <= win_req;
      if (win_req) begin
        request_write <= win_write;
        request_addr <= win_addr;
        request_wdata <= win_wdata;
      end
    end
  end

  // Refuse the window while the banks belong to recording or replay.
  assign access_error = record | replay_busy;
  assign access = request & ~access_error;

  // bank access
  assign record_write = record & ~replay_busy & pin_valid;
  assign bank_write = record_write | (access & request_write);

  always_comb begin
    if (record_write) begin
      bank_addr = write_ptr[8:0];
      bank_wdata = pin_data;
    end else if (access) begin
      bank_addr = request_addr[8:0];
      bank_wdata = request_wdata;
    end else begin
      bank_addr = read_addr[8:0];
      bank_wdata = request_wdata;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_enable[bank] = (record_write & (write_ptr[11:9] == bank))
                             | (access & (request_addr[11:9] == bank))
                             | (read_enable & (read_addr[11:9] == bank));

    sram_sp_512x32 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (bank_enable[bank]),
      .write   (bank_write),
      .addr    (bank_addr),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[bank])
    );
  end

  // advance the record pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 12'd0;
    end else if (record_write) begin
      write_ptr <= write_ptr + 12'd1;
    end
  end

  // capture read data
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (advance | reply_read),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_capture
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured[bank] <= 32'd0;
      end else begin
        captured[bank] <= bank_rdata[bank];
      end
    end
  end

  // window response pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_error <= 1'b0;
      reply_read <= 1'b0;
      reply_bank <= 3'd0;
      return_valid <= 1'b0;
      return_error <= 1'b0;
      return_read <= 1'b0;
      return_bank <= 3'd0;
    end else begin
      reply_valid <= request;
      reply_error <= request & access_error;
      reply_read <= access & ~request_write;
      reply_bank <= request_addr[11:9];
      return_valid <= reply_valid;
      return_error <= reply_error;
      return_read <= reply_read;
      return_bank <= reply_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_done <= 1'b0;
      win_error <= 1'b0;
      win_rdata <= 32'd0;
    end else begin
      win_done <= return_valid;
      if (return_valid) begin
        win_error <= return_error;
        win_rdata <= return_read ? captured[return_bank] : 32'd0;
      end
    end
  end

  // Hold the sample of a step from the cycle that decides it to the cycle
  // that runs it, one later
  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  assign replay_sample = sample_ready ? captured[sample_bank] : 32'd0;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_sample <= 32'd0;
    end else if (replay_busy) begin
      step_sample <= replay_sample;
    end else begin
      step_sample <= pin_data;
    end
  end

  // datapath input register
  clock_gate u_dp_gate (
    .clk         (clk),
    .enable      (dp_en[0]),
    .test_enable (scan_en),
    .gclk        (dp_clk)
  );

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_i <= 16'd0;
      raw_q <= 16'd0;
    end else if (dp_clear[0]) begin
      raw_i <= 16'd0;
      raw_q <= 16'd0;
    end else begin
      raw_i <= step_sample[31:16];
      raw_q <= step_sample[15:0];
    end
  end

  // Register the datapath enable and clear, one copy for each unit, so that
  // each tree starts at a flop inside its unit. The copies are kept, because
  // synthesis would merge equal registers.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_enable
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dp_en[copy] <= 1'b0;
        dp_clear[copy] <= 1'b0;
      end else begin
        dp_en[copy] <= step;
        dp_clear[copy] <= step_clear;
      end
    end
  end

endmodule
