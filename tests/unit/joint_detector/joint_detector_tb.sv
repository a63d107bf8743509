// Joint detector unit test against the model's vectors

`timescale 1ns/1ps

module joint_detector_tb #(
  parameter int NUM_STATES = 8
);

  localparam int LIMIT = 65536;

  logic clk;
  logic [159:0] stimulus [0:LIMIT-1];
  logic [19:0]  expected [0:LIMIT-1];
  logic [31:0]  meta [0:0];
  logic [159:0] row;
  logic [19:0]  got;
  string        folder;
  integer       cycles;
  integer       errors;

  logic        rst_n;
  logic        dp_en;
  logic        dp_clear;
  logic        epoch;
  logic [11:0] mf_value;
  logic        nbr_epoch;
  logic [11:0] nbr_value;
  logic        nbr_bit;
  logic [5:0]  nbr_soft;
  logic        nbr_lock;
  logic [11:0] cfg_desired_tap0;
  logic [11:0] cfg_desired_tap1;
  logic [11:0] cfg_desired_tap2;
  logic [11:0] cfg_desired_cross;
  logic [11:0] cfg_neighbor_tap0;
  logic [11:0] cfg_neighbor_tap1;
  logic [11:0] cfg_neighbor_tap2;
  logic [11:0] cfg_neighbor_cross;
  logic [2:0]  cfg_metric_shift;
  logic [2:0]  cfg_soft_shift;
  logic        tentative_valid;
  logic        tentative_bit;
  logic        word_valid;
  logic        word_dbit;
  logic [5:0]  word_dsoft;
  logic        word_nbit;
  logic [5:0]  word_nsoft;
  logic        nbr_dropped;

  joint_detector #(
    .NUM_STATES (NUM_STATES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .dp_en              (dp_en),
    .dp_clear           (dp_clear),
    .scan_en            (1'b0),
    .epoch              (epoch),
    .mf_value           (mf_value),
    .nbr_epoch          (nbr_epoch),
    .nbr_value          (nbr_value),
    .nbr_bit            (nbr_bit),
    .nbr_soft           (nbr_soft),
    .nbr_lock           (nbr_lock),
    .cfg_desired_tap0   (cfg_desired_tap0),
    .cfg_desired_tap1   (cfg_desired_tap1),
    .cfg_desired_tap2   (cfg_desired_tap2),
    .cfg_desired_cross  (cfg_desired_cross),
    .cfg_neighbor_tap0  (cfg_neighbor_tap0),
    .cfg_neighbor_tap1  (cfg_neighbor_tap1),
    .cfg_neighbor_tap2  (cfg_neighbor_tap2),
    .cfg_neighbor_cross (cfg_neighbor_cross),
    .cfg_metric_shift   (cfg_metric_shift),
    .cfg_soft_shift     (cfg_soft_shift),
    .tentative_valid    (tentative_valid),
    .tentative_bit      (tentative_bit),
    .word_valid         (word_valid),
    .word_dbit          (word_dbit),
    .word_dsoft         (word_dsoft),
    .word_nbit          (word_nbit),
    .word_nsoft         (word_nsoft),
    .nbr_dropped        (nbr_dropped)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Unpack one stimulus row onto the inputs
  task automatic apply(input logic [159:0] value);
    {rst_n, dp_en, dp_clear, epoch, mf_value, nbr_epoch, nbr_value, nbr_bit, nbr_soft} = value[159:124];
    {cfg_desired_tap0, cfg_desired_tap1, cfg_desired_tap2, cfg_desired_cross} = value[123:76];
    {cfg_neighbor_tap0, cfg_neighbor_tap1, cfg_neighbor_tap2, cfg_neighbor_cross} = value[75:28];
    {cfg_metric_shift, cfg_soft_shift} = value[27:22];
    nbr_lock = value[21];
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("BENCH FAIL no +case folder");
      $finish;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    cycles = meta[0];
    errors = 0;

    // Start with a falling reset edge, because the flops may power up with rst_n already low
    rst_n = 1'b1;
    #1;
    apply('0);

    // Compare the registered outputs after every clock edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      row = stimulus[cycle];
      apply(row);
      @(posedge clk);
      #1;
      got = {2'b00, nbr_dropped, tentative_valid, tentative_bit, word_valid, word_dbit, word_dsoft, word_nbit, word_nsoft};
      if (got !== expected[cycle]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("mismatch at cycle %0d: got %05h expected %05h", cycle, got, expected[cycle]);
        end
      end
      if (cycle % 20000 == 19999) begin
        $display("  %0d cycles compared, %0d mismatches", cycle + 1, errors);
      end
    end

    $display("RESULT %0d cycles %0d mismatches", cycles, errors);
    $finish;
  end

endmodule
