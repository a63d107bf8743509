// Decision word signature register

module misr32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seed,
  input  logic        fold,
  input  logic [15:0] word,
  output logic [31:0] signature
);

  localparam logic [31:0] POLY = 32'h0040_0007;
  localparam logic [31:0] SEED_VALUE = 32'hFFFF_FFFF;

  logic [31:0] feedback;

  // fold in Galois form, x^32 + x^22 + x^2 + x + 1
  assign feedback = signature[31] ? POLY : 32'h0000_0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= SEED_VALUE;
    end else if (seed) begin
      signature <= SEED_VALUE;
    end else if (fold) begin
      signature <= {signature[30:0], 1'b0} ^ feedback ^ {16'h0000, word};
    end
  end

endmodule
