// Four-state bench after reset

`timescale 1ns/1ps

module four_state_tb;
  localparam real CLK_PERIOD = 8.51;
  localparam real HCLK_PERIOD = 20.0;
  localparam int RUN_CYCLES = 400;
  localparam int RECORD_CYCLES = 1200;
  localparam int REPLAY_CYCLES = 300;
  localparam int READ_LIMIT = 100;
  localparam int OUTPUTS = 6;
  localparam int CASES = 3;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic        sample_valid = 1'b0;
  logic [31:0] sample_data = '0;
  logic        dec_valid;
  logic [15:0] dec_data;
  logic        dec_ready = 1'b1;

  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'b010;
  logic [2:0]  ahb_burst = 3'b000;
  logic [3:0]  ahb_prot = 4'b0011;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;

  logic [7:0]  scan_out;

  // The slave looks at ahb_ready only while ahb_readyout is 1, so a single
  // slave with IDLE between transfers sees the same bus with ahb_ready tied 1.
  logic        ahb_ready = 1'b1;

  etching_acd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_ready    (dec_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // run the clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // An offset of 3.301 ns keeps hclk edges off clk edges.
  initial begin
    #3.301;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // count samples per case and output
  string case_name [CASES];
  string name [OUTPUTS];
  int samples [CASES][OUTPUTS];
  int unknown [CASES][OUTPUTS];
  int qualified [CASES][OUTPUTS];
  int qualified_unknown [CASES][OUTPUTS];
  real first_unknown [CASES][OUTPUTS];

  logic clk_checking = 1'b0;
  logic hclk_checking = 1'b0;
  logic read_phase = 1'b0;
  int current = 0;
  int clk_cycles = 0;

  initial begin
    case_name[0] = "idle";
    case_name[1] = "clk_reset";
    case_name[2] = "hclk_reset";
    name[0] = "dec_valid";
    name[1] = "dec_data";
    name[2] = "scan_out";
    name[3] = "ahb_readyout";
    name[4] = "ahb_resp";
    name[5] = "ahb_rdata";
    for (int c = 0; c < CASES; c++)
      for (int i = 0; i < OUTPUTS; i++) begin
        samples[c][i] = 0;
        unknown[c][i] = 0;
        qualified[c][i] = 0;
        qualified_unknown[c][i] = 0;
        first_unknown[c][i] = -1.0;
      end
  end

  task automatic sample(input int index, input logic is_unknown, input logic is_qualified);
    samples[current][index]++;
    if (is_unknown) begin
      unknown[current][index]++;
      if (first_unknown[current][index] < 0.0)
        first_unknown[current][index] = $realtime;
    end
    if (is_qualified) begin
      qualified[current][index]++;
      if (is_unknown)
        qualified_unknown[current][index]++;
    end
  endtask

  // Sample at each rising edge of the own clock, before the edge updates the
  // registers, which is the value that the receiving logic captures.
  always @(posedge clk) begin
    if (clk_checking) begin
      sample(0, $isunknown(dec_valid), 1'b1);
      sample(1, $isunknown(dec_data), dec_valid === 1'b1);
      sample(2, $isunknown(scan_out), 1'b0);
      clk_cycles++;
      if (clk_cycles % 1000 == 0)
        $display("PROGRESS %0d clk cycles checked", clk_cycles);
    end
  end

  always @(posedge hclk) begin
    if (hclk_checking) begin
      sample(3, $isunknown(ahb_readyout), 1'b1);
      sample(4, $isunknown(ahb_resp), 1'b1);
      sample(5, $isunknown(ahb_rdata), read_phase && ahb_readyout === 1'b1 && ahb_resp === 1'b0);
    end
  end

  // one transfer, driving the bus 1 ns after the hclk edge
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output int waited);
    waited = 0;
    while (ahb_readyout !== 1'b1 && waited < READ_LIMIT) begin
      @(posedge hclk);
      waited++;
    end
    @(posedge hclk);
    #1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    @(posedge hclk);
    #1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    read_phase = !write;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < READ_LIMIT);
  endtask

  task automatic read(input string label, input logic [11:0] address);
    int waited;
    transfer(1'b0, address, 32'h0, waited);
    $display("READ %s %s address %h cycles %0d readyout %b resp %b data %h", case_name[current], label, address,
             waited, ahb_readyout, ahb_resp, ahb_rdata);
    #1;
    read_phase = 1'b0;
  endtask

  // write that the running cases need, reported if it fails
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    transfer(1'b1, address, data, waited);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
      $display("WRITE %s address %h cycles %0d readyout %b resp %b", case_name[current], address, waited,
               ahb_readyout, ahb_resp);
    #1;
  endtask

  // samples every cycle and a decision sink that is ready every other cycle
  logic samples_on = 1'b0;

  always @(posedge clk) begin
    sample_valid <= samples_on;
    sample_data <= samples_on ? $random : 32'h0;
    dec_ready <= !dec_ready;
  end

  // Record live samples with the datapath running, then replay them with a
  // word count that keeps the replay busy through the reset.
  task automatic start_replay();
    samples_on = 1'b1;
    write(12'h004, 32'h0000_0003);
    repeat (RECORD_CYCLES) @(posedge clk);
    write(12'h00C, 32'h0000_0000);
    write(12'h010, 32'h0000_0400);
    write(12'h014, 32'h0000_FFFF);
    write(12'h008, 32'h0000_0001);
    repeat (REPLAY_CYCLES) @(posedge clk);
    read("STATUS", 12'h018);
  endtask

  task automatic report_case();
    for (int i = 0; i < OUTPUTS; i++)
      $display("OUTPUT %s %s samples %0d unknown %0d first %0.3f qualified %0d qualified_unknown %0d",
               case_name[current], name[i], samples[current][i], unknown[current][i],
               first_unknown[current][i], qualified[current][i], qualified_unknown[current][i]);
  endtask

  // Both resets start high so that each has a falling edge, because
  // simulation applies an asynchronous reset only on that edge.
  initial begin
    #0.5;
    hresetn = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);

    // release hresetn synchronously to hclk
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hclk_checking = 1'b1;
    $display("PROGRESS hresetn released at %0.3f ns", $realtime);

    // release rst_n between clk edges
    repeat (3) @(posedge clk);
    #2.3;
    rst_n = 1'b1;
    clk_checking = 1'b1;
    $display("PROGRESS rst_n released at %0.3f ns", $realtime);

    // read ID and CTRL once the CLK side answers
    repeat (60) @(posedge hclk);
    read("ID", 12'h000);
    read("CTRL", 12'h004);

    wait (clk_cycles >= RUN_CYCLES);
    @(negedge clk);
    report_case();

    // rst_n alone while the datapath runs and a replay is busy
    current = 1;
    $display("PROGRESS clk_reset: recording and replaying");
    start_replay();
    @(posedge clk);
    #2.7;
    rst_n = 1'b0;
    $display("PROGRESS rst_n asserted at %0.3f ns", $realtime);
    repeat (10) @(posedge clk);
    #2.3;
    rst_n = 1'b1;
    $display("PROGRESS rst_n released at %0.3f ns", $realtime);
    repeat (60) @(posedge hclk);
    read("ID", 12'h000);
    read("CTRL", 12'h004);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    report_case();

    // hresetn alone while the datapath runs and a replay is busy
    current = 2;
    $display("PROGRESS hclk_reset: recording and replaying");
    start_replay();
    @(posedge hclk);
    #7.9;
    hresetn = 1'b0;
    $display("PROGRESS hresetn asserted at %0.3f ns", $realtime);
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    $display("PROGRESS hresetn released at %0.3f ns", $realtime);
    read("ID", 12'h000);
    read("CTRL", 12'h004);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    report_case();
    samples_on = 1'b0;
    $display("DONE at %0.3f ns", $realtime);
    $finish(0);
  end

  // stop a run that hangs
  initial begin
    #200us;
    $display("TIMEOUT at %0.3f ns", $realtime);
    $finish(0);
  end

endmodule
