// Epoch records waiting for their decisions

module decision_delay #(
  parameter int OWN_SLICER = 0,
  parameter int DECISION_LATENCY = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               epoch,
  input  logic signed [11:0] mf_value,
  input  logic signed [11:0] orth,
  input  logic signed [16:0] amp_sample,
  input  logic               epoch_parity,
  input  logic               slice_bit,
  input  logic               decision_valid,
  input  logic               decision_bit,
  output logic               take,
  output logic               bit_value,
  output logic signed [11:0] rec_u,
  output logic signed [11:0] rec_v,
  output logic signed [16:0] rec_a
);

  if (OWN_SLICER != 0) begin : g_own

    // Decide with the own slicer in the epoch cycle
    assign take = epoch;
    assign bit_value = slice_bit;
    assign rec_u = mf_value;
    assign rec_v = orth;
    assign rec_a = amp_sample;

  end else begin : g_detector

    logic [DECISION_LATENCY-1:0] due_chain;
    logic signed [11:0] slot_u [2];
    logic signed [11:0] slot_v [2];
    logic signed [16:0] slot_a [2];
    logic slot_read;
    logic due;

    // Match the decision to the epoch presented DECISION_LATENCY cycles ago.
    // Two records suffice for a latency of up to 8 cycles, because epochs are
    // at least 4 cycles apart.
    assign due = due_chain[DECISION_LATENCY-1];
    assign take = due && decision_valid;
    assign bit_value = decision_bit;
    assign rec_u = slot_u[slot_read];
    assign rec_v = slot_v[slot_read];
    assign rec_a = slot_a[slot_read];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        due_chain <= '0;
        for (int slot = 0; slot < 2; slot++) begin
          slot_u[slot] <= '0;
          slot_v[slot] <= '0;
          slot_a[slot] <= '0;
        end
        slot_read <= 1'b0;
      end else if (clear) begin
        due_chain <= '0;
        for (int slot = 0; slot < 2; slot++) begin
          slot_u[slot] <= '0;
          slot_v[slot] <= '0;
          slot_a[slot] <= '0;
        end
        slot_read <= 1'b0;
      end else begin
        due_chain[0] <= epoch;
        for (int stage = 1; stage < DECISION_LATENCY; stage++)
          due_chain[stage] <= due_chain[stage - 1];
        if (epoch) begin
          slot_u[epoch_parity] <= mf_value;
          slot_v[epoch_parity] <= orth;
          slot_a[epoch_parity] <= amp_sample;
        end
        if (due)
          slot_read <= !slot_read;
      end
    end

  end

endmodule
