// Timing loop filter

module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               primed,
  input  logic               err_valid,
  input  logic               err_apply,
  input  logic               enable,
  input  logic signed [11:0] e_timing,
  input  logic [27:0]        cfg_half_period,
  input  logic [3:0]         cfg_timing_shift,
  input  logic [2:0]         cfg_rate_shift,
  output logic [29:0]        rate,
  output logic signed [27:0] prop
);

  logic [19:0] low;
  logic borrow;
  logic step_negative;

  logic [29:0] rate_next;
  logic signed [27:0] prop_next;
  logic signed [27:0] prop_step;
  logic signed [19:0] rate_step;
  logic [20:0] low_sum;
  logic signed [11:0] high_sum;
  logic [29:0] rate_sum;

  // Scale the error by the loop shifts
  assign prop_step = 28'(e_timing) <<< cfg_timing_shift;
  assign rate_step = 20'(e_timing) <<< cfg_rate_shift;

  // Subtract the step from the low 20 bits first, because a 30-bit carry
  // chain does not fit one cycle. The high bits follow in the next cycle,
  // before which the rate never changes.
  assign low_sum = {1'b0, rate[19:0]} - {1'b0, rate_step};
  assign high_sum = signed'({2'b00, rate[29:20]}) + (step_negative ? 12'sd1 : 12'sd0)
                  - (borrow ? 12'sd1 : 12'sd0);
  assign rate_sum = {high_sum[9:0], low};

  // Integrate the bit rate within 2 to 64 samples per half bit
  always_comb begin
    if (!primed)
      rate_next = {cfg_half_period, 2'b00};
    else if (!(err_apply && enable))
      rate_next = rate;
    else if (high_sum[11] || high_sum[10:5] == 6'd0)
      rate_next = 30'h0200_0000;
    else if (high_sum[10])
      rate_next = 30'h3FFF_FFFF;
    else
      rate_next = rate_sum;
  end

  assign prop_next = err_valid && enable ? -prop_step : prop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
      low <= '0;
      borrow <= 1'b0;
      step_negative <= 1'b0;
      prop <= '0;
    end else if (clear) begin
      rate <= '0;
      low <= '0;
      borrow <= 1'b0;
      step_negative <= 1'b0;
      prop <= '0;
    end else begin
      rate <= rate_next;
      if (err_valid) begin
        low <= low_sum[19:0];
        borrow <= low_sum[20];
        step_negative <= rate_step[19];
      end
      prop <= prop_next;
    end
  end

endmodule
