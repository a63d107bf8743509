// SRAM wrapper and clock gate unit test

module wrappers_tb;

  logic clk;
  logic scan_en;
  logic enable;
  logic write;
  logic [8:0] addr_512;
  logic [7:0] addr_256;
  logic [31:0] wdata;
  logic write_enable;
  logic read_enable;
  logic [8:0] read_addr_512;
  logic [7:0] read_addr_256;
  logic [31:0] rdata [4];
  logic gate_enable;
  logic test_enable;
  logic gclk;
  int gated_edges;
  int errors;

  sram_sp_512x32 u_sp_512 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable),
    .write   (write),
    .addr    (addr_512),
    .wdata   (wdata),
    .rdata   (rdata[0])
  );

  sram_sp_256x32 u_sp_256 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable),
    .write   (write),
    .addr    (addr_256),
    .wdata   (wdata),
    .rdata   (rdata[1])
  );

  sram_tp_512x32 u_tp_512 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (addr_512),
    .wdata        (wdata),
    .read_enable  (read_enable),
    .read_addr    (read_addr_512),
    .rdata        (rdata[2])
  );

  sram_tp_256x32 u_tp_256 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (addr_256),
    .wdata        (wdata),
    .read_enable  (read_enable),
    .read_addr    (read_addr_256),
    .rdata        (rdata[3])
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always @(posedge gclk) begin
    gated_edges++;
  end

  task automatic expect_all(input logic [31:0] value, input string what);
    for (int i = 0; i < 4; i++) begin
      if (rdata[i] !== value) begin
        errors++;
        $display("FAIL %s: wrapper %0d reads %h, expected %h", what, i, rdata[i], value);
      end
    end
  endtask

  task automatic idle();
    enable = 1'b0;
    write = 1'b0;
    write_enable = 1'b0;
    read_enable = 1'b0;
  endtask

  initial begin
    errors = 0;
    gated_edges = 0;
    scan_en = 1'b0;
    gate_enable = 1'b0;
    test_enable = 1'b0;
    wdata = '0;
    addr_512 = '0;
    addr_256 = '0;
    read_addr_512 = '0;
    read_addr_256 = '0;
    idle();

    // write eight words into every macro
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      enable = 1'b1;
      write = 1'b1;
      write_enable = 1'b1;
      addr_512 = 9'(i + 300);
      addr_256 = 8'(i + 7);
      wdata = 32'hA500_0000 + 32'(i);
    end
    @(negedge clk);
    idle();

    // read them back; data hold until the next read
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      enable = 1'b1;
      read_enable = 1'b1;
      addr_512 = 9'(i + 300);
      addr_256 = 8'(i + 7);
      read_addr_512 = addr_512;
      read_addr_256 = addr_256;
      @(negedge clk);
      idle();
      expect_all(32'hA500_0000 + 32'(i), "read");
      @(negedge clk);
      expect_all(32'hA500_0000 + 32'(i), "hold");
    end

    // scan_en keeps every macro idle
    @(negedge clk);
    scan_en = 1'b1;
    enable = 1'b1;
    write = 1'b1;
    write_enable = 1'b1;
    read_enable = 1'b1;
    addr_512 = 9'd300;
    addr_256 = 8'd7;
    read_addr_512 = 9'd301;
    read_addr_256 = 8'd8;
    wdata = 32'h0;
    @(negedge clk);
    expect_all(32'hA500_0007, "read during scan");
    scan_en = 1'b0;
    write = 1'b0;
    write_enable = 1'b0;
    read_addr_512 = 9'd300;
    read_addr_256 = 8'd7;
    @(negedge clk);
    idle();
    expect_all(32'hA500_0000, "write during scan");

    // the clock gate passes enabled and test edges only
    gated_edges = 0;
    repeat (4) @(negedge clk);
    if (gated_edges != 0) begin
      errors++;
      $display("FAIL gate passes %0d edges while off", gated_edges);
    end
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    gate_enable = 1'b0;
    repeat (2) @(negedge clk);
    if (gated_edges != 4) begin
      errors++;
      $display("FAIL gate passes %0d of 4 enabled edges", gated_edges);
    end
    gated_edges = 0;
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    if (gated_edges != 3) begin
      errors++;
      $display("FAIL gate passes %0d of 3 test edges", gated_edges);
    end

    $display("wrappers: %0d errors", errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
