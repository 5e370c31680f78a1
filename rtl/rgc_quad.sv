// Four rgc legs stacked north to south, joined by abutment.
module rgc_quad (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic [15:0] leg0_scan_in,
  output logic [15:0] leg0_scan_out,
  input  logic        leg0_ref_valid,
  input  logic [15:0] leg0_ref_i,
  input  logic [15:0] leg0_ref_q,
  input  logic        leg0_obs_valid,
  input  logic [15:0] leg0_obs_i,
  input  logic [15:0] leg0_obs_q,
  input  logic        leg0_res_valid,
  input  logic [15:0] leg0_res_i,
  input  logic [15:0] leg0_res_q,
  output logic        leg0_up_valid,
  output logic [15:0] leg0_up_i,
  output logic [15:0] leg0_up_q,

  input  logic [15:0] leg1_scan_in,
  output logic [15:0] leg1_scan_out,
  input  logic        leg1_ref_valid,
  input  logic [15:0] leg1_ref_i,
  input  logic [15:0] leg1_ref_q,
  input  logic        leg1_obs_valid,
  input  logic [15:0] leg1_obs_i,
  input  logic [15:0] leg1_obs_q,
  input  logic        leg1_res_valid,
  input  logic [15:0] leg1_res_i,
  input  logic [15:0] leg1_res_q,
  output logic        leg1_up_valid,
  output logic [15:0] leg1_up_i,
  output logic [15:0] leg1_up_q,

  input  logic [15:0] leg2_scan_in,
  output logic [15:0] leg2_scan_out,
  input  logic        leg2_ref_valid,
  input  logic [15:0] leg2_ref_i,
  input  logic [15:0] leg2_ref_q,
  input  logic        leg2_obs_valid,
  input  logic [15:0] leg2_obs_i,
  input  logic [15:0] leg2_obs_q,
  input  logic        leg2_res_valid,
  input  logic [15:0] leg2_res_i,
  input  logic [15:0] leg2_res_q,
  output logic        leg2_up_valid,
  output logic [15:0] leg2_up_i,
  output logic [15:0] leg2_up_q,

  input  logic [15:0] leg3_scan_in,
  output logic [15:0] leg3_scan_out,
  input  logic        leg3_ref_valid,
  input  logic [15:0] leg3_ref_i,
  input  logic [15:0] leg3_ref_q,
  input  logic        leg3_obs_valid,
  input  logic [15:0] leg3_obs_i,
  input  logic [15:0] leg3_obs_q,
  input  logic        leg3_res_valid,
  input  logic [15:0] leg3_res_i,
  input  logic [15:0] leg3_res_q,
  output logic        leg3_up_valid,
  output logic [15:0] leg3_up_i,
  output logic [15:0] leg3_up_q,

  input  logic        sync_in,
  output logic        sync_out,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  // ABUTTED CHAIN

  logic        leg1_sync_in;
  logic        leg2_sync_in;
  logic        leg3_sync_in;
  logic [7:0]  leg1_ring_in_data;
  logic [7:0]  leg2_ring_in_data;
  logic [7:0]  leg3_ring_in_data;
  logic        leg1_ring_in_frame;
  logic        leg2_ring_in_frame;
  logic        leg3_ring_in_frame;

  // LEG 0, SOUTH

  rgc u_leg0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (leg0_scan_in),
    .scan_out       (leg0_scan_out),
    .ref_valid      (leg0_ref_valid),
    .ref_i          (leg0_ref_i),
    .ref_q          (leg0_ref_q),
    .obs_valid      (leg0_obs_valid),
    .obs_i          (leg0_obs_i),
    .obs_q          (leg0_obs_q),
    .res_valid      (leg0_res_valid),
    .res_i          (leg0_res_i),
    .res_q          (leg0_res_q),
    .up_valid       (leg0_up_valid),
    .up_i           (leg0_up_i),
    .up_q           (leg0_up_q),
    .sync_in        (sync_in),
    .sync_out       (leg1_sync_in),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (leg1_ring_in_data),
    .ring_out_frame (leg1_ring_in_frame)
  );

  // LEG 1

  rgc u_leg1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (leg1_scan_in),
    .scan_out       (leg1_scan_out),
    .ref_valid      (leg1_ref_valid),
    .ref_i          (leg1_ref_i),
    .ref_q          (leg1_ref_q),
    .obs_valid      (leg1_obs_valid),
    .obs_i          (leg1_obs_i),
    .obs_q          (leg1_obs_q),
    .res_valid      (leg1_res_valid),
    .res_i          (leg1_res_i),
    .res_q          (leg1_res_q),
    .up_valid       (leg1_up_valid),
    .up_i           (leg1_up_i),
    .up_q           (leg1_up_q),
    .sync_in        (leg1_sync_in),
    .sync_out       (leg2_sync_in),
    .ring_in_data   (leg1_ring_in_data),
    .ring_in_frame  (leg1_ring_in_frame),
    .ring_out_data  (leg2_ring_in_data),
    .ring_out_frame (leg2_ring_in_frame)
  );

  // LEG 2

  rgc u_leg2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (leg2_scan_in),
    .scan_out       (leg2_scan_out),
    .ref_valid      (leg2_ref_valid),
    .ref_i          (leg2_ref_i),
    .ref_q          (leg2_ref_q),
    .obs_valid      (leg2_obs_valid),
    .obs_i          (leg2_obs_i),
    .obs_q          (leg2_obs_q),
    .res_valid      (leg2_res_valid),
    .res_i          (leg2_res_i),
    .res_q          (leg2_res_q),
    .up_valid       (leg2_up_valid),
    .up_i           (leg2_up_i),
    .up_q           (leg2_up_q),
    .sync_in        (leg2_sync_in),
    .sync_out       (leg3_sync_in),
    .ring_in_data   (leg2_ring_in_data),
    .ring_in_frame  (leg2_ring_in_frame),
    .ring_out_data  (leg3_ring_in_data),
    .ring_out_frame (leg3_ring_in_frame)
  );

  // LEG 3, NORTH

  rgc u_leg3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (leg3_scan_in),
    .scan_out       (leg3_scan_out),
    .ref_valid      (leg3_ref_valid),
    .ref_i          (leg3_ref_i),
    .ref_q          (leg3_ref_q),
    .obs_valid      (leg3_obs_valid),
    .obs_i          (leg3_obs_i),
    .obs_q          (leg3_obs_q),
    .res_valid      (leg3_res_valid),
    .res_i          (leg3_res_i),
    .res_q          (leg3_res_q),
    .up_valid       (leg3_up_valid),
    .up_i           (leg3_up_i),
    .up_q           (leg3_up_q),
    .sync_in        (leg3_sync_in),
    .sync_out       (sync_out),
    .ring_in_data   (leg3_ring_in_data),
    .ring_in_frame  (leg3_ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

endmodule
