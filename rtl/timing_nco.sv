// Timing NCO

module timing_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [29:0]        rate,
  input  logic signed [27:0] prop,
  output logic               strobe,
  output logic               epoch_strobe,
  output logic [5:0]         mu
);

  localparam logic [27:0] ONE = 28'h040_0000;
  localparam logic signed [29:0] PERIOD_MIN = 30'sh080_0000;
  localparam logic signed [29:0] PERIOD_MAX = 30'sh0FFF_FFFF;

  logic [27:0] remain;
  logic [27:0] remain_next;
  logic [27:0] period;
  logic [27:0] period_next;
  logic signed [29:0] period_sum;
  logic half;
  logic half_next;

  // Count down to the next half-bit edge
  always_comb begin
    if (strobe)
      remain_next = remain - ONE + period;
    else
      remain_next = remain - ONE;
  end

  assign half_next = half ^ strobe;

  // Clamp the half-bit period to 2 samples and above
  assign period_sum = signed'({2'b00, rate[29:2]}) + 30'(prop);

  always_comb begin
    if (period_sum < PERIOD_MIN)
      period_next = PERIOD_MIN[27:0];
    else if (period_sum > PERIOD_MAX)
      period_next = PERIOD_MAX[27:0];
    else
      period_next = period_sum[27:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remain <= ONE;
      half <= 1'b0;
      period <= '0;
      strobe <= 1'b0;
      epoch_strobe <= 1'b0;
      mu <= '0;
    end else if (clear) begin
      remain <= ONE;
      half <= 1'b0;
      period <= '0;
      strobe <= 1'b0;
      epoch_strobe <= 1'b0;
      mu <= '0;
    end else begin
      remain <= remain_next;
      half <= half_next;
      period <= period_next;
      // Decode the next cycle's strobe ahead, to keep the decode off the multiplier path
      strobe <= remain_next[27:22] == 6'd0;
      epoch_strobe <= remain_next[27:22] == 6'd0 && !half_next;
      mu <= remain_next[21:16];
    end
  end

endmodule
