// Decision stream sink and checker
`timescale 1ns/1ps

module decision_sink
  import etching_acd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_valid,
  input  logic [15:0] dec_data,
  output logic        dec_ready
);

  localparam int MAX_WORDS = 32768;

  // check modes
  localparam int CHECK_EXACT       = 0;
  localparam int CHECK_SUBSEQUENCE = 1;
  localparam int CHECK_COUNT       = 2;
  localparam int CHECK_SILENT      = 3;

  // ready patterns
  localparam int READY_ALWAYS  = 0;
  localparam int READY_MOSTLY  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_NEVER   = 3;

  logic [15:0] expected [MAX_WORDS];
  int expected_count = 0;
  logic [15:0] taken [MAX_WORDS];

  int check_mode = CHECK_SILENT;
  int ready_mode = READY_ALWAYS;
  int stretch_low = 0;
  int stretch_high = 0;
  int ready_phase = 0;

  // stream record
  int position = 0;
  int received = 0;
  int main_received = 0;
  int skipped = 0;
  int mismatches = 0;
  logic [31:0] signature = 32'hFFFF_FFFF;

  // throughput window
  int  window_from = 32;
  time window_start = 0;
  time window_end = 0;
  int  window_words = 0;

  // handshake history
  bit          stalled = 0;
  logic [15:0] stalled_data = '0;

  // set by the power-on reset, before which the outputs are not judged
  bit          powered = 0;

  initial
    dec_ready = 1'b0;

  task automatic load(input string path, input int number);
    if (number > MAX_WORDS)
      fail($sformatf("%s holds %0d words, more than %0d", path, number, MAX_WORDS));
    $readmemh(path, expected);
    expected_count = number;
  endtask

  // begin a new stream check
  task automatic start(input int mode, input int ready = READY_ALWAYS,
                       input int low = 0, input int high = 0);
    check_mode = mode;
    ready_mode = ready;
    stretch_low = low;
    stretch_high = high;
    ready_phase = 0;
    position = 0;
    received = 0;
    main_received = 0;
    skipped = 0;
    mismatches = 0;
    signature = 32'hFFFF_FFFF;
    window_start = 0;
    window_end = 0;
    window_words = 0;
  endtask

  task automatic set_ready(input int ready, input int low = 0, input int high = 0);
    ready_mode = ready;
    stretch_low = low;
    stretch_high = high;
    ready_phase = 0;
  endtask

  // wait for the expected stream, up to a number of cycles
  task automatic wait_words(input int number, input int cycles, input string what);
    int waited;
    waited = 0;
    while (position < number && waited < cycles) begin
      @(posedge clk);
      waited++;
    end
    if (position < number)
      fail($sformatf("%s: %0d of %0d words arrived in %0d cycles", what, position, number, cycles));
  endtask

  function automatic real desired_mbps();
    if (window_words < 2 || window_end <= window_start)
      return 0.0;
    return real'(window_words) * 1000.0 / real'(window_end - window_start);
  endfunction

  function automatic void accept(input logic [15:0] word);
    if (received < MAX_WORDS)
      taken[received] = word;
    received++;
    signature = misr_step(signature, word);

    // count main words over the window
    if (desired_soft(word) != 0) begin
      main_received++;
      if (main_received == window_from)
        window_start = $time;
      if (main_received > window_from) begin
        window_end = $time;
        window_words++;
      end
    end

    case (check_mode)
      CHECK_EXACT: begin
        if (position >= expected_count) begin
          fail($sformatf("word %0d (0x%04h) beyond the %0d expected", position, word, expected_count));
        end else if (word !== expected[position]) begin
          mismatches++;
          fail($sformatf("word %0d is 0x%04h, expected 0x%04h", position, word, expected[position]));
        end
        position++;
      end
      CHECK_SUBSEQUENCE: begin
        while (position < expected_count && expected[position] !== word) begin
          position++;
          skipped++;
        end
        if (position >= expected_count) begin
          mismatches++;
          fail($sformatf("word %0d (0x%04h) not found in the expected order", received - 1, word));
        end else begin
          position++;
        end
      end
      CHECK_SILENT:
        fail($sformatf("word 0x%04h sent while no word may leave", word));
      default:
        position++;
    endcase
  endfunction

  // take words and check the handshake
  always @(posedge clk) begin
    bit next_ready;

    if (!rst_n)
      powered = 1;

    if (rst_n && powered) begin
      if ($isunknown(dec_valid))
        fail("dec_valid is unknown");
      if (stalled && dec_valid !== 1'b1)
        fail("dec_valid withdrawn before the word was taken");
      else if (stalled && dec_data !== stalled_data)
        fail($sformatf("dec_data changed from 0x%04h to 0x%04h while waiting", stalled_data, dec_data));
      if (dec_valid && dec_ready) begin
        if ($isunknown(dec_data))
          fail("dec_data is unknown in a transfer");
        accept(dec_data);
      end
      stalled = dec_valid && !dec_ready;
      stalled_data = dec_data;
    end else begin
      stalled = 0;
    end

    // next ready
    case (ready_mode)
      READY_ALWAYS:
        next_ready = 1'b1;
      READY_MOSTLY:
        next_ready = ($urandom() % 8) != 0;
      READY_STRETCH: begin
        ready_phase++;
        if (ready_phase >= stretch_low + stretch_high)
          ready_phase = 0;
        next_ready = ready_phase >= stretch_low;
      end
      default:
        next_ready = 1'b0;
    endcase
    dec_ready <= next_ready;
  end

endmodule
