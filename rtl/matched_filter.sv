// Matched filter on the principal pulse

module matched_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               window_valid,
  input  logic               window_middle,
  input  logic signed [16:0] window_i,
  input  logic signed [16:0] window_q,
  output logic               sum_valid,
  output logic signed [16:0] mf_z
);

  // Taps from matched_filter_taps() in model/channel.py, outer pair first
  localparam logic signed [5:0] TAP_OUTER = 6'sd5;
  localparam logic signed [5:0] TAP_INNER = 6'sd19;
  localparam logic signed [5:0] TAP_CENTER = 6'sd31;

  logic signed [16:0] win_i [6];
  logic signed [16:0] win_q [6];
  logic started;
  logic mf_start;
  logic mf_start_d1;
  logic pair_valid;
  logic signed [17:0] pair_outer;
  logic signed [17:0] pair_inner;
  logic signed [17:0] pair_center;
  logic tap_valid;
  logic signed [20:0] tap_a;
  logic signed [22:0] tap_b;
  logic signed [22:0] tap_c;

  logic trigger;
  logic signed [16:0] first [3];
  logic signed [16:0] last [3];
  logic signed [23:0] total;

  // Start one epoch after each window that ends half way between epochs
  assign trigger = window_valid && window_middle && started;

  // Select the component, I first
  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      first[pair] = mf_start ? win_i[pair] : win_q[pair];
      last[pair] = mf_start ? win_i[5 - pair] : win_q[5 - pair];
    end
  end

  // Sum the weighted pairs
  assign total = 24'(tap_a) + 24'(tap_b) + 24'(tap_c);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 6; slot++) begin
        win_i[slot] <= '0;
        win_q[slot] <= '0;
      end
      started <= 1'b0;
      mf_start <= 1'b0;
      mf_start_d1 <= 1'b0;
      pair_valid <= 1'b0;
      pair_outer <= '0;
      pair_inner <= '0;
      pair_center <= '0;
      tap_valid <= 1'b0;
      tap_a <= '0;
      tap_b <= '0;
      tap_c <= '0;
      sum_valid <= 1'b0;
      mf_z <= '0;
    end else if (clear) begin
      for (int slot = 0; slot < 6; slot++) begin
        win_i[slot] <= '0;
        win_q[slot] <= '0;
      end
      started <= 1'b0;
      mf_start <= 1'b0;
      mf_start_d1 <= 1'b0;
      pair_valid <= 1'b0;
      pair_outer <= '0;
      pair_inner <= '0;
      pair_center <= '0;
      tap_valid <= 1'b0;
      tap_a <= '0;
      tap_b <= '0;
      tap_c <= '0;
      sum_valid <= 1'b0;
      mf_z <= '0;
    end else begin
      if (window_valid) begin
        win_i[0] <= window_i;
        win_q[0] <= window_q;
        for (int slot = 1; slot < 6; slot++) begin
          win_i[slot] <= win_i[slot - 1];
          win_q[slot] <= win_q[slot - 1];
        end
      end
      if (window_valid && window_middle)
        started <= 1'b1;
      mf_start <= trigger;
      mf_start_d1 <= mf_start;
      // Add the symmetric pairs, then weight them
      pair_valid <= mf_start || mf_start_d1;
      if (mf_start || mf_start_d1) begin
        pair_outer <= 18'(first[0]) + 18'(last[0]);
        pair_inner <= 18'(first[1]) + 18'(last[1]);
        pair_center <= 18'(first[2]) + 18'(last[2]);
      end
      tap_valid <= pair_valid;
      if (pair_valid) begin
        tap_a <= pair_outer * TAP_OUTER;
        tap_b <= pair_inner * TAP_INNER;
        tap_c <= pair_center * TAP_CENTER;
      end
      sum_valid <= tap_valid;
      if (tap_valid)
        mf_z <= total[23:7];
    end
  end

endmodule
