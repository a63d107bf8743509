// Sample stream source
`timescale 1ns/1ps

module sample_source
  import etching_acd_tb_pkg::*;
(
  input  logic        clk,
  output logic        sample_valid,
  output logic [31:0] sample_data
);

  localparam int MAX_SAMPLES = 65536;

  logic [31:0] samples [MAX_SAMPLES];
  int count = 0;

  // stream state
  bit running = 0;
  bit hold = 0;
  bit noise = 0;
  int position = 0;
  int first = 0;
  int last = 0;
  int gap_percent = 0;
  int presented = 0;

  initial begin
    sample_valid = 1'b0;
    sample_data = '0;
  end

  task automatic load(input string path, input int number);
    if (number > MAX_SAMPLES)
      fail($sformatf("%s holds %0d samples, more than %0d", path, number, MAX_SAMPLES));
    $readmemh(path, samples);
    count = number;
  endtask

  // fill the store with random samples of a seed
  task automatic load_random(input int number, input int seed);
    int unsigned state;
    state = seed;
    for (int i = 0; i < number; i++) begin
      state = state * 1664525 + 1013904223;
      samples[i] = state;
    end
    count = number;
  endtask

  // present samples first..first+number-1 in order
  task automatic start(input int from, input int number, input int gaps = 0);
    position = from;
    first = from;
    last = from + number;
    gap_percent = gaps;
    running = (number > 0);
  endtask

  task automatic wait_done();
    while (running)
      @(posedge clk);
  endtask

  // drive the stream; between samples the data lines carry noise
  always @(posedge clk) begin
    if (running && !hold && (gap_percent == 0 || ($urandom() % 100) >= gap_percent)) begin
      sample_valid <= 1'b1;
      sample_data <= samples[position];
      position++;
      presented++;
      if (position >= last)
        running = 0;
    end else begin
      sample_valid <= noise;
      sample_data <= $urandom();
    end
  end

endmodule
