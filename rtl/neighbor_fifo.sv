// Neighbor epoch FIFO

module neighbor_fifo #(
  parameter int DEPTH = 9
) (
  input  logic        dp_clk,
  input  logic        rst_n,
  input  logic        dp_clear,

  input  logic [9:0]  delay,

  input  logic        track_epoch,
  input  logic [11:0] track_value,
  input  logic        track_bit,
  input  logic [5:0]  track_soft,
  input  logic        track_parity,

  output logic        nbr_epoch,
  output logic [11:0] nbr_value,
  output logic        nbr_bit,
  output logic [5:0]  nbr_soft,
  output logic        nbr_parity
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [11:0]           now;
  logic [11:0]           release_at [DEPTH];
  logic [19:0]           record [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic                  empty;
  logic                  full;
  logic [11:0]           release_time;
  logic [11:0]           late;
  logic                  due;
  logic                  push;
  logic [COUNT_BITS-1:0] fill_slot;
  logic [19:0]           arriving;

  // occupancy
  assign empty = count == '0;
  assign full = count == COUNT_BITS'(DEPTH);

  // A record leaves as many cycles after its epoch as a sample takes from
  // the raw input to the clean output, so it is stamped with that time on
  // arrival. The oldest record sits in slot 0. Release times lie at most
  // 1,026 cycles ahead, so the sign of the 12-bit difference tells whether
  // one has come.
  assign release_time = now + {2'd0, delay} + 12'd3;
  assign late = now - release_at[0];
  assign due = ~empty & ~late[11];

  // A record that finds the FIFO full is dropped.
  assign push = track_epoch & ~full;
  assign fill_slot = due ? count - 1'b1 : count;
  assign arriving = {track_value, track_bit, track_soft, track_parity};

  // time and occupancy
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 12'd0;
      count <= '0;
    end else if (dp_clear) begin
      now <= 12'd0;
      count <= '0;
    end else begin
      now <= now + 12'd1;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(due);
    end
  end

  // Shift the records toward slot 0 as the oldest one leaves.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    always_ff @(posedge dp_clk or negedge rst_n) begin
      if (!rst_n) begin
        release_at[slot] <= 12'd0;
        record[slot] <= 20'd0;
      end else if (push & (fill_slot == slot)) begin
        release_at[slot] <= release_time;
        record[slot] <= arriving;
      end else if (due) begin
        release_at[slot] <= (slot == DEPTH - 1) ? 12'd0 : release_at[(slot + 1) % DEPTH];
        record[slot] <= (slot == DEPTH - 1) ? 20'd0 : record[(slot + 1) % DEPTH];
      end
    end
  end

  // output register
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      nbr_epoch <= 1'b0;
      nbr_value <= 12'd0;
      nbr_bit <= 1'b0;
      nbr_soft <= 6'd0;
      nbr_parity <= 1'b0;
    end else if (dp_clear) begin
      nbr_epoch <= 1'b0;
      nbr_value <= 12'd0;
      nbr_bit <= 1'b0;
      nbr_soft <= 6'd0;
      nbr_parity <= 1'b0;
    end else begin
      nbr_epoch <= due;
      if (due) begin
        nbr_value <= record[0][19:8];
        nbr_bit <= record[0][7];
        nbr_soft <= record[0][6:1];
        nbr_parity <= record[0][0];
      end
    end
  end

endmodule
