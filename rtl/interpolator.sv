// Half-bit window integrator

module interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic signed [16:0] y_i,
  input  logic signed [16:0] y_q,
  input  logic               strobe,
  input  logic               epoch_strobe,
  input  logic [5:0]         mu,
  input  logic [2:0]         cfg_int_shift,
  output logic               window_valid,
  output logic               window_middle,
  output logic signed [16:0] window_i,
  output logic signed [16:0] window_q
);

  localparam logic signed [22:0] WINDOW_MAX = 23'sd65535;
  localparam logic signed [22:0] WINDOW_MIN = -23'sd65536;

  logic signed [16:0] q_skew;
  logic strobe_d1;
  logic strobe_d2;
  logic strobe_d3;
  logic epoch_d1;
  logic epoch_d2;
  logic epoch_d3;
  logic [5:0] mu_d1;
  logic signed [16:0] product;
  logic signed [22:0] acc_i;
  logic signed [22:0] snap_i;
  logic signed [22:0] b_i;
  logic signed [22:0] acc_q;
  logic signed [22:0] snap_q;
  logic signed [22:0] b_q;

  logic signed [16:0] operand;
  logic [5:0] fraction;
  logic signed [22:0] full_product;
  logic signed [16:0] product_next;
  logic signed [22:0] acc_i_next;
  logic signed [22:0] snap_i_next;
  logic signed [22:0] b_i_next;
  logic signed [22:0] acc_q_next;
  logic signed [22:0] snap_q_next;
  logic signed [22:0] b_q_next;
  logic signed [22:0] shifted_i;
  logic signed [22:0] shifted_q;

  // Share one multiplier, I at the strobe and Q one cycle later
  assign operand = strobe ? y_i : q_skew;
  assign fraction = strobe ? mu : mu_d1;
  assign full_product = operand * signed'({1'b0, fraction}) + 23'sd32;
  assign product_next = full_product[22:6];

  // Split the edge sample between the ending and the next window
  always_comb begin
    snap_i_next = snap_i;
    b_i_next = b_i;
    if (strobe) begin
      snap_i_next = acc_i;
      acc_i_next = 23'(y_i);
    end else if (strobe_d1) begin
      acc_i_next = acc_i + 23'(y_i) - 23'(product);
      b_i_next = snap_i + 23'(product);
    end else begin
      acc_i_next = acc_i + 23'(y_i);
    end
  end

  always_comb begin
    snap_q_next = snap_q;
    b_q_next = b_q;
    if (strobe_d1) begin
      snap_q_next = acc_q;
      acc_q_next = 23'(q_skew);
    end else if (strobe_d2) begin
      acc_q_next = acc_q + 23'(q_skew) - 23'(product);
      b_q_next = snap_q + 23'(product);
    end else begin
      acc_q_next = acc_q + 23'(q_skew);
    end
  end

  // Scale and limit the completed window
  assign shifted_i = b_i >>> cfg_int_shift;
  assign shifted_q = b_q >>> cfg_int_shift;

  always_comb begin
    if (shifted_i > WINDOW_MAX)
      window_i = WINDOW_MAX[16:0];
    else if (shifted_i < WINDOW_MIN)
      window_i = WINDOW_MIN[16:0];
    else
      window_i = shifted_i[16:0];
  end

  always_comb begin
    if (shifted_q > WINDOW_MAX)
      window_q = WINDOW_MAX[16:0];
    else if (shifted_q < WINDOW_MIN)
      window_q = WINDOW_MIN[16:0];
    else
      window_q = shifted_q[16:0];
  end

  assign window_valid = strobe_d3;
  assign window_middle = !epoch_d3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_skew <= '0;
      strobe_d1 <= 1'b0;
      strobe_d2 <= 1'b0;
      strobe_d3 <= 1'b0;
      epoch_d1 <= 1'b0;
      epoch_d2 <= 1'b0;
      epoch_d3 <= 1'b0;
      mu_d1 <= '0;
      product <= '0;
      acc_i <= '0;
      snap_i <= '0;
      b_i <= '0;
      acc_q <= '0;
      snap_q <= '0;
      b_q <= '0;
    end else if (clear) begin
      q_skew <= '0;
      strobe_d1 <= 1'b0;
      strobe_d2 <= 1'b0;
      strobe_d3 <= 1'b0;
      epoch_d1 <= 1'b0;
      epoch_d2 <= 1'b0;
      epoch_d3 <= 1'b0;
      mu_d1 <= '0;
      product <= '0;
      acc_i <= '0;
      snap_i <= '0;
      b_i <= '0;
      acc_q <= '0;
      snap_q <= '0;
      b_q <= '0;
    end else begin
      q_skew <= y_q;
      strobe_d1 <= strobe;
      strobe_d2 <= strobe_d1;
      strobe_d3 <= strobe_d2;
      epoch_d1 <= epoch_strobe;
      epoch_d2 <= epoch_d1;
      epoch_d3 <= epoch_d2;
      mu_d1 <= mu;
      product <= product_next;
      acc_i <= acc_i_next;
      snap_i <= snap_i_next;
      b_i <= b_i_next;
      acc_q <= acc_q_next;
      snap_q <= snap_q_next;
      b_q <= b_q_next;
    end
  end

endmodule
