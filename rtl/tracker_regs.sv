// Tracker configuration registers

module tracker_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [2:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] read_value,

  output logic [23:0] carrier_freq,
  output logic [27:0] half_period,
  output logic [10:0] amp_ref,
  output logic [2:0]  int_shift,
  output logic [2:0]  soft_shift,
  output logic [15:0] agc_gain,
  output logic [3:0]  phase_shift,
  output logic [3:0]  freq_shift,
  output logic [3:0]  timing_shift,
  output logic [2:0]  rate_shift,
  output logic [3:0]  agc_shift,
  output logic [3:0]  amp_shift,
  output logic [3:0]  lock_shift,
  output logic [10:0] lock_on,
  output logic [10:0] lock_off,
  output logic [3:0]  loop_enable
);

  // write the fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_freq <= '0;
      half_period <= 28'h080_C462;
      amp_ref <= 11'd512;
      int_shift <= 3'd1;
      soft_shift <= 3'd4;
      agc_gain <= 16'h1000;
      phase_shift <= 4'd7;
      freq_shift <= 4'd6;
      timing_shift <= 4'd8;
      rate_shift <= 3'd2;
      agc_shift <= 4'd4;
      amp_shift <= 4'd10;
      lock_shift <= 4'd6;
      lock_on <= 11'd256;
      lock_off <= 11'd128;
      loop_enable <= 4'hF;
    end else if (write) begin
      case (addr)
        3'd0: begin
          carrier_freq <= wdata[23:0];
        end
        3'd1: begin
          half_period <= wdata[27:0];
        end
        3'd2: begin
          amp_ref <= wdata[10:0];
          int_shift <= wdata[18:16];
          soft_shift <= wdata[22:20];
        end
        3'd3: begin
          agc_gain <= wdata[15:0];
        end
        3'd4: begin
          phase_shift <= wdata[3:0];
          freq_shift <= wdata[7:4];
          timing_shift <= wdata[11:8];
          rate_shift <= wdata[14:12];
          agc_shift <= wdata[19:16];
          amp_shift <= wdata[23:20];
          lock_shift <= wdata[27:24];
        end
        3'd5: begin
          lock_on <= wdata[10:0];
          lock_off <= wdata[26:16];
        end
        3'd6: begin
          loop_enable <= wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // read the fields
  always_comb begin
    case (addr)
      3'd0: read_value = {8'd0, carrier_freq};
      3'd1: read_value = {4'd0, half_period};
      3'd2: read_value = {9'd0, soft_shift, 1'b0, int_shift, 5'd0, amp_ref};
      3'd3: read_value = {16'd0, agc_gain};
      3'd4: read_value = {4'd0, lock_shift, amp_shift, agc_shift, 1'b0, rate_shift, timing_shift, freq_shift, phase_shift};
      3'd5: read_value = {5'd0, lock_off, 5'd0, lock_on};
      3'd6: read_value = {28'd0, loop_enable};
      default: read_value = 32'd0;
    endcase
  end

endmodule
