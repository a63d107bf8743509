// Neighbor canceller unit testbench
`timescale 1ns/1ps

module canceller_tb;

  localparam int MAX_CYCLES = 200000;

  logic         clk;
  logic         rst_n;
  logic [191:0] stimulus [MAX_CYCLES];
  logic [191:0] row;
  int           cycles;

  logic        dp_en;
  logic        dp_clear;
  logic [15:0] raw_i;
  logic [15:0] raw_q;
  logic        track_epoch;
  logic [11:0] track_value;
  logic        track_bit;
  logic [5:0]  track_soft;
  logic        track_parity;
  logic [15:0] track_phase;
  logic [15:0] track_freq;
  logic [15:0] track_amplitude;
  logic        track_lock;
  logic        cancel_en;
  logic        table_valid;
  logic [9:0]  cfg_delay;
  logic [15:0] cfg_deviation;
  logic [15:0] cfg_phase;
  logic        win_req;
  logic        win_write;
  logic [7:0]  win_addr;
  logic [31:0] win_wdata;
  logic        win_done;
  logic        win_error;
  logic [31:0] win_rdata;
  logic [15:0] clean_i;
  logic [15:0] clean_q;
  logic        clean_written;
  logic        nbr_epoch;
  logic [11:0] nbr_value;
  logic        nbr_bit;
  logic [5:0]  nbr_soft;
  logic        nbr_parity;

  neighbor_canceller dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .dp_en           (dp_en),
    .dp_clear        (dp_clear),
    .cancel_en       (cancel_en),
    .table_valid     (table_valid),
    .cfg_delay       (cfg_delay),
    .cfg_deviation   (cfg_deviation),
    .cfg_phase       (cfg_phase),
    .raw_i           (raw_i),
    .raw_q           (raw_q),
    .track_epoch     (track_epoch),
    .track_value     (track_value),
    .track_bit       (track_bit),
    .track_soft      (track_soft),
    .track_parity    (track_parity),
    .track_phase     (track_phase),
    .track_freq      (track_freq),
    .track_amplitude (track_amplitude),
    .track_lock      (track_lock),
    .clean_i         (clean_i),
    .clean_q         (clean_q),
    .clean_written   (clean_written),
    .nbr_epoch       (nbr_epoch),
    .nbr_value       (nbr_value),
    .nbr_bit         (nbr_bit),
    .nbr_soft        (nbr_soft),
    .nbr_parity      (nbr_parity),
    .win_req         (win_req),
    .win_write       (win_write),
    .win_addr        (win_addr),
    .win_wdata       (win_wdata),
    .win_done        (win_done),
    .win_error       (win_error),
    .win_rdata       (win_rdata)
  );

  // unpack one cycle of stimulus
  always_comb begin
    rst_n = row[190];
    dp_en = row[189];
    dp_clear = row[188];
    raw_i = row[187:172];
    raw_q = row[171:156];
    track_epoch = row[155];
    track_value = row[154:143];
    track_bit = row[142];
    track_soft = row[141:136];
    track_parity = row[135];
    track_phase = row[134:119];
    track_freq = row[118:103];
    track_amplitude = row[102:87];
    track_lock = row[86];
    cancel_en = row[85];
    table_valid = row[84];
    cfg_delay = row[83:74];
    cfg_deviation = row[73:58];
    cfg_phase = row[57:42];
    win_req = row[41];
    win_write = row[40];
    win_addr = row[39:32];
    win_wdata = row[31:0];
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
      $display("%0d %h %h %h %h %h %h %h %h %h %h %h", cycle, clean_i, clean_q, nbr_epoch,
               nbr_value, nbr_bit, nbr_soft, nbr_parity, win_done, win_error, win_rdata,
               clean_written);
      #4;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $finish;
  end

endmodule
