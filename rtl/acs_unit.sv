// Add-compare-select for one trellis state

module acs_unit #(
  parameter int METRIC_WIDTH = 12,
  parameter int QUIET_SLOT = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             dp_clear,
  input  logic                             enable,
  input  logic                             quiet,
  input  logic [3:0][METRIC_WIDTH-1:0]     candidate_metric,
  input  logic [3:0][8:0]                  branch,
  output logic [METRIC_WIDTH-1:0]          path_metric,
  output logic [1:0]                       choice
);

  logic [3:0][METRIC_WIDTH-1:0] total;
  logic [3:0][3:0]              below;
  logic [3:0]                   full_winner;
  logic [3:0]                   quiet_winner;
  logic [3:0]                   winner;
  logic [METRIC_WIDTH-1:0]      best_total;
  logic [1:0]                   best_choice;

  // Add the branch metrics
  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_total
    assign total[candidate] = candidate_metric[candidate] + {{(METRIC_WIDTH-9){1'b0}}, branch[candidate]};
  end

  // Compare every pair by the sign of the modulo difference
  for (genvar upper = 0; upper < 4; upper++) begin : g_upper
    for (genvar lower = 0; lower < 4; lower++) begin : g_lower
      if (lower < upper) begin : g_pair
        logic [METRIC_WIDTH-1:0] pair_difference;
        assign pair_difference = total[upper] - total[lower];
        assign below[upper][lower] = pair_difference[METRIC_WIDTH-1];
      end else begin : g_none
        assign below[upper][lower] = 1'b0;
      end
    end
  end

  // Keep the candidate that beats all others
  assign full_winner[0] = !below[1][0] && !below[2][0] && !below[3][0];
  assign full_winner[1] = below[1][0] && !below[2][1] && !below[3][1];
  assign full_winner[2] = below[2][0] && below[2][1] && !below[3][2];
  assign full_winner[3] = below[3][0] && below[3][1] && below[3][2];

  // Without a neighbor epoch only the two candidates that keep the neighbor field take part
  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_quiet
    if (candidate == 2 * QUIET_SLOT) begin : g_first
      assign quiet_winner[candidate] = !below[candidate + 1][candidate];
    end else if (candidate == 2 * QUIET_SLOT + 1) begin : g_second
      assign quiet_winner[candidate] = below[candidate][candidate - 1];
    end else begin : g_out
      assign quiet_winner[candidate] = 1'b0;
    end
  end

  assign winner = quiet ? quiet_winner : full_winner;

  always_comb begin
    best_total = '0;
    best_choice = 2'd0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (winner[candidate]) begin
        best_total = best_total | total[candidate];
        best_choice = best_choice | 2'(candidate);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric <= '0;
    end else if (dp_clear) begin
      path_metric <= '0;
    end else if (enable) begin
      path_metric <= best_total;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      choice <= best_choice;
    end
  end

endmodule
