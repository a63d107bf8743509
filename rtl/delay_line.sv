// Sample delay line

module delay_line (
  input  logic        clk,
  input  logic        dp_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_en,
  input  logic        dp_clear,

  input  logic [9:0]  delay,
  input  logic [15:0] raw_i,
  input  logic [15:0] raw_q,

  output logic [15:0] delayed_i,
  output logic [15:0] delayed_q,
  output logic        delayed_written
);

  logic [9:0]  write_ptr;
  logic [9:0]  fill;
  logic [9:0]  read_ptr;
  logic        step;
  logic        written;

  logic [31:0] macro_rdata [2];
  logic [31:0] captured [2];
  logic        read_valid;
  logic        read_macro;
  logic        captured_valid;
  logic        captured_macro;
  logic [31:0] selected;

  // one write and one read per datapath cycle
  assign step = dp_en & ~dp_clear;
  assign read_ptr = write_ptr - delay;
  assign written = fill >= delay;

  for (genvar half = 0; half < 2; half++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = step & (write_ptr[9] == half);
    assign read_here = step & (read_ptr[9] == half);

    sram_tp_512x32 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (write_here),
      .write_addr   (write_ptr[8:0]),
      .wdata        ({raw_i, raw_q}),
      .read_enable  (read_here),
      .read_addr    (read_ptr[8:0]),
      .rdata        (macro_rdata[half])
    );
  end

  // pointers and fill count
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 10'd0;
      fill <= 10'd0;
      read_valid <= 1'b0;
      read_macro <= 1'b0;
      captured_valid <= 1'b0;
      captured_macro <= 1'b0;
    end else if (dp_clear) begin
      write_ptr <= 10'd0;
      fill <= 10'd0;
      read_valid <= 1'b0;
      read_macro <= 1'b0;
      captured_valid <= 1'b0;
      captured_macro <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 10'd1;
      if (fill != 10'd1023) begin
        fill <= fill + 10'd1;
      end
      read_valid <= written;
      read_macro <= read_ptr[9];
      captured_valid <= read_valid;
      captured_macro <= read_macro;
    end
  end

  // The capture registers are not cleared, so that nothing sits between
  // the macro outputs and the flops. Their valid bit is.
  for (genvar half = 0; half < 2; half++) begin : g_capture
    always_ff @(posedge dp_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured[half] <= 32'd0;
      end else begin
        captured[half] <= macro_rdata[half];
      end
    end
  end

  // Words not written since the clear read as zero.
  assign selected = captured_macro ? captured[1] : captured[0];
  assign delayed_i = captured_valid ? selected[31:16] : 16'd0;
  assign delayed_q = captured_valid ? selected[15:0] : 16'd0;
  assign delayed_written = captured_valid;

endmodule
