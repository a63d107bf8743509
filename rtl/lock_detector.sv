// Lock detector

module lock_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               err_valid,
  input  logic               err_apply,
  input  logic signed [13:0] lock_diff,
  input  logic [3:0]         cfg_lock_shift,
  input  logic [10:0]        cfg_lock_on,
  input  logic [10:0]        cfg_lock_off,
  output logic               lock
);

  logic signed [21:0] metric;
  logic signed [21:0] metric_delta;
  logic signed [22:0] metric_error;
  logic signed [13:0] level;
  logic lock_next;

  // Average the lock term with 8 fraction bits
  assign metric_error = (23'(lock_diff) <<< 8) - 23'(metric);
  assign level = metric[21:8];

  // Compare with hysteresis
  always_comb begin
    if (lock)
      lock_next = level >= signed'({3'b000, cfg_lock_off});
    else
      lock_next = level >= signed'({3'b000, cfg_lock_on});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
      metric_delta <= '0;
      lock <= 1'b0;
    end else if (clear) begin
      metric <= '0;
      metric_delta <= '0;
      lock <= 1'b0;
    end else begin
      if (err_valid)
        metric_delta <= 22'(metric_error >>> cfg_lock_shift);
      if (err_apply)
        metric <= metric + metric_delta;
      lock <= lock_next;
    end
  end

endmodule
