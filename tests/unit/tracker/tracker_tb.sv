// Tracker unit testbench

module tracker_tb;

  parameter int OWN_SLICER = 0;
  parameter int DECISION_LATENCY = 6;
  localparam int DEPTH = 400000;

  logic clk;
  logic rst_n;
  logic dp_en;
  logic dp_clear;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic sample_written;
  logic decision_valid;
  logic decision_bit;

  logic [23:0] cfg_carrier_freq;
  logic [27:0] cfg_half_period;
  logic [10:0] cfg_amp_ref;
  logic [2:0] cfg_int_shift;
  logic [2:0] cfg_soft_shift;
  logic [15:0] cfg_agc_gain;
  logic [3:0] cfg_phase_shift;
  logic [3:0] cfg_freq_shift;
  logic [3:0] cfg_timing_shift;
  logic [2:0] cfg_rate_shift;
  logic [3:0] cfg_agc_shift;
  logic [3:0] cfg_amp_shift;
  logic [3:0] cfg_lock_shift;
  logic [10:0] cfg_lock_on;
  logic [10:0] cfg_lock_off;
  logic [3:0] cfg_loop_enable;

  logic epoch;
  logic [11:0] mf_value;
  logic epoch_parity;
  logic slice_bit;
  logic [5:0] slice_soft;
  logic lock;
  logic [15:0] carrier_phase;
  logic [15:0] carrier_freq;
  logic [15:0] amplitude;

  logic [31:0] config_words [8];
  logic [39:0] stimulus [DEPTH];
  logic [71:0] expected [DEPTH];
  logic [31:0] count_word [1];
  logic [71:0] actual;
  string directory;
  int cycles;
  int mismatches;

  tracker #(
    .OWN_SLICER       (OWN_SLICER),
    .DECISION_LATENCY (DECISION_LATENCY)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dp_en            (dp_en),
    .dp_clear         (dp_clear),
    .scan_en          (1'b0),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .sample_written   (sample_written),
    .decision_valid   (decision_valid),
    .decision_bit     (decision_bit),
    .cfg_carrier_freq (cfg_carrier_freq),
    .cfg_half_period  (cfg_half_period),
    .cfg_amp_ref      (cfg_amp_ref),
    .cfg_int_shift    (cfg_int_shift),
    .cfg_soft_shift   (cfg_soft_shift),
    .cfg_agc_gain     (cfg_agc_gain),
    .cfg_phase_shift  (cfg_phase_shift),
    .cfg_freq_shift   (cfg_freq_shift),
    .cfg_timing_shift (cfg_timing_shift),
    .cfg_rate_shift   (cfg_rate_shift),
    .cfg_agc_shift    (cfg_agc_shift),
    .cfg_amp_shift    (cfg_amp_shift),
    .cfg_lock_shift   (cfg_lock_shift),
    .cfg_lock_on      (cfg_lock_on),
    .cfg_lock_off     (cfg_lock_off),
    .cfg_loop_enable  (cfg_loop_enable),
    .epoch            (epoch),
    .mf_value         (mf_value),
    .epoch_parity     (epoch_parity),
    .slice_bit        (slice_bit),
    .slice_soft       (slice_soft),
    .lock             (lock),
    .carrier_phase    (carrier_phase),
    .carrier_freq     (carrier_freq),
    .amplitude        (amplitude)
  );

  // Run the clock
  initial clk = 1'b0;
  always #5 clk = !clk;

  assign actual = {2'b00, epoch, mf_value, epoch_parity, slice_bit, slice_soft, lock,
                   carrier_phase, carrier_freq, amplitude};

  initial begin
    // Load the case
    if (!$value$plusargs("case=%s", directory)) begin
      $display("FAIL: no +case=<folder>");
      $finish;
    end
    $readmemh({directory, "/config.hex"}, config_words);
    $readmemh({directory, "/count.hex"}, count_word);
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    cycles = int'(count_word[0]);
    if (cycles > DEPTH) begin
      $display("FAIL: %0d cycles exceed the testbench depth", cycles);
      $finish;
    end

    // Unpack the configuration words
    cfg_carrier_freq = config_words[0][23:0];
    cfg_half_period = config_words[1][27:0];
    cfg_amp_ref = config_words[2][10:0];
    cfg_int_shift = config_words[2][18:16];
    cfg_soft_shift = config_words[2][22:20];
    cfg_agc_gain = config_words[3][15:0];
    cfg_phase_shift = config_words[4][3:0];
    cfg_freq_shift = config_words[4][7:4];
    cfg_timing_shift = config_words[4][11:8];
    cfg_rate_shift = config_words[4][14:12];
    cfg_agc_shift = config_words[4][19:16];
    cfg_amp_shift = config_words[4][23:20];
    cfg_lock_shift = config_words[4][27:24];
    cfg_lock_on = config_words[5][10:0];
    cfg_lock_off = config_words[5][26:16];
    cfg_loop_enable = config_words[6][3:0];

    // Reset with a falling edge
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    dp_en = 1'b0;
    dp_clear = 1'b0;
    sample_i = '0;
    sample_q = '0;
    sample_written = 1'b1;
    decision_valid = 1'b0;
    decision_bit = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Drive and compare every cycle
    mismatches = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      dp_en = stimulus[cycle][39];
      dp_clear = stimulus[cycle][38];
      decision_valid = stimulus[cycle][37];
      decision_bit = stimulus[cycle][36];
      sample_written = stimulus[cycle][35];
      sample_i = stimulus[cycle][31:16];
      sample_q = stimulus[cycle][15:0];
      if (actual !== expected[cycle]) begin
        mismatches++;
        if (mismatches <= 8)
          $display("MISMATCH cycle %0d: rtl %h model %h", cycle, actual, expected[cycle]);
      end
      if (cycle % 50000 == 0)
        $display("  cycle %0d, %0d mismatches", cycle, mismatches);
    end
    $display("RESULT cycles %0d mismatches %0d", cycles, mismatches);
    $finish;
  end

endmodule
