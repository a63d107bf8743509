// Gain, projection and slicer

module epoch_slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               sum_valid,
  input  logic signed [16:0] mf_z,
  input  logic [23:0]        gain,
  input  logic signed [16:0] fifo_sample,
  input  logic [2:0]         cfg_soft_shift,
  output logic               fifo_read,
  output logic               epoch,
  output logic signed [11:0] mf_value,
  output logic signed [11:0] orth,
  output logic signed [16:0] amp_sample,
  output logic               epoch_parity,
  output logic               slice_bit,
  output logic [5:0]         slice_soft
);

  localparam logic signed [21:0] SCALED_MAX = 22'sd2047;
  localparam logic signed [21:0] SCALED_MIN = -22'sd2047;

  logic [7:0] mantissa;
  logic [3:0] product_shift;
  logic prod_valid;
  logic signed [24:0] gain_product;
  logic signed [11:0] scaled_i;
  logic signed [11:0] scaled_q;
  logic scaled_valid;
  logic project;
  logic [1:0] epoch_index;

  logic [10:0] mantissa_bits;
  logic signed [24:0] mantissa_product;
  logic [4:0] top;
  logic [23:0] aligned;
  logic signed [24:0] halved;
  logic signed [21:0] rounded;
  logic signed [11:0] scaled;
  logic signed [11:0] axis;
  logic signed [11:0] orthogonal;
  logic [10:0] magnitude;
  logic [10:0] soft_full;
  logic [5:0] soft_value;

  // Multiply by one radix-4 Booth digit: 0, +-1 or +-2 times the value
  function automatic logic signed [18:0] booth(input logic signed [16:0] value,
                                               input logic [2:0] digit);
    case (digit)
      3'b001, 3'b010: booth = 19'(value);
      3'b011: booth = 19'(value) <<< 1;
      3'b100: booth = -(19'(value) <<< 1);
      3'b101, 3'b110: booth = -19'(value);
      default: booth = '0;
    endcase
  endfunction

  // Multiply the matched-filter value by the unsigned mantissa in five digits
  assign mantissa_bits = {2'b00, mantissa, 1'b0};
  assign mantissa_product = 25'(booth(mf_z, mantissa_bits[2:0]))
                          + (25'(booth(mf_z, mantissa_bits[4:2])) <<< 2)
                          + (25'(booth(mf_z, mantissa_bits[6:4])) <<< 4)
                          + (25'(booth(mf_z, mantissa_bits[8:6])) <<< 6)
                          + (25'(booth(mf_z, mantissa_bits[10:8])) <<< 8);

  // Take 8 bits of the gain from its leading one, at bit 12 or above
  always_comb begin
    top = 5'd12;
    for (int position = 13; position < 24; position++) begin
      if (gain[position])
        top = 5'(position);
    end
  end

  assign aligned = gain >> (top - 5'd7);

  // Shift the product down and round half up. The register holds the shift
  // less one for the rounding bit, so that no subtraction sits in this path.
  assign halved = gain_product >>> product_shift;
  assign rounded = 22'((halved + 25'sd1) >>> 1);

  always_comb begin
    if (rounded > SCALED_MAX)
      scaled = SCALED_MAX[11:0];
    else if (rounded < SCALED_MIN)
      scaled = SCALED_MIN[11:0];
    else
      scaled = rounded[11:0];
  end

  // Project on the pseudo-symbol axis of epoch k
  always_comb begin
    case (epoch_index)
      2'd0: begin
        axis = scaled_i;
        orthogonal = scaled_q;
      end
      2'd1: begin
        axis = scaled_q;
        orthogonal = -scaled_i;
      end
      2'd2: begin
        axis = -scaled_i;
        orthogonal = -scaled_q;
      end
      default: begin
        axis = -scaled_q;
        orthogonal = scaled_i;
      end
    endcase
  end

  // Limit the soft value to 1 ... 63
  assign magnitude = axis[11] ? 11'(-axis) : axis[10:0];
  assign soft_full = magnitude >> cfg_soft_shift;

  always_comb begin
    if (soft_full > 11'd63)
      soft_value = 6'd63;
    else if (soft_full == 11'd0)
      soft_value = 6'd1;
    else
      soft_value = soft_full[5:0];
  end

  assign fifo_read = project;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa <= '0;
      product_shift <= '0;
      prod_valid <= 1'b0;
      gain_product <= '0;
      scaled_i <= '0;
      scaled_q <= '0;
      scaled_valid <= 1'b0;
      project <= 1'b0;
      epoch_index <= '0;
      epoch <= 1'b0;
      mf_value <= '0;
      orth <= '0;
      amp_sample <= '0;
      epoch_parity <= 1'b0;
      slice_bit <= 1'b0;
      slice_soft <= 6'd1;
    end else if (clear) begin
      mantissa <= '0;
      product_shift <= '0;
      prod_valid <= 1'b0;
      gain_product <= '0;
      scaled_i <= '0;
      scaled_q <= '0;
      scaled_valid <= 1'b0;
      project <= 1'b0;
      epoch_index <= '0;
      epoch <= 1'b0;
      mf_value <= '0;
      orth <= '0;
      amp_sample <= '0;
      epoch_parity <= 1'b0;
      slice_bit <= 1'b0;
      slice_soft <= 6'd1;
    end else begin
      mantissa <= aligned[7:0];
      product_shift <= 4'(5'd26 - top);
      prod_valid <= sum_valid;
      if (sum_valid)
        gain_product <= mantissa_product;
      scaled_valid <= prod_valid;
      if (prod_valid && !scaled_valid)
        scaled_i <= scaled;
      if (prod_valid && scaled_valid)
        scaled_q <= scaled;
      project <= prod_valid && scaled_valid;
      epoch <= project;
      if (project) begin
        epoch_index <= epoch_index + 2'd1;
        mf_value <= axis;
        orth <= orthogonal;
        amp_sample <= fifo_sample;
        epoch_parity <= epoch_index[0];
        slice_bit <= !axis[11];
        slice_soft <= soft_value;
      end
    end
  end

endmodule
