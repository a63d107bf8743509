// Derotator

module derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [7:0]  cosine,
  input  logic signed [7:0]  sine,
  output logic signed [16:0] y_i,
  output logic signed [16:0] y_q
);

  logic signed [19:0] part [8];
  logic signed [19:0] part_next [8];
  logic [8:0] cosine_bits;
  logic [8:0] sine_bits;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;

  // Multiply by one radix-4 Booth digit: 0, +-1 or +-2 times the sample
  function automatic logic signed [17:0] booth(input logic signed [15:0] sample,
                                               input logic [2:0] digit);
    case (digit)
      3'b001, 3'b010: booth = 18'(sample);
      3'b011: booth = 18'(sample) <<< 1;
      3'b100: booth = -(18'(sample) <<< 1);
      3'b101, 3'b110: booth = -18'(sample);
      default: booth = '0;
    endcase
  endfunction

  // Multiply by two digits, one half of the phasor
  function automatic logic signed [19:0] half(input logic signed [15:0] sample,
                                              input logic [4:0] bits);
    half = 20'(booth(sample, bits[2:0])) + (20'(booth(sample, bits[4:2])) <<< 2);
  endfunction

  assign cosine_bits = {cosine, 1'b0};
  assign sine_bits = {sine, 1'b0};

  // Form the half products of the conjugate phasor, low and high digit pairs
  assign part_next[0] = half(sample_i, cosine_bits[4:0]);
  assign part_next[1] = half(sample_i, cosine_bits[8:4]);
  assign part_next[2] = half(sample_q, sine_bits[4:0]);
  assign part_next[3] = half(sample_q, sine_bits[8:4]);
  assign part_next[4] = half(sample_q, cosine_bits[4:0]);
  assign part_next[5] = half(sample_q, cosine_bits[8:4]);
  assign part_next[6] = half(sample_i, sine_bits[4:0]);
  assign part_next[7] = half(sample_i, sine_bits[8:4]);

  // Add the half products and round off 7 bits
  assign sum_i = 24'(part[0]) + (24'(part[1]) <<< 4) + 24'(part[2]) + (24'(part[3]) <<< 4)
               + 24'sd64;
  assign sum_q = 24'(part[4]) + (24'(part[5]) <<< 4) - 24'(part[6]) - (24'(part[7]) <<< 4)
               + 24'sd64;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++)
        part[index] <= '0;
      y_i <= '0;
      y_q <= '0;
    end else if (clear) begin
      for (int index = 0; index < 8; index++)
        part[index] <= '0;
      y_i <= '0;
      y_q <= '0;
    end else begin
      for (int index = 0; index < 8; index++)
        part[index] <= part_next[index];
      y_i <= sum_i[23:7];
      y_q <= sum_q[23:7];
    end
  end

endmodule
