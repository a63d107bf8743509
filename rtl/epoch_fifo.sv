// Epoch sample queue

module epoch_fifo (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               capture,
  input  logic signed [16:0] y_i,
  input  logic signed [16:0] y_q,
  input  logic               read,
  output logic signed [16:0] sample
);

  logic signed [16:0] entry [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] capture_index;
  logic signed [16:0] projected;

  // Project the edge sample on the pseudo-symbol axis
  always_comb begin
    case (capture_index)
      2'd0: projected = y_i;
      2'd1: projected = y_q;
      2'd2: projected = -y_i;
      default: projected = -y_q;
    endcase
  end

  // Read the oldest entry. Four entries suffice: the fifth capture after an
  // epoch comes at the earliest in the cycle that reads the epoch's sample,
  // and that read still takes the old entry.
  assign sample = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++)
        entry[slot] <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      capture_index <= '0;
    end else if (clear) begin
      for (int slot = 0; slot < 4; slot++)
        entry[slot] <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      capture_index <= '0;
    end else begin
      if (capture) begin
        entry[write_pointer] <= projected;
        write_pointer <= write_pointer + 2'd1;
        capture_index <= capture_index + 2'd1;
      end
      if (read)
        read_pointer <= read_pointer + 2'd1;
    end
  end

endmodule
