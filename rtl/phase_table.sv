// Phase-to-I/Q table

module phase_table (
  input  logic        clk,
  input  logic        dp_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_en,
  input  logic        dp_clear,

  input  logic        active,
  input  logic [7:0]  read_addr,
  input  logic        read,
  output logic [15:0] cos_value,
  output logic [15:0] sin_value,

  input  logic        win_req,
  input  logic        win_write,
  input  logic [7:0]  win_addr,
  input  logic [31:0] win_wdata,
  output logic        win_done,
  output logic        win_error,
  output logic [31:0] win_rdata
);

  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        access_error;
  logic        access;
  logic        reply_valid;
  logic        reply_error;
  logic        reply_read;
  logic        return_valid;
  logic        return_error;
  logic        return_read;

  logic        datapath_read;
  logic        table_enable;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;
  logic        pending;
  logic [31:0] captured;
  logic        captured_valid;
  logic [31:0] window_captured;

  // hold window requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 8'd0;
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

  // refuse the window while the canceller is on
  assign access_error = active;
  assign access = request & ~access_error;

  // table access
  assign datapath_read = dp_en & ~dp_clear & read & active;
  assign table_enable = datapath_read | access;
  assign table_addr = access ? request_addr : read_addr;

  sram_sp_256x32 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_enable),
    .write   (access & request_write),
    .addr    (table_addr),
    .wdata   (request_wdata),
    .rdata   (table_rdata)
  );

  // Data of a datapath read wait in the macro until the next datapath cycle
  // captures them. A window read in between replaces them, so it also drops
  // their valid bit, and that sample is regenerated as zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (dp_en) begin
      pending <= datapath_read;
    end else if (access & ~request_write) begin
      pending <= 1'b0;
    end
  end

  // table read capture
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else if (dp_clear) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= pending;
    end
  end

  // The capture register is not cleared, so that nothing sits between the
  // macro output and the flop. Its valid bit is.
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 32'd0;
    end else begin
      captured <= table_rdata;
    end
  end

  assign cos_value = captured_valid ? captured[31:16] : 16'd0;
  assign sin_value = captured_valid ? captured[15:0] : 16'd0;

  // window response pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_captured <= 32'd0;
    end else begin
      window_captured <= table_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_error <= 1'b0;
      reply_read <= 1'b0;
      return_valid <= 1'b0;
      return_error <= 1'b0;
      return_read <= 1'b0;
    end else begin
      reply_valid <= request;
      reply_error <= request & access_error;
      reply_read <= access & ~request_write;
      return_valid <= reply_valid;
      return_error <= reply_error;
      return_read <= reply_read;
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
        win_rdata <= return_read ? window_captured : 32'd0;
      end
    end
  end

endmodule
