// One leg of the upstream-band regrowth canceller.
module rgc #(
  parameter int MODEL_TAPS = 4
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        obs_valid,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  input  logic        res_valid,
  input  logic [15:0] res_i,
  input  logic [15:0] res_q,
  output logic        up_valid,
  output logic [15:0] up_i,
  output logic [15:0] up_q,

  input  logic        sync_in,
  output logic        sync_out,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  assign scan_out = 16'd0;

  // RESETS

  logic        rst;
  logic        ring_rst;

  rgc_reset_sync u_clk_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .rst        (rst)
  );

  rgc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .rst        (ring_rst)
  );

  // STREAM INPUTS

  logic        ref_in_valid;
  logic [15:0] ref_in_i;
  logic [15:0] ref_in_q;
  logic        obs_in_valid;
  logic [15:0] obs_in_i;
  logic [15:0] obs_in_q;

  rgc_stream_in u_stream_in (
    .clk          (clk),
    .rst          (rst),
    .ref_valid    (ref_valid),
    .ref_i        (ref_i),
    .ref_q        (ref_q),
    .obs_valid    (obs_valid),
    .obs_i        (obs_i),
    .obs_q        (obs_q),
    .ref_in_valid (ref_in_valid),
    .ref_in_i     (ref_in_i),
    .ref_in_q     (ref_in_q),
    .obs_in_valid (obs_in_valid),
    .obs_in_i     (obs_in_i),
    .obs_in_q     (obs_in_q)
  );

  // DELAY LINES

  logic [8:0]  delay_res;
  logic [7:0]  fraction_staged;
  logic [8:0]  delay_obs;
  logic        commit;
  logic [8:0]  res_probe_base;
  logic [8:0]  obs_probe_base;
  logic        switch_request;

  logic        res_aligned_valid;
  logic [15:0] res_aligned_i;
  logic [15:0] res_aligned_q;
  logic        res_aligned_fill;
  logic        res_aligned_switch;
  logic [7:0]  res_aligned_fraction;
  logic        res_probe_valid;
  // The correlator takes only the sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] res_probe_i;
  logic [15:0] res_probe_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        res_filling;
  logic        res_probe_ready;

  logic        obs_aligned_valid;
  logic [15:0] obs_aligned_i;
  logic [15:0] obs_aligned_q;
  logic        obs_probe_valid;
  // The correlator takes only the sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] obs_probe_i;
  logic [15:0] obs_probe_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        obs_filling;
  logic        obs_probe_ready;

  rgc_delay_line u_delay_res (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .write_valid      (ref_in_valid),
    .write_i          (ref_in_i),
    .write_q          (ref_in_q),
    .delay_staged     (delay_res),
    .fraction_staged  (fraction_staged),
    .commit           (commit),
    .probe_base       (res_probe_base),
    .switch_request   (switch_request),
    .aligned_valid    (res_aligned_valid),
    .aligned_i        (res_aligned_i),
    .aligned_q        (res_aligned_q),
    .aligned_fill     (res_aligned_fill),
    .aligned_switch   (res_aligned_switch),
    .aligned_fraction (res_aligned_fraction),
    .probe_valid      (res_probe_valid),
    .probe_i          (res_probe_i),
    .probe_q          (res_probe_q),
    .filling          (res_filling),
    .probe_ready      (res_probe_ready)
  );

  // The observation path has no fraction and no set switch.
  /* verilator lint_off PINCONNECTEMPTY */
  rgc_delay_line u_delay_obs (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .write_valid      (ref_in_valid),
    .write_i          (ref_in_i),
    .write_q          (ref_in_q),
    .delay_staged     (delay_obs),
    .fraction_staged  (8'd0),
    .commit           (commit),
    .probe_base       (obs_probe_base),
    .switch_request   (1'b0),
    .aligned_valid    (obs_aligned_valid),
    .aligned_i        (obs_aligned_i),
    .aligned_q        (obs_aligned_q),
    .aligned_fill     (),
    .aligned_switch   (),
    .aligned_fraction (),
    .probe_valid      (obs_probe_valid),
    .probe_i          (obs_probe_i),
    .probe_q          (obs_probe_q),
    .filling          (obs_filling),
    .probe_ready      (obs_probe_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MODEL CHAIN

  logic        interp_valid;
  logic        interp_second;
  logic [15:0] interp_value;
  logic        interp_fill;
  logic        interp_switch;

  rgc_farrow u_farrow (
    .clk              (clk),
    .rst              (rst),
    .aligned_valid    (res_aligned_valid),
    .aligned_i        (res_aligned_i),
    .aligned_q        (res_aligned_q),
    .aligned_fill     (res_aligned_fill),
    .aligned_switch   (res_aligned_switch),
    .aligned_fraction (res_aligned_fraction),
    .interp_valid     (interp_valid),
    .interp_second    (interp_second),
    .interp_value     (interp_value),
    .interp_fill      (interp_fill),
    .interp_switch    (interp_switch)
  );

  logic        basis_valid;
  logic [11:0] basis1_i;
  logic [11:0] basis1_q;
  logic [11:0] basis3_i;
  logic [11:0] basis3_q;
  logic [11:0] basis5_i;
  logic [11:0] basis5_q;
  logic        basis_fill;
  logic        basis_switch;

  rgc_basis u_basis (
    .clk           (clk),
    .rst           (rst),
    .interp_valid  (interp_valid),
    .interp_second (interp_second),
    .interp_value  (interp_value),
    .interp_fill   (interp_fill),
    .interp_switch (interp_switch),
    .basis_valid   (basis_valid),
    .basis1_i      (basis1_i),
    .basis1_q      (basis1_q),
    .basis3_i      (basis3_i),
    .basis3_q      (basis3_q),
    .basis5_i      (basis5_i),
    .basis5_q      (basis5_q),
    .basis_fill    (basis_fill),
    .basis_switch  (basis_switch)
  );

  logic        shadow_write;
  logic [3:0]  shadow_index;
  logic [13:0] shadow_i;
  logic [13:0] shadow_q;
  logic        read_request;
  logic [3:0]  active_index;
  logic [13:0] active_i;
  logic [13:0] active_q;
  logic        switch_done;
  logic        z_valid;
  logic [15:0] z1_i;
  logic [15:0] z1_q;
  logic [15:0] z3_i;
  logic [15:0] z3_q;
  logic [15:0] z5_i;
  logic [15:0] z5_q;

  rgc_model #(
    .MODEL_TAPS (MODEL_TAPS)
  ) u_model (
    .clk          (clk),
    .rst          (rst),
    .basis_valid  (basis_valid),
    .basis1_i     (basis1_i),
    .basis1_q     (basis1_q),
    .basis3_i     (basis3_i),
    .basis3_q     (basis3_q),
    .basis5_i     (basis5_i),
    .basis5_q     (basis5_q),
    .basis_fill   (basis_fill),
    .basis_switch (basis_switch),
    .shadow_write (shadow_write),
    .shadow_index (shadow_index),
    .shadow_i     (shadow_i),
    .shadow_q     (shadow_q),
    .read_request (read_request),
    .active_index (active_index),
    .active_i     (active_i),
    .active_q     (active_q),
    .switch_done  (switch_done),
    .z_valid      (z_valid),
    .z1_i         (z1_i),
    .z1_q         (z1_q),
    .z3_i         (z3_i),
    .z3_q         (z3_q),
    .z5_i         (z5_i),
    .z5_q         (z5_q)
  );

  // FAST LOOP

  logic        model_enable;
  logic        fast_enable;
  logic [3:0]  fast_shift;
  logic        gain_write;
  logic [2:0]  gain_index;
  logic [17:0] gain_write_data;
  logic [2:0]  gain_read_index;
  logic [17:0] gain_read_data;
  logic        res_in_valid;
  // The correlator takes only the sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] res_in_i;
  logic [15:0] res_in_q;
  /* verilator lint_on UNUSEDSIGNAL */

  rgc_fast_loop u_fast_loop (
    .clk             (clk),
    .rst             (rst),
    .res_valid       (res_valid),
    .res_i           (res_i),
    .res_q           (res_q),
    .res_in_valid    (res_in_valid),
    .res_in_i        (res_in_i),
    .res_in_q        (res_in_q),
    .up_valid        (up_valid),
    .up_i            (up_i),
    .up_q            (up_q),
    .z_valid         (z_valid),
    .z1_i            (z1_i),
    .z1_q            (z1_q),
    .z3_i            (z3_i),
    .z3_q            (z3_q),
    .z5_i            (z5_i),
    .z5_q            (z5_q),
    .model_enable    (model_enable),
    .fast_enable     (fast_enable),
    .fast_shift      (fast_shift),
    .res_fill        (res_filling),
    .gain_write      (gain_write),
    .gain_index      (gain_index),
    .gain_write_data (gain_write_data),
    .read_request    (read_request),
    .gain_read_index (gain_read_index),
    .gain_read_data  (gain_read_data)
  );

  // CORRELATOR

  logic        corr_start;
  logic        corr_source;
  logic [11:0] corr_length;
  logic        corr_busy;
  logic        corr_done;
  logic [8:0]  corr_peak_lag;
  logic [15:0] corr_peak_value;
  logic        corr_start_refused;

  rgc_correlator u_correlator (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (corr_start),
    .source           (corr_source),
    .length           (corr_length),
    .res_probe_valid  (res_probe_valid),
    .res_probe_sign_i (res_probe_i[15]),
    .res_probe_sign_q (res_probe_q[15]),
    .res_probe_ready  (res_probe_ready),
    .obs_probe_valid  (obs_probe_valid),
    .obs_probe_sign_i (obs_probe_i[15]),
    .obs_probe_sign_q (obs_probe_q[15]),
    .obs_probe_ready  (obs_probe_ready),
    .res_in_valid     (res_in_valid),
    .res_in_sign_i    (res_in_i[15]),
    .res_in_sign_q    (res_in_q[15]),
    .obs_in_valid     (obs_in_valid),
    .obs_in_sign_i    (obs_in_i[15]),
    .obs_in_sign_q    (obs_in_q[15]),
    .res_probe_base   (res_probe_base),
    .obs_probe_base   (obs_probe_base),
    .busy             (corr_busy),
    .done             (corr_done),
    .peak_lag         (corr_peak_lag),
    .peak_value       (corr_peak_value),
    .start_refused    (corr_start_refused)
  );

  // CAPTURE AND SLOW LOOP

  logic        capture_start;
  logic [11:0] capture_length;
  logic        capture_busy;
  logic        capture_done;
  logic        capture_start_refused;
  logic [11:0] capture_count;
  logic        capture_request;
  logic [11:0] capture_address;
  logic        capture_done_read;
  logic [31:0] capture_read_data;
  logic        capture_refused;
  logic        replay_read;
  logic [10:0] replay_pair;
  logic        replay_data_valid;
  logic [15:0] replay_ref_i;
  logic [15:0] replay_ref_q;
  logic [15:0] replay_obs_i;
  logic [15:0] replay_obs_q;
  logic        replay_busy;

  rgc_capture u_capture (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .aligned_valid     (obs_aligned_valid),
    .aligned_i         (obs_aligned_i),
    .aligned_q         (obs_aligned_q),
    .obs_in_valid      (obs_in_valid),
    .obs_in_i          (obs_in_i),
    .obs_in_q          (obs_in_q),
    .obs_fill          (obs_filling),
    .capture_start     (capture_start),
    .capture_length    (capture_length),
    .replay_busy       (replay_busy),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .start_refused     (capture_start_refused),
    .capture_count     (capture_count),
    .capture_request   (capture_request),
    .capture_address   (capture_address),
    .capture_done_read (capture_done_read),
    .capture_read_data (capture_read_data),
    .capture_refused   (capture_refused),
    .replay_read       (replay_read),
    .replay_pair       (replay_pair),
    .replay_data_valid (replay_data_valid),
    .replay_ref_i      (replay_ref_i),
    .replay_ref_q      (replay_ref_q),
    .replay_obs_i      (replay_obs_i),
    .replay_obs_q      (replay_obs_q)
  );

  logic        replay_start;
  logic [3:0]  source_set;
  logic [3:0]  destination_set;
  logic [3:0]  passes;
  logic [4:0]  slow_shift;
  logic        replay_done;
  logic        replay_start_refused;
  logic        lms_request;
  logic        lms_write;
  logic [3:0]  lms_set;
  logic        lms_load_valid;
  logic [3:0]  lms_load_index;
  logic [13:0] lms_load_i;
  logic [13:0] lms_load_q;
  logic [3:0]  lms_wb_index;
  logic [13:0] lms_wb_i;
  logic [13:0] lms_wb_q;
  logic        lms_done;

  rgc_block_lms #(
    .MODEL_TAPS (MODEL_TAPS)
  ) u_block_lms (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (replay_start),
    .source_set        (source_set),
    .destination_set   (destination_set),
    .passes            (passes),
    .slow_shift        (slow_shift),
    .capture_length    (capture_count),
    .capture_busy      (capture_busy),
    .capture_start     (capture_start),
    .busy              (replay_busy),
    .done              (replay_done),
    .start_refused     (replay_start_refused),
    .replay_read       (replay_read),
    .replay_pair       (replay_pair),
    .replay_data_valid (replay_data_valid),
    .replay_ref_i      (replay_ref_i),
    .replay_ref_q      (replay_ref_q),
    .replay_obs_i      (replay_obs_i),
    .replay_obs_q      (replay_obs_q),
    .lms_request       (lms_request),
    .lms_write         (lms_write),
    .lms_set           (lms_set),
    .lms_load_valid    (lms_load_valid),
    .lms_load_index    (lms_load_index),
    .lms_load_i        (lms_load_i),
    .lms_load_q        (lms_load_q),
    .lms_wb_index      (lms_wb_index),
    .lms_wb_i          (lms_wb_i),
    .lms_wb_q          (lms_wb_q),
    .lms_done          (lms_done)
  );

  // COEFFICIENT SETS

  logic        preload_request;
  logic [3:0]  preload_set;
  logic        preload_done;
  logic        coef_request;
  logic        coef_write;
  logic [7:0]  coef_address;
  logic [13:0] coef_write_i;
  logic [13:0] coef_write_q;
  logic        coef_done;
  logic [31:0] coef_read_data;

  rgc_coef_store #(
    .MODEL_TAPS (MODEL_TAPS)
  ) u_coef_store (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .preload_request (preload_request),
    .preload_set     (preload_set),
    .preload_done    (preload_done),
    .shadow_write    (shadow_write),
    .shadow_index    (shadow_index),
    .shadow_i        (shadow_i),
    .shadow_q        (shadow_q),
    .lms_request     (lms_request),
    .lms_write       (lms_write),
    .lms_set         (lms_set),
    .lms_load_valid  (lms_load_valid),
    .lms_load_index  (lms_load_index),
    .lms_load_i      (lms_load_i),
    .lms_load_q      (lms_load_q),
    .lms_wb_index    (lms_wb_index),
    .lms_wb_i        (lms_wb_i),
    .lms_wb_q        (lms_wb_q),
    .lms_done        (lms_done),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_write_i    (coef_write_i),
    .coef_write_q    (coef_write_q),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data)
  );

  logic        arm;
  logic [3:0]  set_next;
  logic [15:0] set_delay;
  logic        clear_sticky;
  logic [15:0] strobe_count;
  logic        armed;
  logic        switch_pending;
  logic        set_late;
  logic [3:0]  active_set;
  logic        set_taken;
  logic [15:0] taken_count;

  rgc_sync_strobe u_sync_strobe (
    .clk             (clk),
    .rst             (rst),
    .sync_in         (sync_in),
    .sync_out        (sync_out),
    .arm             (arm),
    .set_next        (set_next),
    .set_delay       (set_delay),
    .clear_sticky    (clear_sticky),
    .strobe_count    (strobe_count),
    .armed           (armed),
    .switch_pending  (switch_pending),
    .set_late        (set_late),
    .active_set      (active_set),
    .set_taken       (set_taken),
    .taken_count     (taken_count),
    .preload_request (preload_request),
    .preload_set     (preload_set),
    .preload_done    (preload_done),
    .switch_request  (switch_request),
    .switch_done     (switch_done)
  );

  // REGISTERS

  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic        response_bad_address;
  logic        response_refused;
  logic [31:0] response_data;

  rgc_regs #(
    .MODEL_TAPS (MODEL_TAPS)
  ) u_regs (
    .clk                   (clk),
    .rst                   (rst),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .response_valid        (response_valid),
    .response_bad_address  (response_bad_address),
    .response_refused      (response_refused),
    .response_data         (response_data),
    .model_enable          (model_enable),
    .fast_enable           (fast_enable),
    .corr_source           (corr_source),
    .fast_shift            (fast_shift),
    .delay_res             (delay_res),
    .fraction_staged       (fraction_staged),
    .delay_obs             (delay_obs),
    .commit                (commit),
    .arm                   (arm),
    .capture_start         (capture_start),
    .corr_start            (corr_start),
    .replay_start          (replay_start),
    .clear_sticky          (clear_sticky),
    .set_next              (set_next),
    .set_delay             (set_delay),
    .capture_length        (capture_length),
    .corr_length           (corr_length),
    .source_set            (source_set),
    .destination_set       (destination_set),
    .passes                (passes),
    .slow_shift            (slow_shift),
    .res_fill              (res_filling),
    .obs_fill              (obs_filling),
    .capture_busy          (capture_busy),
    .capture_done          (capture_done),
    .corr_busy             (corr_busy),
    .corr_done             (corr_done),
    .replay_busy           (replay_busy),
    .replay_done           (replay_done),
    .armed                 (armed),
    .switch_pending        (switch_pending),
    .set_late              (set_late),
    .capture_start_refused (capture_start_refused),
    .corr_start_refused    (corr_start_refused),
    .replay_start_refused  (replay_start_refused),
    .active_set            (active_set),
    .set_taken             (set_taken),
    .taken_count           (taken_count),
    .strobe_count          (strobe_count),
    .corr_peak_lag         (corr_peak_lag),
    .corr_peak_value       (corr_peak_value),
    .read_request          (read_request),
    .gain_write            (gain_write),
    .gain_index            (gain_index),
    .gain_write_data       (gain_write_data),
    .gain_read_index       (gain_read_index),
    .gain_read_data        (gain_read_data),
    .active_index          (active_index),
    .active_i              (active_i),
    .active_q              (active_q),
    .coef_request          (coef_request),
    .coef_write            (coef_write),
    .coef_address          (coef_address),
    .coef_write_i          (coef_write_i),
    .coef_write_q          (coef_write_q),
    .coef_done             (coef_done),
    .coef_read_data        (coef_read_data),
    .capture_request       (capture_request),
    .capture_address       (capture_address),
    .capture_done_read     (capture_done_read),
    .capture_read_data     (capture_read_data),
    .capture_refused       (capture_refused)
  );

  // REGISTER RING

  logic        ring_request_valid;
  logic        ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_busy;
  logic        ring_clk_reset;
  logic        ring_response_valid;
  logic        ring_response_bad_address;
  logic        ring_response_refused;
  logic [31:0] ring_response_data;

  rgc_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .ring_in_data         (ring_in_data),
    .ring_in_frame        (ring_in_frame),
    .ring_out_data        (ring_out_data),
    .ring_out_frame       (ring_out_frame),
    .request_valid        (ring_request_valid),
    .request_write        (ring_request_write),
    .request_address      (ring_request_address),
    .request_data         (ring_request_data),
    .request_busy         (ring_busy),
    .clk_reset            (ring_clk_reset),
    .response_valid       (ring_response_valid),
    .response_bad_address (ring_response_bad_address),
    .response_refused     (ring_response_refused),
    .response_data        (ring_response_data)
  );

  rgc_cdc u_cdc (
    .ring_clk                  (ring_clk),
    .ring_rst                  (ring_rst),
    .ring_request_valid        (ring_request_valid),
    .ring_request_write        (ring_request_write),
    .ring_request_address      (ring_request_address),
    .ring_request_data         (ring_request_data),
    .ring_busy                 (ring_busy),
    .ring_clk_reset            (ring_clk_reset),
    .ring_response_valid       (ring_response_valid),
    .ring_response_bad_address (ring_response_bad_address),
    .ring_response_refused     (ring_response_refused),
    .ring_response_data        (ring_response_data),
    .clk                       (clk),
    .rst                       (rst),
    .request_valid             (request_valid),
    .request_write             (request_write),
    .request_address           (request_address),
    .request_data              (request_data),
    .response_valid            (response_valid),
    .response_bad_address      (response_bad_address),
    .response_refused          (response_refused),
    .response_data             (response_data)
  );

endmodule
