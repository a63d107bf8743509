// Signal tracker

module tracker #(
  parameter int OWN_SLICER = 0,
  parameter int DECISION_LATENCY = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dp_en,
  input  logic               dp_clear,
  input  logic               scan_en,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic               sample_written,
  input  logic               decision_valid,
  input  logic               decision_bit,
  input  logic [23:0]        cfg_carrier_freq,
  input  logic [27:0]        cfg_half_period,
  input  logic [10:0]        cfg_amp_ref,
  input  logic [2:0]         cfg_int_shift,
  input  logic [2:0]         cfg_soft_shift,
  input  logic [15:0]        cfg_agc_gain,
  input  logic [3:0]         cfg_phase_shift,
  input  logic [3:0]         cfg_freq_shift,
  input  logic [3:0]         cfg_timing_shift,
  input  logic [2:0]         cfg_rate_shift,
  input  logic [3:0]         cfg_agc_shift,
  input  logic [3:0]         cfg_amp_shift,
  input  logic [3:0]         cfg_lock_shift,
  input  logic [10:0]        cfg_lock_on,
  input  logic [10:0]        cfg_lock_off,
  input  logic [3:0]         cfg_loop_enable,
  output logic               epoch,
  output logic [11:0]        mf_value,
  output logic               epoch_parity,
  output logic               slice_bit,
  output logic [5:0]         slice_soft,
  output logic               lock,
  output logic [15:0]        carrier_phase,
  output logic [15:0]        carrier_freq,
  output logic [15:0]        amplitude
);

  logic gclk;
  logic primed;

  logic [23:0] phase;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;
  logic signed [31:0] freq;
  logic [23:0] phase_step;
  logic signed [16:0] y_i;
  logic signed [16:0] y_q;

  logic [29:0] rate;
  logic signed [27:0] prop;
  logic strobe;
  logic epoch_strobe;
  logic [5:0] mu;

  logic window_valid;
  logic window_middle;
  logic signed [16:0] window_i;
  logic signed [16:0] window_q;
  logic sum_valid;
  logic signed [16:0] mf_z;
  logic fifo_read;
  logic signed [16:0] fifo_sample;

  logic signed [11:0] mf_signed;
  logic signed [11:0] orth;
  logic signed [16:0] amp_sample;
  logic take;
  logic loop_take;
  logic bit_value;
  logic signed [11:0] rec_u;
  logic signed [11:0] rec_v;
  logic signed [16:0] rec_a;

  logic err_valid;
  logic err_apply;
  logic signed [13:0] e_phase;
  logic signed [11:0] e_timing;
  logic signed [12:0] e_gain;
  logic signed [16:0] amp_obs;
  logic signed [13:0] lock_diff;
  logic [23:0] gain;
  logic [23:0] amp;

  // Advance only in datapath cycles
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (dp_en),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Load the configured start values in the first cycle after a clear
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      primed <= 1'b0;
    else if (dp_clear)
      primed <= 1'b0;
    else
      primed <= 1'b1;
  end

  // Carrier
  carrier_nco u_carrier_nco (
    .clk        (gclk),
    .rst_n      (rst_n),
    .clear      (dp_clear),
    .freq       (freq),
    .phase_step (phase_step),
    .phase      (phase),
    .cosine     (cosine),
    .sine       (sine)
  );

  derotator u_derotator (
    .clk      (gclk),
    .rst_n    (rst_n),
    .clear    (dp_clear),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .cosine   (cosine),
    .sine     (sine),
    .y_i      (y_i),
    .y_q      (y_q)
  );

  // Timing and half-bit windows
  timing_nco u_timing_nco (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clear        (dp_clear),
    .rate         (rate),
    .prop         (prop),
    .strobe       (strobe),
    .epoch_strobe (epoch_strobe),
    .mu           (mu)
  );

  interpolator u_interpolator (
    .clk           (gclk),
    .rst_n         (rst_n),
    .clear         (dp_clear),
    .y_i           (y_i),
    .y_q           (y_q),
    .strobe        (strobe),
    .epoch_strobe  (epoch_strobe),
    .mu            (mu),
    .cfg_int_shift (cfg_int_shift),
    .window_valid  (window_valid),
    .window_middle (window_middle),
    .window_i      (window_i),
    .window_q      (window_q)
  );

  epoch_fifo u_epoch_fifo (
    .clk     (gclk),
    .rst_n   (rst_n),
    .clear   (dp_clear),
    .capture (epoch_strobe),
    .y_i     (y_i),
    .y_q     (y_q),
    .read    (fifo_read),
    .sample  (fifo_sample)
  );

  // Matched filter, gain and slicer
  matched_filter u_matched_filter (
    .clk           (gclk),
    .rst_n         (rst_n),
    .clear         (dp_clear),
    .window_valid  (window_valid),
    .window_middle (window_middle),
    .window_i      (window_i),
    .window_q      (window_q),
    .sum_valid     (sum_valid),
    .mf_z          (mf_z)
  );

  epoch_slicer u_epoch_slicer (
    .clk            (gclk),
    .rst_n          (rst_n),
    .clear          (dp_clear),
    .sum_valid      (sum_valid),
    .mf_z           (mf_z),
    .gain           (gain),
    .fifo_sample    (fifo_sample),
    .cfg_soft_shift (cfg_soft_shift),
    .fifo_read      (fifo_read),
    .epoch          (epoch),
    .mf_value       (mf_signed),
    .orth           (orth),
    .amp_sample     (amp_sample),
    .epoch_parity   (epoch_parity),
    .slice_bit      (slice_bit),
    .slice_soft     (slice_soft)
  );

  // Decisions and errors
  decision_delay #(
    .OWN_SLICER       (OWN_SLICER),
    .DECISION_LATENCY (DECISION_LATENCY)
  ) u_decision_delay (
    .clk            (gclk),
    .rst_n          (rst_n),
    .clear          (dp_clear),
    .epoch          (epoch),
    .mf_value       (mf_signed),
    .orth           (orth),
    .amp_sample     (amp_sample),
    .epoch_parity   (epoch_parity),
    .slice_bit      (slice_bit),
    .decision_valid (decision_valid),
    .decision_bit   (decision_bit),
    .take           (take),
    .bit_value      (bit_value),
    .rec_u          (rec_u),
    .rec_v          (rec_v),
    .rec_a          (rec_a)
  );

  // Hold the loops while the samples come from unwritten delay-line words,
  // because these read as zero and would wind the gain up
  assign loop_take = take & sample_written;

  error_detector u_error_detector (
    .clk         (gclk),
    .rst_n       (rst_n),
    .clear       (dp_clear),
    .take        (loop_take),
    .bit_value   (bit_value),
    .rec_u       (rec_u),
    .rec_v       (rec_v),
    .rec_a       (rec_a),
    .cfg_amp_ref (cfg_amp_ref),
    .err_valid   (err_valid),
    .err_apply   (err_apply),
    .e_phase     (e_phase),
    .e_timing    (e_timing),
    .e_gain      (e_gain),
    .amp_obs     (amp_obs),
    .lock_diff   (lock_diff)
  );

  // Loop filters
  phase_loop u_phase_loop (
    .clk              (gclk),
    .rst_n            (rst_n),
    .clear            (dp_clear),
    .primed           (primed),
    .err_valid        (err_valid),
    .err_apply        (err_apply),
    .enable           (cfg_loop_enable[0]),
    .e_phase          (e_phase),
    .cfg_carrier_freq (cfg_carrier_freq),
    .cfg_phase_shift  (cfg_phase_shift),
    .cfg_freq_shift   (cfg_freq_shift),
    .freq             (freq),
    .phase_step       (phase_step)
  );

  timing_loop u_timing_loop (
    .clk              (gclk),
    .rst_n            (rst_n),
    .clear            (dp_clear),
    .primed           (primed),
    .err_valid        (err_valid),
    .err_apply        (err_apply),
    .enable           (cfg_loop_enable[1]),
    .e_timing         (e_timing),
    .cfg_half_period  (cfg_half_period),
    .cfg_timing_shift (cfg_timing_shift),
    .cfg_rate_shift   (cfg_rate_shift),
    .rate             (rate),
    .prop             (prop)
  );

  amplitude_loop u_amplitude_loop (
    .clk           (gclk),
    .rst_n         (rst_n),
    .clear         (dp_clear),
    .primed        (primed),
    .err_valid     (err_valid),
    .err_apply     (err_apply),
    .gain_enable   (cfg_loop_enable[2]),
    .amp_enable    (cfg_loop_enable[3]),
    .e_gain        (e_gain),
    .amp_obs       (amp_obs),
    .cfg_agc_gain  (cfg_agc_gain),
    .cfg_agc_shift (cfg_agc_shift),
    .cfg_amp_shift (cfg_amp_shift),
    .gain          (gain),
    .amp           (amp)
  );

  lock_detector u_lock_detector (
    .clk            (gclk),
    .rst_n          (rst_n),
    .clear          (dp_clear),
    .err_valid      (err_valid),
    .err_apply      (err_apply),
    .lock_diff      (lock_diff),
    .cfg_lock_shift (cfg_lock_shift),
    .cfg_lock_on    (cfg_lock_on),
    .cfg_lock_off   (cfg_lock_off),
    .lock           (lock)
  );

  // Outputs
  assign mf_value = mf_signed;
  assign carrier_phase = phase[23:8];
  assign carrier_freq = freq[31:16];
  assign amplitude = amp[23:8];

endmodule
