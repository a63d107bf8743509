// Carrier NCO

module carrier_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic signed [31:0] freq,
  input  logic [23:0]        phase_step,
  output logic [23:0]        phase,
  output logic signed [7:0]  cosine,
  output logic signed [7:0]  sine
);

  logic [23:0] ahead;
  logic [23:0] increment;
  logic signed [7:0] cosine_next;
  logic signed [7:0] sine_next;

  // Look up the phasor of the phase that runs one cycle ahead
  sincos_table u_table (
    .index  (ahead[23:16]),
    .cosine (cosine_next),
    .sine   (sine_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
      phase <= '0;
      increment <= '0;
      cosine <= '0;
      sine <= '0;
    end else if (clear) begin
      ahead <= '0;
      phase <= '0;
      increment <= '0;
      cosine <= '0;
      sine <= '0;
    end else begin
      ahead <= ahead + increment;
      phase <= ahead;
      increment <= freq[31:8] + phase_step;
      cosine <= cosine_next;
      sine <= sine_next;
    end
  end

endmodule
