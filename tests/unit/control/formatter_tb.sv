// Formatter unit test against the model's vectors

module formatter_tb;

  localparam int LIMIT = 131072;

  logic clk;
  logic rst_n;
  logic [63:0] stimulus [0:LIMIT-1];
  logic [127:0] expected [0:LIMIT-1];
  logic [63:0] s;
  logic [127:0] e;
  logic [127:0] got;
  logic stop;
  logic almost_full;
  string name;
  string folder;
  integer cycles;
  integer total;
  integer errors;

  logic dp_en;
  logic dp_clear;
  logic word_valid;
  logic word_dbit;
  logic [5:0] word_dsoft;
  logic word_nbit;
  logic [5:0] word_nsoft;
  logic desired_lock;
  logic neighbor_lock;
  logic replay_busy;
  logic signature_mode;
  logic dec_ready;
  logic drop_clear;
  logic extra_clear;
  logic nbr_dropped;
  logic nbr_drop_clear;
  logic [15:0] replay_words;
  logic [31:0] misr_signature;
  logic misr_stop;
  logic dec_valid;
  logic [15:0] dec_data;
  logic fifo_almost_full;
  logic overflow;
  logic [15:0] drop_count;
  logic [15:0] extra_count;
  logic [15:0] nbr_drop_count;

  output_formatter dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .dp_en            (dp_en),
    .dp_clear         (dp_clear),
    .word_valid       (word_valid),
    .word_dbit        (word_dbit),
    .word_dsoft       (word_dsoft),
    .word_nbit        (word_nbit),
    .word_nsoft       (word_nsoft),
    .nbr_dropped      (nbr_dropped),
    .desired_lock     (desired_lock),
    .neighbor_lock    (neighbor_lock),
    .replay_busy      (replay_busy),
    .replay_words     (replay_words),
    .signature_mode   (signature_mode),
    .misr_signature   (misr_signature),
    .misr_stop        (misr_stop),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_ready        (dec_ready),
    .fifo_almost_full (fifo_almost_full),
    .drop_clear       (drop_clear),
    .extra_clear      (extra_clear),
    .nbr_drop_clear   (nbr_drop_clear),
    .overflow         (overflow),
    .drop_count       (drop_count),
    .extra_count      (extra_count),
    .nbr_drop_count   (nbr_drop_count)
  );

  initial clk = 1'b0;
  always #4.255 clk = ~clk;

  // apply one line of stimulus
  task automatic drive(input logic [63:0] value);
    dp_en = value[0];
    dp_clear = value[1];
    word_valid = value[2];
    word_dbit = value[3];
    word_dsoft = value[9:4];
    word_nbit = value[10];
    word_nsoft = value[16:11];
    desired_lock = value[17];
    neighbor_lock = value[18];
    replay_busy = value[19];
    signature_mode = value[20];
    dec_ready = value[21];
    drop_clear = value[22];
    extra_clear = value[23];
    replay_words = value[39:24];
    nbr_dropped = value[40];
    nbr_drop_clear = value[41];
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors");
    end
    cycles = 0;
    errors = 0;
    $readmemh({folder, "/", name, ".stim"}, stimulus);
    $readmemh({folder, "/", name, ".exp"}, expected);
    total = int'(stimulus[0]);
    drive(64'd0);
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    while (cycles < total && cycles < LIMIT - 1) begin
      s = stimulus[cycles + 1];
      e = expected[cycles + 1];
      drive(s);
      #1;
      stop = misr_stop;
      almost_full = fifo_almost_full;
      @(posedge clk);
      #1;
      got = {26'd0, stop, almost_full, nbr_drop_count, extra_count, drop_count, misr_signature,
             dut.misr_done, overflow, dut.fifo_full, dec_data, dec_valid};
      if (got !== e && errors < 10) begin
        $display("cycle %0d: got %h expected %h", cycles, got, e);
      end
      if (got !== e) begin
        errors++;
      end
      cycles++;
    end
    if (cycles == 0) begin
      errors++;
      $display("no vectors read");
    end
    $display("formatter %s: %0d cycles, %0d mismatches", name, cycles, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
