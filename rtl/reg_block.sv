// Control and status registers

module reg_block #(
  parameter int NUM_STATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  output logic        ctrl_run,
  output logic        ctrl_record,
  output logic        ctrl_cancel_en,
  output logic        ctrl_table_valid,

  output logic        replay_start,
  output logic        replay_signature,
  output logic        signature_mode,
  output logic [11:0] replay_addr,
  output logic [12:0] replay_len,
  output logic [15:0] replay_words,
  input  logic        replay_busy,
  input  logic        replay_done,

  input  logic        overflow,
  input  logic        desired_lock,
  input  logic        neighbor_lock,
  input  logic [31:0] misr_signature,
  input  logic [15:0] drop_count,
  input  logic [15:0] extra_count,
  input  logic [15:0] nbr_drop_count,
  input  logic [11:0] write_ptr,
  output logic        drop_clear,
  output logic        extra_clear,
  output logic        nbr_drop_clear,

  output logic [23:0]  desired_carrier_freq,
  output logic [27:0]  desired_half_period,
  output logic [10:0]  desired_amp_ref,
  output logic [2:0]   desired_int_shift,
  output logic [2:0]   desired_soft_shift,
  output logic [15:0]  desired_agc_gain,
  output logic [3:0]   desired_phase_shift,
  output logic [3:0]   desired_freq_shift,
  output logic [3:0]   desired_timing_shift,
  output logic [2:0]   desired_rate_shift,
  output logic [3:0]   desired_agc_shift,
  output logic [3:0]   desired_amp_shift,
  output logic [3:0]   desired_lock_shift,
  output logic [10:0]  desired_lock_on,
  output logic [10:0]  desired_lock_off,
  output logic [3:0]   desired_loop_enable,

  output logic [23:0]  neighbor_carrier_freq,
  output logic [27:0]  neighbor_half_period,
  output logic [10:0]  neighbor_amp_ref,
  output logic [2:0]   neighbor_int_shift,
  output logic [2:0]   neighbor_soft_shift,
  output logic [15:0]  neighbor_agc_gain,
  output logic [3:0]   neighbor_phase_shift,
  output logic [3:0]   neighbor_freq_shift,
  output logic [3:0]   neighbor_timing_shift,
  output logic [2:0]   neighbor_rate_shift,
  output logic [3:0]   neighbor_agc_shift,
  output logic [3:0]   neighbor_amp_shift,
  output logic [3:0]   neighbor_lock_shift,
  output logic [10:0]  neighbor_lock_on,
  output logic [10:0]  neighbor_lock_off,
  output logic [3:0]   neighbor_loop_enable,

  output logic [11:0] det_desired_tap0,
  output logic [11:0] det_desired_tap1,
  output logic [11:0] det_desired_tap2,
  output logic [11:0] det_desired_cross,
  output logic [11:0] det_neighbor_tap0,
  output logic [11:0] det_neighbor_tap1,
  output logic [11:0] det_neighbor_tap2,
  output logic [11:0] det_neighbor_cross,
  output logic [2:0]  det_metric_shift,
  output logic [2:0]  det_soft_shift,

  output logic [9:0]  cancel_delay,
  output logic [15:0] cancel_deviation,
  output logic [15:0] cancel_phase,

  output logic        win_write,
  output logic [11:0] win_addr,
  output logic [31:0] win_wdata,
  output logic        record_win_req,
  input  logic        record_win_done,
  input  logic        record_win_error,
  input  logic [31:0] record_win_rdata,
  output logic        table_win_req,
  input  logic        table_win_done,
  input  logic        table_win_error,
  input  logic [31:0] table_win_rdata
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] REPLAY_CMD = 10'h002;
  localparam logic [9:0] REPLAY_ADDR = 10'h003;
  localparam logic [9:0] REPLAY_LEN = 10'h004;
  localparam logic [9:0] REPLAY_WORDS = 10'h005;
  localparam logic [9:0] STATUS = 10'h006;
  localparam logic [9:0] MISR = 10'h007;
  localparam logic [9:0] DROP_COUNT = 10'h008;
  localparam logic [9:0] EXTRA_COUNT = 10'h009;
  localparam logic [9:0] WRITE_PTR = 10'h00A;
  localparam logic [9:0] NEIGHBOR_DROP = 10'h00B;
  localparam logic [9:0] DET_DESIRED0 = 10'h020;
  localparam logic [9:0] DET_DESIRED1 = 10'h021;
  localparam logic [9:0] DET_NEIGHBOR0 = 10'h022;
  localparam logic [9:0] DET_NEIGHBOR1 = 10'h023;
  localparam logic [9:0] DET_SCALE = 10'h024;
  localparam logic [9:0] CANCEL_DELAY = 10'h028;
  localparam logic [9:0] CANCEL_DEVIATION = 10'h029;
  localparam logic [9:0] CANCEL_PHASE = 10'h02A;
  localparam logic [9:0] MEM_ADDR = 10'h03C;
  localparam logic [9:0] MEM_DATA = 10'h03D;

  localparam logic [31:0] ID_VALUE = {16'hACD1, 8'h01, 8'(NUM_STATES)};

  logic write_strobe;
  logic start_accept;
  logic window_access;
  logic window_busy;
  logic window_done;
  logic window_error;
  logic [31:0] window_rdata;
  logic status_done;
  logic status_overflow;
  logic [12:0] mem_addr;
  logic [31:0] read_value;
  logic [31:0] desired_read;
  logic [31:0] neighbor_read;

  assign write_strobe = reg_req && reg_write;
  assign window_access = reg_req && reg_addr == MEM_DATA;

  // write the control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      ctrl_record <= 1'b0;
      ctrl_cancel_en <= 1'b0;
      ctrl_table_valid <= 1'b0;
    end else if (write_strobe && reg_addr == CTRL) begin
      ctrl_run <= reg_wdata[0];
      ctrl_record <= reg_wdata[1];
      ctrl_cancel_en <= reg_wdata[2];
      ctrl_table_valid <= reg_wdata[3];
    end
  end

  // store the replay parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_addr <= '0;
      replay_len <= 13'h1000;
      replay_words <= '0;
    end else if (write_strobe) begin
      if (reg_addr == REPLAY_ADDR) begin
        replay_addr <= reg_wdata[11:0];
      end
      if (reg_addr == REPLAY_LEN) begin
        replay_len <= reg_wdata[12:0];
      end
      if (reg_addr == REPLAY_WORDS) begin
        replay_words <= reg_wdata[15:0];
      end
    end
  end

  // start a replay unless one is busy
  assign start_accept = write_strobe && reg_addr == REPLAY_CMD && reg_wdata[0] && !replay_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_start <= 1'b0;
      replay_signature <= 1'b0;
    end else begin
      replay_start <= start_accept;
      if (start_accept) begin
        replay_signature <= reg_wdata[1];
      end
    end
  end

  assign signature_mode = replay_signature && replay_busy;

  // Set the sticky status bits ahead of a clear in the same cycle, so that no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_overflow <= 1'b0;
    end else begin
      if (replay_done) begin
        status_done <= 1'b1;
      end else if (write_strobe && reg_addr == STATUS && reg_wdata[1]) begin
        status_done <= 1'b0;
      end
      if (overflow) begin
        status_overflow <= 1'b1;
      end else if (write_strobe && reg_addr == STATUS && reg_wdata[2]) begin
        status_overflow <= 1'b0;
      end
    end
  end

  // store the desired tracker fields
  tracker_regs u_desired_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (write_strobe && reg_addr[9:3] == {4'd0, 3'b010}),
    .addr         (reg_addr[2:0]),
    .wdata        (reg_wdata),
    .read_value   (desired_read),
    .carrier_freq (desired_carrier_freq),
    .half_period  (desired_half_period),
    .amp_ref      (desired_amp_ref),
    .int_shift    (desired_int_shift),
    .soft_shift   (desired_soft_shift),
    .agc_gain     (desired_agc_gain),
    .phase_shift  (desired_phase_shift),
    .freq_shift   (desired_freq_shift),
    .timing_shift (desired_timing_shift),
    .rate_shift   (desired_rate_shift),
    .agc_shift    (desired_agc_shift),
    .amp_shift    (desired_amp_shift),
    .lock_shift   (desired_lock_shift),
    .lock_on      (desired_lock_on),
    .lock_off     (desired_lock_off),
    .loop_enable  (desired_loop_enable)
  );

  // store the neighbor tracker fields
  tracker_regs u_neighbor_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (write_strobe && reg_addr[9:3] == {4'd0, 3'b011}),
    .addr         (reg_addr[2:0]),
    .wdata        (reg_wdata),
    .read_value   (neighbor_read),
    .carrier_freq (neighbor_carrier_freq),
    .half_period  (neighbor_half_period),
    .amp_ref      (neighbor_amp_ref),
    .int_shift    (neighbor_int_shift),
    .soft_shift   (neighbor_soft_shift),
    .agc_gain     (neighbor_agc_gain),
    .phase_shift  (neighbor_phase_shift),
    .freq_shift   (neighbor_freq_shift),
    .timing_shift (neighbor_timing_shift),
    .rate_shift   (neighbor_rate_shift),
    .agc_shift    (neighbor_agc_shift),
    .amp_shift    (neighbor_amp_shift),
    .lock_shift   (neighbor_lock_shift),
    .lock_on      (neighbor_lock_on),
    .lock_off     (neighbor_lock_off),
    .loop_enable  (neighbor_loop_enable)
  );

  // store the detector fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_desired_tap0 <= 12'h200;
      det_desired_tap1 <= '0;
      det_desired_tap2 <= '0;
      det_desired_cross <= '0;
      det_neighbor_tap0 <= 12'h200;
      det_neighbor_tap1 <= '0;
      det_neighbor_tap2 <= '0;
      det_neighbor_cross <= '0;
      det_metric_shift <= 3'd2;
      det_soft_shift <= 3'd3;
    end else if (write_strobe) begin
      if (reg_addr == DET_DESIRED0) begin
        det_desired_tap0 <= reg_wdata[11:0];
        det_desired_tap1 <= reg_wdata[27:16];
      end
      if (reg_addr == DET_DESIRED1) begin
        det_desired_tap2 <= reg_wdata[11:0];
        det_desired_cross <= reg_wdata[27:16];
      end
      if (reg_addr == DET_NEIGHBOR0) begin
        det_neighbor_tap0 <= reg_wdata[11:0];
        det_neighbor_tap1 <= reg_wdata[27:16];
      end
      if (reg_addr == DET_NEIGHBOR1) begin
        det_neighbor_tap2 <= reg_wdata[11:0];
        det_neighbor_cross <= reg_wdata[27:16];
      end
      if (reg_addr == DET_SCALE) begin
        det_metric_shift <= reg_wdata[2:0];
        det_soft_shift <= reg_wdata[6:4];
      end
    end
  end

  // store the canceller fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_delay <= 10'h01B;
      cancel_deviation <= 16'h1000;
      cancel_phase <= '0;
    end else if (write_strobe) begin
      if (reg_addr == CANCEL_DELAY) begin
        cancel_delay <= reg_wdata[9:0];
      end
      if (reg_addr == CANCEL_DEVIATION) begin
        cancel_deviation <= reg_wdata[15:0];
      end
      if (reg_addr == CANCEL_PHASE) begin
        cancel_phase <= reg_wdata[15:0];
      end
    end
  end

  // clear the counters on any write
  assign drop_clear = write_strobe && reg_addr == DROP_COUNT;
  assign extra_clear = write_strobe && reg_addr == EXTRA_COUNT;
  assign nbr_drop_clear = write_strobe && reg_addr == NEIGHBOR_DROP;

  // route the memory window
  assign win_write = reg_write;
  assign win_wdata = reg_wdata;
  assign win_addr = mem_addr[11:0];
  assign window_done = mem_addr[12] ? table_win_done : record_win_done;
  assign window_error = mem_addr[12] ? table_win_error : record_win_error;
  assign window_rdata = mem_addr[12] ? table_win_rdata : record_win_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_win_req <= 1'b0;
      table_win_req <= 1'b0;
      window_busy <= 1'b0;
      mem_addr <= '0;
    end else begin
      record_win_req <= window_access && !mem_addr[12];
      table_win_req <= window_access && mem_addr[12];
      if (window_access) begin
        window_busy <= 1'b1;
      end else if (window_done) begin
        window_busy <= 1'b0;
      end
      if (write_strobe && reg_addr == MEM_ADDR) begin
        mem_addr <= reg_wdata[12:0];
      end else if (window_busy && window_done && !window_error) begin
        mem_addr[11:0] <= mem_addr[11:0] + 12'd1;
      end
    end
  end

  // select the read value
  always_comb begin
    case (reg_addr)
      ID: read_value = ID_VALUE;
      CTRL: read_value = {28'd0, ctrl_table_valid, ctrl_cancel_en, ctrl_record, ctrl_run};
      REPLAY_ADDR: read_value = {20'd0, replay_addr};
      REPLAY_LEN: read_value = {19'd0, replay_len};
      REPLAY_WORDS: read_value = {16'd0, replay_words};
      STATUS: read_value = {27'd0, neighbor_lock, desired_lock, status_overflow, status_done, replay_busy};
      MISR: read_value = misr_signature;
      DROP_COUNT: read_value = {16'd0, drop_count};
      EXTRA_COUNT: read_value = {16'd0, extra_count};
      WRITE_PTR: read_value = {20'd0, write_ptr};
      NEIGHBOR_DROP: read_value = {16'd0, nbr_drop_count};
      DET_DESIRED0: read_value = {4'd0, det_desired_tap1, 4'd0, det_desired_tap0};
      DET_DESIRED1: read_value = {4'd0, det_desired_cross, 4'd0, det_desired_tap2};
      DET_NEIGHBOR0: read_value = {4'd0, det_neighbor_tap1, 4'd0, det_neighbor_tap0};
      DET_NEIGHBOR1: read_value = {4'd0, det_neighbor_cross, 4'd0, det_neighbor_tap2};
      DET_SCALE: read_value = {25'd0, det_soft_shift, 1'b0, det_metric_shift};
      CANCEL_DELAY: read_value = {22'd0, cancel_delay};
      CANCEL_DEVIATION: read_value = {16'd0, cancel_deviation};
      CANCEL_PHASE: read_value = {16'd0, cancel_phase};
      MEM_ADDR: read_value = {19'd0, mem_addr};
      default: begin
        if (reg_addr[9:3] == 7'b0000_010) begin
          read_value = desired_read;
        end else if (reg_addr[9:3] == 7'b0000_011) begin
          read_value = neighbor_read;
        end else begin
          read_value = 32'd0;
        end
      end
    endcase
  end

  // answer the bridge
  assign reg_done = reg_req && !window_access || window_busy && window_done;
  assign reg_error = window_busy && window_error;
  assign reg_rdata = window_busy ? window_rdata : read_value;

endmodule
