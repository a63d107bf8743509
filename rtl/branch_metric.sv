// Joint detector branch metrics

module branch_metric #(
  parameter int NUM_STATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,

  input  logic        epoch,
  input  logic [11:0] mf_value,
  input  logic [11:0] window_value,
  input  logic        window_quiet,
  input  logic        desired_phase,
  input  logic        sum_phase,
  input  logic [1:0]  step_count,
  input  logic        step_second_bit,
  input  logic        step_third_bit,

  input  logic [11:0] cfg_desired_tap0,
  input  logic [11:0] cfg_desired_tap1,
  input  logic [11:0] cfg_desired_tap2,
  input  logic [11:0] cfg_desired_cross,
  input  logic [11:0] cfg_neighbor_tap0,
  input  logic [11:0] cfg_neighbor_tap1,
  input  logic [11:0] cfg_neighbor_tap2,
  input  logic [11:0] cfg_neighbor_cross,
  input  logic [2:0]  cfg_metric_shift,

  output logic [NUM_STATES*4-1:0][8:0] branch
);

  localparam int DESIRED_BITS = (NUM_STATES >= 8) ? 2 : 1;
  localparam int NEIGHBOR_BITS = (NUM_STATES == 16) ? 2 : 1;
  localparam int UNIT_BITS = (NUM_STATES == 4) ? 3 : 4;
  localparam int UNITS = 1 << UNIT_BITS;

  logic [11:0] desired_tail_tap;
  logic [11:0] neighbor_tail_tap;
  logic [11:0] tap_first;
  logic [11:0] tap_second;
  logic [11:0] tap_third;
  logic [11:0] tap_cross;
  logic [11:0] observation;
  logic [12:0] lead_plus;
  logic [12:0] lead_minus;
  logic [12:0] tail_plus;
  logic [12:0] tail_minus;
  logic        quiet;
  logic [14:0] observation_wide;

  logic [UNITS-1:0][14:0] distance;
  logic [UNITS-1:0][7:0]  level;
  logic [UNITS-1:0][7:0]  desired_level;

  logic prior_from_slicer;
  logic prior_bit;

  function automatic logic [12:0] widen(input logic [11:0] value);
    widen = {value[11], value};
  endfunction

  function automatic logic [14:0] extend(input logic [12:0] value);
    extend = {{2{value[12]}}, value};
  endfunction

  function automatic logic [7:0] magnitude(input logic [14:0] value, input logic [2:0] shift);
    logic [14:0] absolute;
    logic [14:0] scaled;
    absolute = value[14] ? 15'd0 - value : value;
    scaled = absolute >> shift;
    magnitude = (scaled[14:8] != 7'd0) ? 8'd255 : scaled[7:0];
  endfunction

  // Map the bits of an expectation to its distance unit
  function automatic int unit_index(input int lead_bit, input int second_bit, input int tail_bit, input int cross_bit);
    if (UNIT_BITS == 4) begin
      unit_index = lead_bit + 2 * second_bit + 4 * tail_bit + 8 * cross_bit;
    end else begin
      unit_index = lead_bit + 2 * second_bit + 4 * cross_bit;
    end
  endfunction

  // Drop the third tap where the state holds no bit for it
  assign desired_tail_tap = (DESIRED_BITS == 2) ? cfg_desired_tap2 : 12'd0;
  assign neighbor_tail_tap = (NEIGHBOR_BITS == 2) ? cfg_neighbor_tap2 : 12'd0;

  // Select the taps of the next cycle's distances, desired after an epoch, then neighbor
  assign tap_first = desired_phase ? cfg_neighbor_tap0 : cfg_desired_tap0;
  assign tap_second = desired_phase ? cfg_neighbor_tap1 : cfg_desired_tap1;
  assign tap_third = desired_phase ? neighbor_tail_tap : desired_tail_tap;
  assign tap_cross = desired_phase ? cfg_neighbor_cross : (window_quiet ? 12'd0 : cfg_desired_cross);

  // Register the observation and the tap sums
  always_ff @(posedge clk) begin
    observation <= epoch ? mf_value : window_value;
    lead_plus <= widen(tap_first) + widen(tap_second);
    lead_minus <= widen(tap_first) - widen(tap_second);
    tail_plus <= widen(tap_third) + widen(tap_cross);
    tail_minus <= widen(tap_third) - widen(tap_cross);
  end

  assign quiet = step_count == 2'd0;
  assign observation_wide = {{3{observation[11]}}, observation};

  // Form one distance per combination of expectation bits
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    localparam int LEAD = unit % 2;
    localparam int SECOND = (unit / 2) % 2;
    localparam int TAIL = (UNIT_BITS == 4) ? (unit / 4) % 2 : 0;
    localparam int CROSS = (unit / (UNITS / 2)) % 2;

    logic [14:0] lead;
    logic [14:0] tail;

    assign lead = extend((LEAD == SECOND) ? lead_plus : lead_minus);
    assign tail = extend((TAIL == CROSS) ? tail_plus : tail_minus);

    always_ff @(posedge clk) begin
      if (LEAD == 1 && TAIL == 1) begin
        distance[unit] <= observation_wide - lead - tail;
      end else if (LEAD == 1) begin
        distance[unit] <= observation_wide - lead + tail;
      end else if (TAIL == 1) begin
        distance[unit] <= observation_wide + lead - tail;
      end else begin
        distance[unit] <= observation_wide + lead + tail;
      end
    end

    // Zero the neighbor part of a step without a neighbor epoch
    assign level[unit] = (sum_phase && quiet) ? 8'd0 : magnitude(distance[unit], cfg_metric_shift);

    always_ff @(posedge clk) begin
      desired_level[unit] <= level[unit];
    end
  end

  // Remember how the last neighbor bit before a step was decided
  if (NEIGHBOR_BITS == 2) begin : g_prior
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prior_from_slicer <= 1'b0;
      end else if (dp_clear) begin
        prior_from_slicer <= 1'b0;
      end else if (sum_phase && !quiet) begin
        prior_from_slicer <= step_count != 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (sum_phase && !quiet) begin
        prior_bit <= step_second_bit;
      end
    end
  end else begin : g_no_prior
    assign prior_from_slicer = 1'b0;
    assign prior_bit = 1'b0;
  end

  // Add both parts for every transition
  for (genvar state = 0; state < NUM_STATES; state++) begin : g_state
    localparam int N0 = state % 2;
    localparam int N1 = (NEIGHBOR_BITS == 2) ? (state / 2) % 2 : 0;
    localparam int D0 = (state >> NEIGHBOR_BITS) % 2;
    localparam int D1 = (DESIRED_BITS == 2) ? (state >> (NEIGHBOR_BITS + 1)) % 2 : 0;

    for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
      localparam int DROPPED_DESIRED = candidate % 2;
      localparam int DROPPED_NEIGHBOR = candidate / 2;
      localparam int SECOND_DESIRED = (DESIRED_BITS == 2) ? D1 : DROPPED_DESIRED;
      localparam int THIRD_DESIRED = (DESIRED_BITS == 2) ? DROPPED_DESIRED : 0;
      localparam int DESIRED_UNIT = unit_index(D0, SECOND_DESIRED, THIRD_DESIRED, N0);

      logic second_neighbor;
      logic third_neighbor;
      logic [UNIT_BITS-1:0] neighbor_unit;
      logic [7:0]           neighbor_level;

      always_comb begin
        if (step_count == 2'd1) begin
          second_neighbor = (NEIGHBOR_BITS == 2) ? N1 != 0 : DROPPED_NEIGHBOR != 0;
          third_neighbor = prior_from_slicer ? prior_bit : DROPPED_NEIGHBOR != 0;
        end else begin
          second_neighbor = step_second_bit;
          third_neighbor = (step_count == 2'd2) ? N1 != 0 : step_third_bit;
        end
      end

      if (UNIT_BITS == 4) begin : g_wide
        assign neighbor_unit = {D0 != 0, (NEIGHBOR_BITS == 2) && third_neighbor, second_neighbor, N0 != 0};
      end else begin : g_narrow
        assign neighbor_unit = {D0 != 0, second_neighbor, N0 != 0};
      end

      assign neighbor_level = level[neighbor_unit];

      always_ff @(posedge clk) begin
        branch[state * 4 + candidate] <= {1'b0, desired_level[DESIRED_UNIT]} + {1'b0, neighbor_level};
      end
    end
  end

endmodule
