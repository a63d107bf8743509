// Best state search and soft values

module best_state #(
  parameter int NUM_STATES = 8,
  parameter int METRIC_WIDTH = 12,
  parameter int STATE_BITS = 3
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    dp_clear,
  input  logic                                    search,
  input  logic                                    grade,
  input  logic [NUM_STATES-1:0][METRIC_WIDTH-1:0] path_metric,
  input  logic [2:0]                              cfg_soft_shift,
  output logic                                    tentative_bit,
  output logic [STATE_BITS-1:0]                   best,
  output logic [5:0]                              desired_soft,
  output logic [5:0]                              neighbor_soft
);

  localparam int NEIGHBOR_BITS = (NUM_STATES == 16) ? 2 : 1;
  localparam int MEMBERS = NUM_STATES / 4;
  localparam int MEMBER_BITS = (MEMBERS == 4) ? 2 : 1;

  logic [3:0][METRIC_WIDTH-1:0] group_metric;
  logic [3:0][MEMBER_BITS-1:0]  group_member;
  logic [3:0][3:0]              group_below;
  logic [3:0]                   group_winner;

  logic [3:0][METRIC_WIDTH-1:0] held_metric;
  logic [3:0][MEMBER_BITS-1:0]  held_member;
  logic [3:0][3:0]              held_below;
  logic [3:0]                   held_winner;

  logic                         best_desired;
  logic                         best_neighbor;
  logic [METRIC_WIDTH-1:0]      best_metric;
  logic [MEMBER_BITS-1:0]       best_member;
  logic [1:0]                   best_group;
  logic [METRIC_WIDTH-1:0]      desired_low;
  logic [METRIC_WIDTH-1:0]      desired_high;
  logic [METRIC_WIDTH-1:0]      neighbor_low;
  logic [METRIC_WIDTH-1:0]      neighbor_high;
  logic [METRIC_WIDTH-1:0]      desired_rival;
  logic [METRIC_WIDTH-1:0]      neighbor_rival;
  logic [STATE_BITS-1:0]        best_index;

  // Place a group member in the state index
  function automatic int state_of(input int group, input int member);
    int desired_newest;
    int neighbor_newest;
    int desired_older;
    int neighbor_older;
    desired_newest = group / 2;
    neighbor_newest = group % 2;
    desired_older = (MEMBERS == 4) ? member / 2 : (MEMBERS == 2) ? member : 0;
    neighbor_older = (MEMBERS == 4) ? member % 2 : 0;
    state_of = (desired_older << (NEIGHBOR_BITS + 1)) + (desired_newest << NEIGHBOR_BITS) + (neighbor_older << 1) + neighbor_newest;
  endfunction

  // Pick the entry that beats all others from the pair signs
  function automatic logic [3:0] first_of_four(input logic [3:0][3:0] below);
    first_of_four[0] = !below[1][0] && !below[2][0] && !below[3][0];
    first_of_four[1] = below[1][0] && !below[2][1] && !below[3][1];
    first_of_four[2] = below[2][0] && below[2][1] && !below[3][2];
    first_of_four[3] = below[3][0] && below[3][1] && below[3][2];
  endfunction

  function automatic logic [5:0] soft_value(input logic [METRIC_WIDTH-1:0] gap, input logic [2:0] shift);
    logic [METRIC_WIDTH-1:0] scaled;
    scaled = gap >> shift;
    if (scaled > METRIC_WIDTH'(63)) begin
      soft_value = 6'd63;
    end else if (scaled == '0) begin
      soft_value = 6'd1;
    end else begin
      soft_value = scaled[5:0];
    end
  endfunction

  // Find the smallest metric of each (d0, n0) group
  for (genvar group = 0; group < 4; group++) begin : g_group
    if (MEMBERS == 1) begin : g_single
      assign group_metric[group] = path_metric[state_of(group, 0)];
      assign group_member[group] = 1'b0;
    end else if (MEMBERS == 2) begin : g_pair
      logic [METRIC_WIDTH-1:0] pair_difference;
      logic                    second_wins;
      assign pair_difference = path_metric[state_of(group, 1)] - path_metric[state_of(group, 0)];
      assign second_wins = pair_difference[METRIC_WIDTH-1];
      assign group_metric[group] = second_wins ? path_metric[state_of(group, 1)] : path_metric[state_of(group, 0)];
      assign group_member[group] = second_wins;
    end else begin : g_quad
      logic [3:0][3:0] member_below;
      logic [3:0]      member_winner;
      for (genvar upper = 0; upper < 4; upper++) begin : g_upper
        for (genvar lower = 0; lower < 4; lower++) begin : g_lower
          if (lower < upper) begin : g_compare
            logic [METRIC_WIDTH-1:0] pair_difference;
            assign pair_difference = path_metric[state_of(group, upper)] - path_metric[state_of(group, lower)];
            assign member_below[upper][lower] = pair_difference[METRIC_WIDTH-1];
          end else begin : g_none
            assign member_below[upper][lower] = 1'b0;
          end
        end
      end
      logic [METRIC_WIDTH-1:0] quad_metric;
      logic [MEMBER_BITS-1:0]  quad_member;
      assign member_winner = first_of_four(member_below);
      always_comb begin
        quad_metric = '0;
        quad_member = '0;
        for (int member = 0; member < 4; member++) begin
          if (member_winner[member]) begin
            quad_metric = quad_metric | path_metric[state_of(group, member)];
            quad_member = quad_member | MEMBER_BITS'(member);
          end
        end
      end
      assign group_metric[group] = quad_metric;
      assign group_member[group] = quad_member;
    end
  end

  // Compare the group minima by every pair
  for (genvar upper = 0; upper < 4; upper++) begin : g_upper
    for (genvar lower = 0; lower < 4; lower++) begin : g_lower
      if (lower < upper) begin : g_compare
        logic [METRIC_WIDTH-1:0] pair_difference;
        assign pair_difference = group_metric[upper] - group_metric[lower];
        assign group_below[upper][lower] = pair_difference[METRIC_WIDTH-1];
      end else begin : g_none
        assign group_below[upper][lower] = 1'b0;
      end
    end
  end
  assign group_winner = first_of_four(group_below);

  // Register the tentative decision and the group results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tentative_bit <= 1'b0;
    end else if (dp_clear) begin
      tentative_bit <= 1'b0;
    end else if (search) begin
      tentative_bit <= group_winner[2] || group_winner[3];
    end
  end

  always_ff @(posedge clk) begin
    if (search) begin
      held_metric <= group_metric;
      held_member <= group_member;
      held_below <= group_below;
    end
  end

  // Measure the gaps to the best states with the other bits
  assign held_winner = first_of_four(held_below);
  assign best_desired = held_winner[2] || held_winner[3];
  assign best_neighbor = held_winner[1] || held_winner[3];
  assign best_group = {best_desired, best_neighbor};

  always_comb begin
    best_metric = '0;
    best_member = '0;
    for (int group = 0; group < 4; group++) begin
      if (held_winner[group]) begin
        best_metric = best_metric | held_metric[group];
        best_member = best_member | held_member[group];
      end
    end
  end

  assign desired_low = held_below[1][0] ? held_metric[1] : held_metric[0];
  assign desired_high = held_below[3][2] ? held_metric[3] : held_metric[2];
  assign neighbor_low = held_below[2][0] ? held_metric[2] : held_metric[0];
  assign neighbor_high = held_below[3][1] ? held_metric[3] : held_metric[1];
  assign desired_rival = best_desired ? desired_low : desired_high;
  assign neighbor_rival = best_neighbor ? neighbor_low : neighbor_high;

  always_comb begin
    best_index = '0;
    for (int group = 0; group < 4; group++) begin
      for (int member = 0; member < MEMBERS; member++) begin
        if (best_group == 2'(group) && best_member == MEMBER_BITS'(member)) begin
          best_index = STATE_BITS'(state_of(group, member));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grade) begin
      best <= best_index;
      desired_soft <= soft_value(desired_rival - best_metric, cfg_soft_shift);
      neighbor_soft <= soft_value(neighbor_rival - best_metric, cfg_soft_shift);
    end
  end

endmodule
