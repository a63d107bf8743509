// Etching-ACD top level

module etching_acd #(
  parameter int NUM_STATES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        sample_valid,
  input  logic [31:0] sample_data,

  output logic        dec_valid,
  output logic [15:0] dec_data,
  input  logic        dec_ready,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'h00;

  // CLK domain reset
  logic rst_sync_n;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // AHB slave and bridge
  logic        bridge_start;
  logic        bridge_cancel;
  logic [9:0]  bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_idle;
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        clk_alive;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .bridge_start  (bridge_start),
    .bridge_cancel (bridge_cancel),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_idle   (bridge_idle),
    .bridge_ack    (bridge_ack),
    .bridge_error  (bridge_error),
    .bridge_rdata  (bridge_rdata),
    .clk_alive     (clk_alive)
  );

  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;

  cdc_bridge u_cdc_bridge (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .start       (bridge_start),
    .cancel      (bridge_cancel),
    .start_addr  (bridge_addr),
    .start_write (bridge_write),
    .start_wdata (bridge_wdata),
    .idle        (bridge_idle),
    .ack         (bridge_ack),
    .clk_alive   (clk_alive),
    .reply_error (bridge_error),
    .reply_rdata (bridge_rdata),
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_error   (reg_error),
    .reg_rdata   (reg_rdata)
  );

  // Datapath and control nets
  logic [9:0] cancel_delay;
  logic [15:0] cancel_deviation;
  logic [15:0] cancel_phase;
  logic [15:0] clean_i;
  logic [15:0] clean_q;
  logic clean_written;
  logic ctrl_cancel_en;
  logic ctrl_record;
  logic ctrl_run;
  logic ctrl_table_valid;
  logic [15:0] desired_agc_gain;
  logic [3:0] desired_agc_shift;
  logic [10:0] desired_amp_ref;
  logic [3:0] desired_amp_shift;
  logic [23:0] desired_carrier_freq;
  logic desired_epoch;
  logic [3:0] desired_freq_shift;
  logic [27:0] desired_half_period;
  logic [2:0] desired_int_shift;
  logic desired_lock;
  logic [10:0] desired_lock_off;
  logic [10:0] desired_lock_on;
  logic [3:0] desired_lock_shift;
  logic [3:0] desired_loop_enable;
  logic [3:0] desired_phase_shift;
  logic [2:0] desired_rate_shift;
  logic [2:0] desired_soft_shift;
  logic [3:0] desired_timing_shift;
  logic [11:0] desired_value;
  logic [11:0] det_desired_cross;
  logic [11:0] det_desired_tap0;
  logic [11:0] det_desired_tap1;
  logic [11:0] det_desired_tap2;
  logic [2:0] det_metric_shift;
  logic [11:0] det_neighbor_cross;
  logic [11:0] det_neighbor_tap0;
  logic [11:0] det_neighbor_tap1;
  logic [11:0] det_neighbor_tap2;
  logic [2:0] det_soft_shift;
  logic [5:0] dp_clear;
  logic [5:0] dp_en;
  logic drop_clear;
  logic [15:0] drop_count;
  logic extra_clear;
  logic [15:0] extra_count;
  logic fifo_almost_full;
  logic misr_stop;
  logic [31:0] misr_signature;
  logic nbr_bit;
  logic nbr_epoch;
  logic [5:0] nbr_soft;
  logic [11:0] nbr_value;
  logic nbr_drop_clear;
  logic [15:0] nbr_drop_count;
  logic nbr_dropped;
  logic [15:0] neighbor_agc_gain;
  logic [3:0] neighbor_agc_shift;
  logic [10:0] neighbor_amp_ref;
  logic [3:0] neighbor_amp_shift;
  logic [15:0] neighbor_amplitude;
  logic neighbor_bit;
  logic [23:0] neighbor_carrier_freq;
  logic neighbor_epoch;
  logic [15:0] neighbor_freq;
  logic [3:0] neighbor_freq_shift;
  logic [27:0] neighbor_half_period;
  logic [2:0] neighbor_int_shift;
  logic neighbor_lock;
  logic [10:0] neighbor_lock_off;
  logic [10:0] neighbor_lock_on;
  logic [3:0] neighbor_lock_shift;
  logic [3:0] neighbor_loop_enable;
  logic neighbor_parity;
  logic [15:0] neighbor_phase;
  logic [3:0] neighbor_phase_shift;
  logic [2:0] neighbor_rate_shift;
  logic [5:0] neighbor_soft;
  logic [2:0] neighbor_soft_shift;
  logic [3:0] neighbor_timing_shift;
  logic [11:0] neighbor_value;
  logic overflow;
  logic [15:0] raw_i;
  logic [15:0] raw_q;
  logic record_win_done;
  logic record_win_error;
  logic [31:0] record_win_rdata;
  logic record_win_req;
  logic [11:0] replay_addr;
  logic replay_busy;
  logic replay_done;
  logic [12:0] replay_len;
  logic replay_signature;
  logic replay_start;
  logic [15:0] replay_words;
  logic signature_mode;
  logic table_win_done;
  logic table_win_error;
  logic [31:0] table_win_rdata;
  logic table_win_req;
  logic tentative_bit;
  logic tentative_valid;
  logic [11:0] win_addr;
  logic [31:0] win_wdata;
  logic win_write;
  logic word_dbit;
  logic [5:0] word_dsoft;
  logic word_nbit;
  logic [5:0] word_nsoft;
  logic word_valid;
  logic [11:0] write_ptr;

  // Registers and configuration
  reg_block #(
    .NUM_STATES (NUM_STATES)
  ) u_reg_block (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_done              (reg_done),
    .reg_error             (reg_error),
    .reg_rdata             (reg_rdata),
    .ctrl_run              (ctrl_run),
    .ctrl_record           (ctrl_record),
    .ctrl_cancel_en        (ctrl_cancel_en),
    .ctrl_table_valid      (ctrl_table_valid),
    .replay_start          (replay_start),
    .replay_signature      (replay_signature),
    .signature_mode        (signature_mode),
    .replay_addr           (replay_addr),
    .replay_len            (replay_len),
    .replay_words          (replay_words),
    .replay_busy           (replay_busy),
    .replay_done           (replay_done),
    .overflow              (overflow),
    .desired_lock          (desired_lock),
    .neighbor_lock         (neighbor_lock),
    .misr_signature        (misr_signature),
    .drop_count            (drop_count),
    .extra_count           (extra_count),
    .nbr_drop_count        (nbr_drop_count),
    .write_ptr             (write_ptr),
    .drop_clear            (drop_clear),
    .extra_clear           (extra_clear),
    .nbr_drop_clear        (nbr_drop_clear),
    .desired_carrier_freq  (desired_carrier_freq),
    .desired_half_period   (desired_half_period),
    .desired_amp_ref       (desired_amp_ref),
    .desired_int_shift     (desired_int_shift),
    .desired_soft_shift    (desired_soft_shift),
    .desired_agc_gain      (desired_agc_gain),
    .desired_phase_shift   (desired_phase_shift),
    .desired_freq_shift    (desired_freq_shift),
    .desired_timing_shift  (desired_timing_shift),
    .desired_rate_shift    (desired_rate_shift),
    .desired_agc_shift     (desired_agc_shift),
    .desired_amp_shift     (desired_amp_shift),
    .desired_lock_shift    (desired_lock_shift),
    .desired_lock_on       (desired_lock_on),
    .desired_lock_off      (desired_lock_off),
    .desired_loop_enable   (desired_loop_enable),
    .neighbor_carrier_freq (neighbor_carrier_freq),
    .neighbor_half_period  (neighbor_half_period),
    .neighbor_amp_ref      (neighbor_amp_ref),
    .neighbor_int_shift    (neighbor_int_shift),
    .neighbor_soft_shift   (neighbor_soft_shift),
    .neighbor_agc_gain     (neighbor_agc_gain),
    .neighbor_phase_shift  (neighbor_phase_shift),
    .neighbor_freq_shift   (neighbor_freq_shift),
    .neighbor_timing_shift (neighbor_timing_shift),
    .neighbor_rate_shift   (neighbor_rate_shift),
    .neighbor_agc_shift    (neighbor_agc_shift),
    .neighbor_amp_shift    (neighbor_amp_shift),
    .neighbor_lock_shift   (neighbor_lock_shift),
    .neighbor_lock_on      (neighbor_lock_on),
    .neighbor_lock_off     (neighbor_lock_off),
    .neighbor_loop_enable  (neighbor_loop_enable),
    .det_desired_tap0      (det_desired_tap0),
    .det_desired_tap1      (det_desired_tap1),
    .det_desired_tap2      (det_desired_tap2),
    .det_desired_cross     (det_desired_cross),
    .det_neighbor_tap0     (det_neighbor_tap0),
    .det_neighbor_tap1     (det_neighbor_tap1),
    .det_neighbor_tap2     (det_neighbor_tap2),
    .det_neighbor_cross    (det_neighbor_cross),
    .det_metric_shift      (det_metric_shift),
    .det_soft_shift        (det_soft_shift),
    .cancel_delay          (cancel_delay),
    .cancel_deviation      (cancel_deviation),
    .cancel_phase          (cancel_phase),
    .win_write             (win_write),
    .win_addr              (win_addr),
    .win_wdata             (win_wdata),
    .record_win_req        (record_win_req),
    .record_win_done       (record_win_done),
    .record_win_error      (record_win_error),
    .record_win_rdata      (record_win_rdata),
    .table_win_req         (table_win_req),
    .table_win_done        (table_win_done),
    .table_win_error       (table_win_error),
    .table_win_rdata       (table_win_rdata)
  );

  // Sample record, replay and datapath enable, with one copy of dp_en and
  // dp_clear for each unit: the sample buffer itself, the neighbor tracker,
  // the canceller, the desired tracker, the detector and the formatter
  sample_buffer #(
    .COPIES (6)
  ) u_sample_buffer (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .run              (ctrl_run),
    .record           (ctrl_record),
    .replay_start     (replay_start),
    .replay_signature (replay_signature),
    .replay_addr      (replay_addr),
    .replay_len       (replay_len),
    .fifo_almost_full (fifo_almost_full),
    .misr_stop        (misr_stop),
    .win_req          (record_win_req),
    .win_write        (win_write),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_done         (record_win_done),
    .win_error        (record_win_error),
    .win_rdata        (record_win_rdata),
    .dp_en            (dp_en),
    .dp_clear         (dp_clear),
    .raw_i            (raw_i),
    .raw_q            (raw_q),
    .replay_busy      (replay_busy),
    .replay_done      (replay_done),
    .write_ptr        (write_ptr)
  );

  // Neighbor tracker on raw samples
  tracker #(
    .OWN_SLICER (1)
  ) u_trk_neighbor (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .dp_en            (dp_en[1]),
    .dp_clear         (dp_clear[1]),
    .scan_en          (scan_en),
    .sample_i         (raw_i),
    .sample_q         (raw_q),
    .sample_written   (1'b1),
    .decision_valid   (1'b0),
    .decision_bit     (1'b0),
    .cfg_carrier_freq (neighbor_carrier_freq),
    .cfg_half_period  (neighbor_half_period),
    .cfg_amp_ref      (neighbor_amp_ref),
    .cfg_int_shift    (neighbor_int_shift),
    .cfg_soft_shift   (neighbor_soft_shift),
    .cfg_agc_gain     (neighbor_agc_gain),
    .cfg_phase_shift  (neighbor_phase_shift),
    .cfg_freq_shift   (neighbor_freq_shift),
    .cfg_timing_shift (neighbor_timing_shift),
    .cfg_rate_shift   (neighbor_rate_shift),
    .cfg_agc_shift    (neighbor_agc_shift),
    .cfg_amp_shift    (neighbor_amp_shift),
    .cfg_lock_shift   (neighbor_lock_shift),
    .cfg_lock_on      (neighbor_lock_on),
    .cfg_lock_off     (neighbor_lock_off),
    .cfg_loop_enable  (neighbor_loop_enable),
    .epoch            (neighbor_epoch),
    .mf_value         (neighbor_value),
    .epoch_parity     (neighbor_parity),
    .slice_bit        (neighbor_bit),
    .slice_soft       (neighbor_soft),
    .lock             (neighbor_lock),
    .carrier_phase    (neighbor_phase),
    .carrier_freq     (neighbor_freq),
    .amplitude        (neighbor_amplitude)
  );

  // Neighbor canceller
  neighbor_canceller u_canceller (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .dp_en           (dp_en[2]),
    .dp_clear        (dp_clear[2]),
    .cancel_en       (ctrl_cancel_en),
    .table_valid     (ctrl_table_valid),
    .cfg_delay       (cancel_delay),
    .cfg_deviation   (cancel_deviation),
    .cfg_phase       (cancel_phase),
    .raw_i           (raw_i),
    .raw_q           (raw_q),
    .track_epoch     (neighbor_epoch),
    .track_value     (neighbor_value),
    .track_bit       (neighbor_bit),
    .track_soft      (neighbor_soft),
    .track_parity    (neighbor_parity),
    .track_phase     (neighbor_phase),
    .track_freq      (neighbor_freq),
    .track_amplitude (neighbor_amplitude),
    .track_lock      (neighbor_lock),
    .clean_i         (clean_i),
    .clean_q         (clean_q),
    .clean_written   (clean_written),
    .nbr_epoch       (nbr_epoch),
    .nbr_value       (nbr_value),
    .nbr_bit         (nbr_bit),
    .nbr_soft        (nbr_soft),
    .nbr_parity      (),
    .win_req         (table_win_req),
    .win_write       (win_write),
    .win_addr        (win_addr[7:0]),
    .win_wdata       (win_wdata),
    .win_done        (table_win_done),
    .win_error       (table_win_error),
    .win_rdata       (table_win_rdata)
  );

  // Desired tracker on cleaned samples
  tracker #(
    .OWN_SLICER (0)
  ) u_trk_desired (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .dp_en            (dp_en[3]),
    .dp_clear         (dp_clear[3]),
    .scan_en          (scan_en),
    .sample_i         (clean_i),
    .sample_q         (clean_q),
    .sample_written   (clean_written),
    .decision_valid   (tentative_valid),
    .decision_bit     (tentative_bit),
    .cfg_carrier_freq (desired_carrier_freq),
    .cfg_half_period  (desired_half_period),
    .cfg_amp_ref      (desired_amp_ref),
    .cfg_int_shift    (desired_int_shift),
    .cfg_soft_shift   (desired_soft_shift),
    .cfg_agc_gain     (desired_agc_gain),
    .cfg_phase_shift  (desired_phase_shift),
    .cfg_freq_shift   (desired_freq_shift),
    .cfg_timing_shift (desired_timing_shift),
    .cfg_rate_shift   (desired_rate_shift),
    .cfg_agc_shift    (desired_agc_shift),
    .cfg_amp_shift    (desired_amp_shift),
    .cfg_lock_shift   (desired_lock_shift),
    .cfg_lock_on      (desired_lock_on),
    .cfg_lock_off     (desired_lock_off),
    .cfg_loop_enable  (desired_loop_enable),
    .epoch            (desired_epoch),
    .mf_value         (desired_value),
    .epoch_parity     (),
    .slice_bit        (),
    .slice_soft       (),
    .lock             (desired_lock),
    .carrier_phase    (),
    .carrier_freq     (),
    .amplitude        ()
  );

  // Joint detector
  joint_detector #(
    .NUM_STATES (NUM_STATES)
  ) u_detector (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .dp_en              (dp_en[4]),
    .dp_clear           (dp_clear[4]),
    .scan_en            (scan_en),
    .epoch              (desired_epoch),
    .mf_value           (desired_value),
    .nbr_epoch          (nbr_epoch),
    .nbr_value          (nbr_value),
    .nbr_bit            (nbr_bit),
    .nbr_soft           (nbr_soft),
    .nbr_lock           (neighbor_lock),
    .cfg_desired_tap0   (det_desired_tap0),
    .cfg_desired_tap1   (det_desired_tap1),
    .cfg_desired_tap2   (det_desired_tap2),
    .cfg_desired_cross  (det_desired_cross),
    .cfg_neighbor_tap0  (det_neighbor_tap0),
    .cfg_neighbor_tap1  (det_neighbor_tap1),
    .cfg_neighbor_tap2  (det_neighbor_tap2),
    .cfg_neighbor_cross (det_neighbor_cross),
    .cfg_metric_shift   (det_metric_shift),
    .cfg_soft_shift     (det_soft_shift),
    .tentative_valid    (tentative_valid),
    .tentative_bit      (tentative_bit),
    .word_valid         (word_valid),
    .word_dbit          (word_dbit),
    .word_dsoft         (word_dsoft),
    .word_nbit          (word_nbit),
    .word_nsoft         (word_nsoft),
    .nbr_dropped        (nbr_dropped)
  );

  // Decision words, MISR and output FIFO
  output_formatter u_formatter (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .dp_en            (dp_en[5]),
    .dp_clear         (dp_clear[5]),
    .word_valid       (word_valid),
    .word_dbit        (word_dbit),
    .word_dsoft       (word_dsoft),
    .word_nbit        (word_nbit),
    .word_nsoft       (word_nsoft),
    .nbr_dropped      (nbr_dropped),
    .desired_lock     (desired_lock),
    .neighbor_lock    (neighbor_lock),
    .replay_busy      (replay_busy),
    .replay_words     (replay_words),
    .signature_mode   (signature_mode),
    .misr_signature   (misr_signature),
    .misr_stop        (misr_stop),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_ready        (dec_ready),
    .fifo_almost_full (fifo_almost_full),
    .drop_clear       (drop_clear),
    .extra_clear      (extra_clear),
    .nbr_drop_clear   (nbr_drop_clear),
    .overflow         (overflow),
    .drop_count       (drop_count),
    .extra_count      (extra_count),
    .nbr_drop_count   (nbr_drop_count)
  );

endmodule
