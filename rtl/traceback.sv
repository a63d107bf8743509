// Survivor traceback and word output

module traceback #(
  parameter int NUM_STATES = 8,
  parameter int STATE_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dp_clear,

  input  logic                  start,
  input  logic [7:0]            start_address,
  input  logic [STATE_BITS-1:0] best,

  output logic                  read_enable,
  output logic [7:0]            read_address,
  input  logic [63:0]           read_data,

  output logic                  word_valid,
  output logic                  word_dbit,
  output logic [5:0]            word_dsoft,
  output logic                  word_nbit,
  output logic [5:0]            word_nsoft
);

  localparam int NEIGHBOR_BITS = (NUM_STATES == 16) ? 2 : 1;
  localparam int DESIRED_BITS = STATE_BITS - NEIGHBOR_BITS;
  localparam int SPAN = 32;
  localparam int DEPTH = 24;

  // Buffer entry: extra word count, main word, second and third newest slicer decisions
  typedef struct packed {
    logic [1:0] extra;
    logic       dbit;
    logic [5:0] dsoft;
    logic       nbit;
    logic [5:0] nsoft;
    logic [6:0] second;
    logic [6:0] third;
  } entry_t;

  logic                  reading;
  logic [4:0]            read_count;
  logic                  fetched;
  logic                  fetched_first;
  logic [4:0]            fetched_count;
  logic                  captured;
  logic [4:0]            captured_count;
  logic [63:0]           survivor;
  logic [STATE_BITS-1:0] state;
  logic [STATE_BITS-1:0] previous_state;
  logic [1:0]            state_choice;
  logic [1:0]            step_type;
  logic                  neighbor_moved;
  logic [DESIRED_BITS-1:0] desired_part;
  logic [NEIGHBOR_BITS-1:0] neighbor_part;
  logic [DESIRED_BITS-1:0] earlier_desired;
  logic [NEIGHBOR_BITS-1:0] earlier_neighbor;
  logic                  desired_bit;
  logic                  neighbor_bit;
  entry_t                decision;
  entry_t                buffer [8];
  logic                  emitting;
  logic [2:0]            emit_entry;
  logic [2:0]            next_entry;
  logic [1:0]            emit_part;
  entry_t                current;
  entry_t                following;

  // Read the span from the newest step back, one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= 5'd0;
    end else if (dp_clear) begin
      reading <= 1'b0;
      read_count <= 5'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_count <= 5'd0;
    end else if (reading) begin
      reading <= read_count != 5'(SPAN - 1);
      read_count <= read_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= start_address;
    end else if (reading) begin
      read_address <= read_address - 8'd1;
    end
  end

  assign read_enable = reading;

  // Track the read data through the macro and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      captured <= 1'b0;
    end else if (dp_clear) begin
      fetched <= 1'b0;
      captured <= 1'b0;
    end else begin
      fetched <= reading;
      captured <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    fetched_first <= read_count == 5'd0;
    fetched_count <= read_count;
    captured_count <= fetched_count;
  end

  // Capture the read data with no logic in front
  always_ff @(posedge clk) begin
    survivor <= read_data;
  end

  // Step the state back through the captured survivor word
  assign desired_part = state[STATE_BITS-1:NEIGHBOR_BITS];
  assign neighbor_part = state[NEIGHBOR_BITS-1:0];
  assign state_choice = survivor[2 * state +: 2];
  assign step_type = survivor[63:62];
  assign neighbor_moved = step_type != 2'd0;

  if (DESIRED_BITS == 2) begin : g_two_desired
    assign earlier_desired = {state_choice[0], desired_part[1]};
  end else begin : g_one_desired
    assign earlier_desired = state_choice[0];
  end

  if (NEIGHBOR_BITS == 2) begin : g_two_neighbor
    assign earlier_neighbor = neighbor_moved ? {state_choice[1], neighbor_part[1]} : neighbor_part;
  end else begin : g_one_neighbor
    assign earlier_neighbor = neighbor_moved ? state_choice[1] : neighbor_part;
  end

  assign previous_state = {earlier_desired, earlier_neighbor};

  always_ff @(posedge clk) begin
    if (fetched) begin
      state <= fetched_first ? best : previous_state;
    end
  end

  // Decide the step from the traced state and the stored record
  assign desired_bit = state[NEIGHBOR_BITS];
  assign neighbor_bit = state[0];
  assign decision.extra = (step_type == 2'd3) ? 2'd2 : (step_type == 2'd2) ? 2'd1 : 2'd0;
  assign decision.dbit = desired_bit;
  assign decision.dsoft = (desired_bit == survivor[55]) ? survivor[61:56] : 6'd1;
  assign decision.nbit = neighbor_moved && neighbor_bit;
  assign decision.nsoft = !neighbor_moved ? 6'd0 : (neighbor_bit == survivor[48]) ? survivor[54:49] : 6'd1;
  assign decision.second = survivor[47:41];
  assign decision.third = survivor[40:34];

  always_ff @(posedge clk) begin
    if (captured && captured_count >= 5'(DEPTH)) begin
      buffer[captured_count[2:0]] <= decision;
    end
  end

  // Send the buffered steps oldest first, extra words ahead of the main word
  assign next_entry = emit_entry - 3'd1;
  assign current = buffer[emit_entry];
  assign following = buffer[next_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      emit_entry <= 3'd0;
      emit_part <= 2'd0;
    end else if (dp_clear) begin
      emitting <= 1'b0;
      emit_entry <= 3'd0;
      emit_part <= 2'd0;
    end else if (captured && captured_count == 5'(SPAN - 1)) begin
      emitting <= 1'b1;
      emit_entry <= 3'd7;
      emit_part <= decision.extra;
    end else if (emitting) begin
      if (emit_part != 2'd0) begin
        emit_part <= emit_part - 2'd1;
      end else if (emit_entry != 3'd0) begin
        emit_entry <= next_entry;
        emit_part <= following.extra;
      end else begin
        emitting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_dbit <= 1'b0;
      word_dsoft <= 6'd0;
      word_nbit <= 1'b0;
      word_nsoft <= 6'd0;
    end else if (dp_clear) begin
      word_valid <= 1'b0;
      word_dbit <= 1'b0;
      word_dsoft <= 6'd0;
      word_nbit <= 1'b0;
      word_nsoft <= 6'd0;
    end else begin
      word_valid <= emitting;
      if (emitting) begin
        if (emit_part == 2'd0) begin
          word_dbit <= current.dbit;
          word_dsoft <= current.dsoft;
          word_nbit <= current.nbit;
          word_nsoft <= current.nsoft;
        end else begin
          word_dbit <= 1'b0;
          word_dsoft <= 6'd0;
          word_nbit <= (emit_part == 2'd1) ? current.second[6] : current.third[6];
          word_nsoft <= (emit_part == 2'd1) ? current.second[5:0] : current.third[5:0];
        end
      end
    end
  end

endmodule
