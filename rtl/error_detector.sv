// Decision-directed error detectors

module error_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               take,
  input  logic               bit_value,
  input  logic signed [11:0] rec_u,
  input  logic signed [11:0] rec_v,
  input  logic signed [16:0] rec_a,
  input  logic [10:0]        cfg_amp_ref,
  output logic               err_valid,
  output logic               err_apply,
  output logic signed [13:0] e_phase,
  output logic signed [11:0] e_timing,
  output logic signed [12:0] e_gain,
  output logic signed [16:0] amp_obs,
  output logic signed [13:0] lock_diff
);

  logic signed [11:0] prev_u;
  logic signed [11:0] prev_v;
  logic prev_bit;
  logic prev2_bit;

  logic [11:0] isi;
  logic signed [13:0] corrected;
  logic [12:0] corrected_magnitude;
  logic [11:0] prev_magnitude;

  // Remove the interference of the two neighboring epochs
  assign isi = {1'b0, cfg_amp_ref[10:1]} + {5'b00000, cfg_amp_ref[10:4]};

  always_comb begin
    if (bit_value == prev2_bit)
      corrected = 14'(prev_v);
    else if (bit_value)
      corrected = 14'(prev_v) - signed'({1'b0, isi, 1'b0});
    else
      corrected = 14'(prev_v) + signed'({1'b0, isi, 1'b0});
  end

  assign corrected_magnitude = corrected[13] ? 13'(-corrected) : corrected[12:0];
  assign prev_magnitude = prev_u[11] ? 12'(-prev_u) : 12'(prev_u);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_u <= '0;
      prev_v <= '0;
      prev_bit <= 1'b0;
      prev2_bit <= 1'b0;
      err_valid <= 1'b0;
      err_apply <= 1'b0;
      e_phase <= '0;
      e_timing <= '0;
      e_gain <= '0;
      amp_obs <= '0;
      lock_diff <= '0;
    end else if (clear) begin
      prev_u <= '0;
      prev_v <= '0;
      prev_bit <= 1'b0;
      prev2_bit <= 1'b0;
      err_valid <= 1'b0;
      err_apply <= 1'b0;
      e_phase <= '0;
      e_timing <= '0;
      e_gain <= '0;
      amp_obs <= '0;
      lock_diff <= '0;
    end else begin
      err_valid <= take;
      err_apply <= err_valid;
      if (take) begin
        e_phase <= prev_bit ? corrected : -corrected;
        if (bit_value != prev2_bit)
          e_timing <= '0;
        else if (bit_value)
          e_timing <= prev_v;
        else
          e_timing <= -prev_v;
        lock_diff <= signed'({2'b00, prev_magnitude}) - signed'({1'b0, corrected_magnitude});
        e_gain <= signed'({2'b00, cfg_amp_ref}) - (bit_value ? 13'(rec_u) : -13'(rec_u));
        amp_obs <= bit_value ? rec_a : -rec_a;
        prev_u <= rec_u;
        prev_v <= rec_v;
        prev_bit <= bit_value;
        prev2_bit <= prev_bit;
      end
    end
  end

endmodule
