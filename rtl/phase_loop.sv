// Carrier phase and frequency loop filter

module phase_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               primed,
  input  logic               err_valid,
  input  logic               err_apply,
  input  logic               enable,
  input  logic signed [13:0] e_phase,
  input  logic [23:0]        cfg_carrier_freq,
  input  logic [3:0]         cfg_phase_shift,
  input  logic [3:0]         cfg_freq_shift,
  output logic signed [31:0] freq,
  output logic [23:0]        phase_step
);

  logic signed [31:0] freq_next;
  logic signed [31:0] freq_step;
  logic signed [28:0] phase_step_full;

  // Scale the error by the loop shifts
  assign phase_step_full = 29'(e_phase) <<< cfg_phase_shift;

  // Integrate the frequency, starting from the configured one
  always_comb begin
    if (!primed)
      freq_next = {cfg_carrier_freq, 8'h00};
    else if (err_apply && enable)
      freq_next = freq + freq_step;
    else
      freq_next = freq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      freq_step <= '0;
      phase_step <= '0;
    end else if (clear) begin
      freq <= '0;
      freq_step <= '0;
      phase_step <= '0;
    end else begin
      freq <= freq_next;
      if (err_valid)
        freq_step <= 32'(e_phase) <<< cfg_freq_shift;
      phase_step <= err_valid && enable ? phase_step_full[23:0] : 24'h000000;
    end
  end

endmodule
