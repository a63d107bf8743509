// Gain and amplitude loops

module amplitude_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               primed,
  input  logic               err_valid,
  input  logic               err_apply,
  input  logic               gain_enable,
  input  logic               amp_enable,
  input  logic signed [12:0] e_gain,
  input  logic signed [16:0] amp_obs,
  input  logic [15:0]        cfg_agc_gain,
  input  logic [3:0]         cfg_agc_shift,
  input  logic [3:0]         cfg_amp_shift,
  output logic [23:0]        gain,
  output logic [23:0]        amp
);

  localparam logic signed [28:0] GAIN_MAX = 29'sh0FF_FFFF;
  localparam logic signed [26:0] AMP_MAX = 27'sh0FF_FFFF;

  logic signed [27:0] gain_step;
  logic signed [25:0] amp_delta;
  logic [15:0] amp_count;
  logic [3:0] amp_shift;

  logic [23:0] gain_next;
  logic [23:0] amp_next;
  logic signed [28:0] gain_sum;
  logic signed [25:0] amp_error;
  logic signed [26:0] amp_sum;
  logic [3:0] gear;

  // Step the gain towards the reference level
  assign gain_sum = signed'({5'b00000, gain}) + 29'(gain_step);

  always_comb begin
    if (!primed)
      gain_next = {cfg_agc_gain, 8'h00};
    else if (!(err_apply && gain_enable))
      gain_next = gain;
    else if (gain_sum < 29'sd0)
      gain_next = '0;
    else if (gain_sum > GAIN_MAX)
      gain_next = GAIN_MAX[23:0];
    else
      gain_next = gain_sum[23:0];
  end

  // Average the first samples evenly, then with the configured time constant
  always_comb begin
    gear = 4'd0;
    for (int position = 1; position < 16; position++) begin
      if (amp_count[position])
        gear = 4'(position);
    end
  end

  assign amp_error = (26'(amp_obs) <<< 8) - signed'({2'b00, amp});
  assign amp_sum = signed'({3'b000, amp}) + 27'(amp_delta);

  always_comb begin
    if (!(err_apply && amp_enable))
      amp_next = amp;
    else if (amp_sum < 27'sd0)
      amp_next = '0;
    else if (amp_sum > AMP_MAX)
      amp_next = AMP_MAX[23:0];
    else
      amp_next = amp_sum[23:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
      gain_step <= '0;
      amp <= '0;
      amp_delta <= '0;
      amp_count <= 16'd1;
      amp_shift <= '0;
    end else if (clear) begin
      gain <= '0;
      gain_step <= '0;
      amp <= '0;
      amp_delta <= '0;
      amp_count <= 16'd1;
      amp_shift <= '0;
    end else begin
      gain <= gain_next;
      if (err_valid)
        gain_step <= 28'(e_gain) <<< cfg_agc_shift;
      amp <= amp_next;
      if (err_valid)
        amp_delta <= amp_error >>> amp_shift;
      if (err_apply && amp_enable && !amp_count[15])
        amp_count <= amp_count + 16'd1;
      amp_shift <= gear < cfg_amp_shift ? gear : cfg_amp_shift;
    end
  end

endmodule
