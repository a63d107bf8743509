// Sample buffer unit testbench
`timescale 1ns/1ps

module sample_buffer_tb;

  localparam int MAX_CYCLES = 200000;
  localparam int COPIES = 3;

  logic         clk;
  logic         rst_n;
  logic [127:0] stimulus [MAX_CYCLES];
  logic [127:0] row;
  int           cycles;

  logic        sample_valid;
  logic [31:0] sample_data;
  logic        run;
  logic        record;
  logic        replay_start;
  logic        replay_signature;
  logic [11:0] replay_addr;
  logic [12:0] replay_len;
  logic        fifo_almost_full;
  logic        misr_stop;
  logic        win_req;
  logic        win_write;
  logic [11:0] win_addr;
  logic [31:0] win_wdata;
  logic        win_done;
  logic        win_error;
  logic [31:0] win_rdata;
  logic [COPIES-1:0] dp_en;
  logic [COPIES-1:0] dp_clear;
  logic [15:0] raw_i;
  logic [15:0] raw_q;
  logic        replay_busy;
  logic        replay_done;
  logic [11:0] write_ptr;

  sample_buffer #(
    .COPIES (COPIES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .run              (run),
    .record           (record),
    .replay_start     (replay_start),
    .replay_signature (replay_signature),
    .replay_addr      (replay_addr),
    .replay_len       (replay_len),
    .fifo_almost_full (fifo_almost_full),
    .misr_stop        (misr_stop),
    .win_req          (win_req),
    .win_write        (win_write),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_done         (win_done),
    .win_error        (win_error),
    .win_rdata        (win_rdata),
    .dp_en            (dp_en),
    .dp_clear         (dp_clear),
    .raw_i            (raw_i),
    .raw_q            (raw_q),
    .replay_busy      (replay_busy),
    .replay_done      (replay_done),
    .write_ptr        (write_ptr)
  );

  // unpack one cycle of stimulus
  always_comb begin
    rst_n = row[111];
    sample_valid = row[110];
    sample_data = row[109:78];
    run = row[77];
    record = row[76];
    replay_start = row[75];
    replay_signature = row[74];
    replay_addr = row[73:62];
    replay_len = row[61:49];
    fifo_almost_full = row[48];
    misr_stop = row[47];
    win_req = row[46];
    win_write = row[45];
    win_addr = row[44:33];
    win_wdata = row[32:1];
  end

  initial begin
    string path;
    if (!$value$plusargs("stim=%s", path)) begin
      $fatal(1, "no +stim file");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles count");
    end
    $readmemh(path, stimulus, 0, cycles - 1);
    clk = 1'b0;
    row = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      row = stimulus[cycle];
      #1;
      if (dp_en != {COPIES{dp_en[0]}} || dp_clear != {COPIES{dp_clear[0]}}) begin
        $fatal(1, "cycle %0d: copies of dp_en or dp_clear differ", cycle);
      end
      $display("%0d %h %h %h %h %h %h %h %h %h %h", cycle, dp_en[0], dp_clear[0], raw_i, raw_q,
               replay_busy, replay_done, write_ptr, win_done, win_error, win_rdata);
      #4;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $finish;
  end

endmodule
