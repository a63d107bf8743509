// Joint detector

module joint_detector #(
  parameter int NUM_STATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_en,
  input  logic        dp_clear,
  input  logic        scan_en,

  input  logic        epoch,
  input  logic [11:0] mf_value,
  input  logic        nbr_epoch,
  input  logic [11:0] nbr_value,
  input  logic        nbr_bit,
  input  logic [5:0]  nbr_soft,
  input  logic        nbr_lock,

  input  logic [11:0] cfg_desired_tap0,
  input  logic [11:0] cfg_desired_tap1,
  input  logic [11:0] cfg_desired_tap2,
  input  logic [11:0] cfg_desired_cross,
  input  logic [11:0] cfg_neighbor_tap0,
  input  logic [11:0] cfg_neighbor_tap1,
  input  logic [11:0] cfg_neighbor_tap2,
  input  logic [11:0] cfg_neighbor_cross,
  input  logic [2:0]  cfg_metric_shift,
  input  logic [2:0]  cfg_soft_shift,

  output logic        tentative_valid,
  output logic        tentative_bit,
  output logic        word_valid,
  output logic        word_dbit,
  output logic [5:0]  word_dsoft,
  output logic        word_nbit,
  output logic [5:0]  word_nsoft,
  output logic        nbr_dropped
);

  localparam int DESIRED_BITS = (NUM_STATES >= 8) ? 2 : 1;
  localparam int NEIGHBOR_BITS = (NUM_STATES == 16) ? 2 : 1;
  localparam int STATE_BITS = DESIRED_BITS + NEIGHBOR_BITS;
  localparam int METRIC_WIDTH = (NUM_STATES == 16) ? 13 : 12;

  logic gclk;

  logic [1:0]  window_count;
  logic [11:0] window_value;
  logic [6:0]  window_newest;
  logic [6:0]  window_second;
  logic [6:0]  window_third;
  logic [1:0]  merged_count;
  logic [11:0] merged_value;
  logic [6:0]  merged_newest;
  logic [6:0]  merged_second;
  logic [6:0]  merged_third;

  logic        locked;
  logic [1:0]  step_neighbors;
  logic [1:0]  step_count;
  logic [6:0]  step_second;
  logic [6:0]  step_third;
  logic [7:1]  stage;

  logic        quiet;
  logic [1:0]  record_count;
  logic [6:0]  record_second;
  logic [6:0]  record_third;

  logic [NUM_STATES*4-1:0][8:0]          branch;
  logic [NUM_STATES-1:0][METRIC_WIDTH-1:0] path_metric;
  logic [NUM_STATES-1:0][1:0]            choice;

  logic [STATE_BITS-1:0] best;
  logic [5:0]  desired_soft;
  logic [5:0]  neighbor_soft;

  logic [7:0]  write_pointer;
  logic [4:0]  fill;
  logic        trace_start;
  logic        survivor_write;
  logic [31:0] survivor_low;
  logic [31:0] survivor_high;
  logic        trace_read;
  logic        survivor_read;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  // Predecessor of a state under a candidate, with or without a neighbor shift
  function automatic int predecessor(input int state, input int candidate, input int shift);
    int desired_part;
    int neighbor_part;
    int earlier_desired;
    int earlier_neighbor;
    desired_part = state >> NEIGHBOR_BITS;
    neighbor_part = state % (1 << NEIGHBOR_BITS);
    earlier_desired = (DESIRED_BITS == 2) ? 2 * (candidate % 2) + desired_part / 2 : candidate % 2;
    if (shift == 0) begin
      earlier_neighbor = neighbor_part;
    end else if (NEIGHBOR_BITS == 2) begin
      earlier_neighbor = 2 * (candidate / 2) + neighbor_part / 2;
    end else begin
      earlier_neighbor = candidate / 2;
    end
    predecessor = (earlier_desired << NEIGHBOR_BITS) + earlier_neighbor;
  endfunction

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (dp_en),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Merge this cycle's neighbor strobe into the window
  always_comb begin
    merged_count = window_count;
    merged_value = window_value;
    merged_newest = window_newest;
    merged_second = window_second;
    merged_third = window_third;
    if (nbr_epoch) begin
      merged_count = (window_count == 2'd3) ? 2'd3 : window_count + 2'd1;
      merged_value = nbr_value;
      merged_newest = {nbr_bit, nbr_soft};
      merged_second = window_newest;
      merged_third = window_second;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 2'd0;
    end else if (dp_clear || epoch) begin
      window_count <= 2'd0;
    end else begin
      window_count <= merged_count;
    end
  end

  // Reset the slicer fields, because they steer the branch metric selection even in steps
  // that do not use them, and an unknown select would spread in four-state simulation.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_newest <= 7'd0;
      window_second <= 7'd0;
      window_third <= 7'd0;
    end else if (dp_clear) begin
      window_newest <= 7'd0;
      window_second <= 7'd0;
      window_third <= 7'd0;
    end else begin
      window_newest <= merged_newest;
      window_second <= merged_second;
      window_third <= merged_third;
    end
  end

  always_ff @(posedge gclk) begin
    window_value <= merged_value;
  end

  // Flag a strobe that pushes the oldest of three out of the window
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      nbr_dropped <= 1'b0;
    end else if (dp_clear) begin
      nbr_dropped <= 1'b0;
    end else begin
      nbr_dropped <= nbr_epoch && window_count == 2'd3;
    end
  end

  // Register the neighbor lock, which a step samples once, in its epoch cycle
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (dp_clear) begin
      locked <= 1'b0;
    end else begin
      locked <= nbr_lock;
    end
  end

  // Count no neighbor epoch in a step sampled unlocked
  assign step_neighbors = locked ? merged_count : 2'd0;

  // Capture the step at the desired epoch
  always_ff @(posedge gclk) begin
    if (epoch) begin
      step_count <= step_neighbors;
      step_second <= merged_second;
      step_third <= merged_third;
    end
  end

  // Shift the step through its stages
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (dp_clear) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], epoch};
    end
  end

  branch_metric #(
    .NUM_STATES (NUM_STATES)
  ) u_branch_metric (
    .clk                (gclk),
    .rst_n              (rst_n),
    .dp_clear           (dp_clear),
    .epoch              (epoch),
    .mf_value           (mf_value),
    .window_value       (window_value),
    .window_quiet       (step_neighbors == 2'd0),
    .desired_phase      (stage[1]),
    .sum_phase          (stage[3]),
    .step_count         (step_count),
    .step_second_bit    (step_second[6]),
    .step_third_bit     (step_third[6]),
    .cfg_desired_tap0   (cfg_desired_tap0),
    .cfg_desired_tap1   (cfg_desired_tap1),
    .cfg_desired_tap2   (cfg_desired_tap2),
    .cfg_desired_cross  (cfg_desired_cross),
    .cfg_neighbor_tap0  (cfg_neighbor_tap0),
    .cfg_neighbor_tap1  (cfg_neighbor_tap1),
    .cfg_neighbor_tap2  (cfg_neighbor_tap2),
    .cfg_neighbor_cross (cfg_neighbor_cross),
    .cfg_metric_shift   (cfg_metric_shift),
    .branch             (branch)
  );

  // Register the step type for the add-compare-select
  always_ff @(posedge gclk) begin
    quiet <= step_count == 2'd0;
  end

  // Close the step in every state
  for (genvar state = 0; state < NUM_STATES; state++) begin : g_acs
    localparam int NEWEST = state % 2;
    localparam int OLDER = (state / 2) % 2;
    localparam int QUIET_SLOT = (NEIGHBOR_BITS == 1) ? NEWEST : (NEWEST == OLDER) ? OLDER : 0;

    logic [3:0][METRIC_WIDTH-1:0] candidate_metric;

    // Feed each candidate from its predecessor, which differs by step type only in some slots
    for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
      localparam int KEPT = predecessor(state, candidate, 0);
      localparam int SHIFTED = predecessor(state, candidate, 1);
      if (candidate / 2 == QUIET_SLOT && KEPT != SHIFTED) begin : g_select
        assign candidate_metric[candidate] = quiet ? path_metric[KEPT] : path_metric[SHIFTED];
      end else begin : g_fixed
        assign candidate_metric[candidate] = path_metric[SHIFTED];
      end
    end

    acs_unit #(
      .METRIC_WIDTH (METRIC_WIDTH),
      .QUIET_SLOT   (QUIET_SLOT)
    ) u_acs (
      .clk              (gclk),
      .rst_n            (rst_n),
      .dp_clear         (dp_clear),
      .enable           (stage[4]),
      .quiet            (quiet),
      .candidate_metric (candidate_metric),
      .branch           (branch[state*4 +: 4]),
      .path_metric      (path_metric[state]),
      .choice           (choice[state])
    );
  end

  // Keep the step record for the survivor write
  always_ff @(posedge gclk) begin
    if (stage[4]) begin
      record_count <= step_count;
      record_second <= step_second;
      record_third <= step_third;
    end
  end

  best_state #(
    .NUM_STATES   (NUM_STATES),
    .METRIC_WIDTH (METRIC_WIDTH),
    .STATE_BITS   (STATE_BITS)
  ) u_best_state (
    .clk            (gclk),
    .rst_n          (rst_n),
    .dp_clear       (dp_clear),
    .search         (stage[5]),
    .grade          (stage[6]),
    .path_metric    (path_metric),
    .cfg_soft_shift (cfg_soft_shift),
    .tentative_bit  (tentative_bit),
    .best           (best),
    .desired_soft   (desired_soft),
    .neighbor_soft  (neighbor_soft)
  );

  assign tentative_valid = stage[6];

  // Count written steps and start a traceback every eighth step
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      fill <= 5'd0;
    end else if (dp_clear) begin
      write_pointer <= 8'd0;
      fill <= 5'd0;
    end else if (stage[7]) begin
      write_pointer <= write_pointer + 8'd1;
      if (fill != 5'd31) begin
        fill <= fill + 5'd1;
      end
    end
  end

  assign trace_start = stage[7] && write_pointer[2:0] == 3'd7 && fill == 5'd31;

  // Write the survivor word of the step
  assign survivor_low = 32'(choice);
  assign survivor_high = {record_count, desired_soft, best[NEIGHBOR_BITS], neighbor_soft, best[0], record_second, record_third, 2'b00};
  assign survivor_write = stage[7] && dp_en && !dp_clear;
  assign survivor_read = trace_read && dp_en && !dp_clear;

  sram_tp_256x32 u_survivor_low (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (survivor_write),
    .write_addr   (write_pointer),
    .wdata        (survivor_low),
    .read_enable  (survivor_read),
    .read_addr    (read_address),
    .rdata        (read_data[31:0])
  );

  sram_tp_256x32 u_survivor_high (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (survivor_write),
    .write_addr   (write_pointer),
    .wdata        (survivor_high),
    .read_enable  (survivor_read),
    .read_addr    (read_address),
    .rdata        (read_data[63:32])
  );

  traceback #(
    .NUM_STATES (NUM_STATES),
    .STATE_BITS (STATE_BITS)
  ) u_traceback (
    .clk           (gclk),
    .rst_n         (rst_n),
    .dp_clear      (dp_clear),
    .start         (trace_start),
    .start_address (write_pointer),
    .best          (best),
    .read_enable   (trace_read),
    .read_address  (read_address),
    .read_data     (read_data),
    .word_valid    (word_valid),
    .word_dbit     (word_dbit),
    .word_dsoft    (word_dsoft),
    .word_nbit     (word_nbit),
    .word_nsoft    (word_nsoft)
  );

endmodule
