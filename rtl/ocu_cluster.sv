module ocu_cluster
  import ocu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           cluster_id,
  input  logic                 cc_req_valid,
  output logic                 cc_req_ready,
  input  logic [REQ_BITS-1:0]  cc_req_data,
  output logic                 cc_vrd_valid,
  input  logic                 cc_vrd_ready,
  output logic [VRD_BITS-1:0]  cc_vrd_data,
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [CMD_BITS-1:0]  cmd_data,
  output logic                 fe_valid,
  input  logic                 fe_ready,
  output logic [FE_BITS-1:0]   fe_data,
  input  logic                 dr0_valid,
  output logic                 dr0_ready,
  input  logic [DR_BITS-1:0]   dr0_data,
  input  logic                 dr1_valid,
  output logic                 dr1_ready,
  input  logic [DR_BITS-1:0]   dr1_data,
  input  logic                 dr2_valid,
  output logic                 dr2_ready,
  input  logic [DR_BITS-1:0]   dr2_data,
  input  logic                 dr3_valid,
  output logic                 dr3_ready,
  input  logic [DR_BITS-1:0]   dr3_data,
  output logic                 qr_valid,
  input  logic                 qr_ready,
  output logic [QR_BITS-1:0]   qr_data,
  input  logic                 scan_en,
  // spine chains are stitched after placement, so scan_in[3:0] is not read in the rtl
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]          scan_out
);

  logic                        first_reset_n;
  logic                        spine_reset_n;
  logic [3:0]                  slice_reset_n;
  logic [1:0]                  cluster_id_q;
  logic                        config_write_valid;
  logic [3:0]                  config_address;
  logic [1:0]                  config_value;
  logic                        summary_clear_valid;
  logic                        cull_enable;
  logic                        compare_greater;
  logic [EPOCH_BITS-1:0]       epoch;
  logic                        draw_valid;
  logic                        draw_ready;
  logic [DRAW_ID_BITS-1:0]     draw_id;
  logic [BV_BITS-1:0]          draw_bv;
  logic                        draw_predicated;
  logic                        draw_speculate_disable;
  logic                        qbegin_valid;
  logic [SLOT_BITS-1:0]        qbegin_slot;
  logic                        qend_valid;
  logic                        qend_ready;
  logic [SLOT_BITS-1:0]        qend_slot;
  logic [BV_BITS-1:0]          qend_bv;
  logic                        cull_valid;
  logic [CULL_BITS-1:0]        cull_data;
  logic [VRD_BITS-VRD_TAG_LSB-1:0] request_tag;
  logic                        request_cull_enable;
  logic                        verdict_room;
  logic [3:0]                  cull_credit;
  logic [3:0]                  sv_valid;
  logic [3:0][SV_BITS-1:0]     sv_data;
  logic                        rt_valid;
  logic [SLOT_BITS-1:0]        rt_slot;
  logic [3:0]                  rc_valid;
  logic [3:0][COUNT_BITS-1:0]  rc_count;
  logic [3:0]                  slice_dr_valid;
  logic [3:0]                  slice_dr_ready;
  logic [3:0][DR_BITS-1:0]     slice_dr_data;
  logic [3:0]                  slot_held;

  ocu_reset_pipe u_reset_pipe (
    .clk                 (clk),
    .rst_n               (rst_n),
    .first_reset_n       (first_reset_n),
    .spine_reset_n       (spine_reset_n),
    .slice_reset_n       (slice_reset_n)
  );

  // strap register
  always_ff @(posedge clk) begin
    cluster_id_q <= cluster_id;
  end

  ocu_cmd_decode u_cmd_decode (
    .clk                 (clk),
    .rst_n               (spine_reset_n),
    .port_rst_n          (rst_n),
    .first_reset_n       (first_reset_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .config_write_valid  (config_write_valid),
    .config_address      (config_address),
    .config_value        (config_value),
    .summary_clear_valid (summary_clear_valid),
    .draw_valid          (draw_valid),
    .draw_ready          (draw_ready),
    .draw_id             (draw_id),
    .draw_bv             (draw_bv),
    .draw_predicated     (draw_predicated),
    .draw_speculate_disable (draw_speculate_disable),
    .qbegin_valid        (qbegin_valid),
    .qbegin_slot         (qbegin_slot),
    .qend_valid          (qend_valid),
    .qend_ready          (qend_ready),
    .qend_slot           (qend_slot),
    .qend_bv             (qend_bv)
  );

  ocu_config u_config (
    .clk                 (clk),
    .rst_n               (spine_reset_n),
    .config_write_valid  (config_write_valid),
    .config_address      (config_address),
    .config_value        (config_value),
    .summary_clear_valid (summary_clear_valid),
    .cull_enable         (cull_enable),
    .compare_greater     (compare_greater),
    .epoch               (epoch)
  );

  ocu_cull_fanout u_cull_fanout (
    .clk                 (clk),
    .rst_n               (spine_reset_n),
    .port_rst_n          (rst_n),
    .first_reset_n       (first_reset_n),
    .cc_req_valid        (cc_req_valid),
    .cc_req_ready        (cc_req_ready),
    .cc_req_data         (cc_req_data),
    .cull_enable         (cull_enable),
    .compare_greater     (compare_greater),
    .epoch               (epoch),
    .verdict_room        (verdict_room),
    .cull_credit         (cull_credit),
    .cull_valid          (cull_valid),
    .cull_data           (cull_data),
    .request_tag         (request_tag),
    .request_cull_enable (request_cull_enable)
  );

  ocu_cull_merge u_cull_merge (
    .clk                 (clk),
    .rst_n               (spine_reset_n),
    .port_rst_n          (rst_n),
    .tag_valid           (cull_valid),
    .tag                 (request_tag),
    .tag_cull_enable     (request_cull_enable),
    .request_offer       (cc_req_ready),
    .verdict_room        (verdict_room),
    .sv_valid            (sv_valid),
    .sv_data             (sv_data),
    .cc_vrd_valid        (cc_vrd_valid),
    .cc_vrd_ready        (cc_vrd_ready),
    .cc_vrd_data         (cc_vrd_data)
  );

  ocu_predicate u_predicate (
    .clk                 (clk),
    .rst_n               (spine_reset_n),
    .port_rst_n          (rst_n),
    .draw_valid          (draw_valid),
    .draw_ready          (draw_ready),
    .draw_id             (draw_id),
    .draw_bv             (draw_bv),
    .draw_predicated     (draw_predicated),
    .draw_speculate_disable (draw_speculate_disable),
    .qbegin_valid        (qbegin_valid),
    .qbegin_slot         (qbegin_slot),
    .qend_valid          (qend_valid),
    .qend_ready          (qend_ready),
    .qend_slot           (qend_slot),
    .qend_bv             (qend_bv),
    .rt_valid            (rt_valid),
    .rt_slot             (rt_slot),
    .rc_valid            (rc_valid),
    .rc_count            (rc_count),
    .slot_held           (slot_held),
    .fe_valid            (fe_valid),
    .fe_ready            (fe_ready),
    .fe_data             (fe_data),
    .qr_valid            (qr_valid),
    .qr_ready            (qr_ready),
    .qr_data             (qr_data),
    .scan_en             (scan_en)
  );

  // depth-result port registers, outboard of each slice
  ocu_dr_port u_dr0_port (
    .clk                 (clk),
    .rst_n               (slice_reset_n[0]),
    .port_rst_n          (rst_n),
    .first_reset_n       (first_reset_n),
    .in_valid            (dr0_valid),
    .in_ready            (dr0_ready),
    .in_data             (dr0_data),
    .epoch               (epoch),
    .out_valid           (slice_dr_valid[0]),
    .out_ready           (slice_dr_ready[0]),
    .out_data            (slice_dr_data[0]),
    .ask_slot            (rt_slot),
    .slot_held           (slot_held[0])
  );

  ocu_dr_port u_dr1_port (
    .clk                 (clk),
    .rst_n               (slice_reset_n[1]),
    .port_rst_n          (rst_n),
    .first_reset_n       (first_reset_n),
    .in_valid            (dr1_valid),
    .in_ready            (dr1_ready),
    .in_data             (dr1_data),
    .epoch               (epoch),
    .out_valid           (slice_dr_valid[1]),
    .out_ready           (slice_dr_ready[1]),
    .out_data            (slice_dr_data[1]),
    .ask_slot            (rt_slot),
    .slot_held           (slot_held[1])
  );

  ocu_dr_port u_dr2_port (
    .clk                 (clk),
    .rst_n               (slice_reset_n[2]),
    .port_rst_n          (rst_n),
    .first_reset_n       (first_reset_n),
    .in_valid            (dr2_valid),
    .in_ready            (dr2_ready),
    .in_data             (dr2_data),
    .epoch               (epoch),
    .out_valid           (slice_dr_valid[2]),
    .out_ready           (slice_dr_ready[2]),
    .out_data            (slice_dr_data[2]),
    .ask_slot            (rt_slot),
    .slot_held           (slot_held[2])
  );

  ocu_dr_port u_dr3_port (
    .clk                 (clk),
    .rst_n               (slice_reset_n[3]),
    .port_rst_n          (rst_n),
    .first_reset_n       (first_reset_n),
    .in_valid            (dr3_valid),
    .in_ready            (dr3_ready),
    .in_data             (dr3_data),
    .epoch               (epoch),
    .out_valid           (slice_dr_valid[3]),
    .out_ready           (slice_dr_ready[3]),
    .out_data            (slice_dr_data[3]),
    .ask_slot            (rt_slot),
    .slot_held           (slot_held[3])
  );

  // slices
  ocu_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[0]),
    .slice_id            (2'd0),
    .cluster_id          (cluster_id_q),
    .cull_valid          (cull_valid),
    .cull_data           (cull_data),
    .cull_credit         (cull_credit[0]),
    .sv_valid            (sv_valid[0]),
    .sv_data             (sv_data[0]),
    .cfg_epoch           (epoch),
    .rt_valid            (rt_valid),
    .rt_slot             (rt_slot),
    .rc_valid            (rc_valid[0]),
    .rc_count            (rc_count[0]),
    .dr_valid            (slice_dr_valid[0]),
    .dr_ready            (slice_dr_ready[0]),
    .dr_data             (slice_dr_data[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  ocu_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[1]),
    .slice_id            (2'd1),
    .cluster_id          (cluster_id_q),
    .cull_valid          (cull_valid),
    .cull_data           (cull_data),
    .cull_credit         (cull_credit[1]),
    .sv_valid            (sv_valid[1]),
    .sv_data             (sv_data[1]),
    .cfg_epoch           (epoch),
    .rt_valid            (rt_valid),
    .rt_slot             (rt_slot),
    .rc_valid            (rc_valid[1]),
    .rc_count            (rc_count[1]),
    .dr_valid            (slice_dr_valid[1]),
    .dr_ready            (slice_dr_ready[1]),
    .dr_data             (slice_dr_data[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  ocu_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[2]),
    .slice_id            (2'd2),
    .cluster_id          (cluster_id_q),
    .cull_valid          (cull_valid),
    .cull_data           (cull_data),
    .cull_credit         (cull_credit[2]),
    .sv_valid            (sv_valid[2]),
    .sv_data             (sv_data[2]),
    .cfg_epoch           (epoch),
    .rt_valid            (rt_valid),
    .rt_slot             (rt_slot),
    .rc_valid            (rc_valid[2]),
    .rc_count            (rc_count[2]),
    .dr_valid            (slice_dr_valid[2]),
    .dr_ready            (slice_dr_ready[2]),
    .dr_data             (slice_dr_data[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  ocu_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[3]),
    .slice_id            (2'd3),
    .cluster_id          (cluster_id_q),
    .cull_valid          (cull_valid),
    .cull_data           (cull_data),
    .cull_credit         (cull_credit[3]),
    .sv_valid            (sv_valid[3]),
    .sv_data             (sv_data[3]),
    .cfg_epoch           (epoch),
    .rt_valid            (rt_valid),
    .rt_slot             (rt_slot),
    .rc_valid            (rc_valid[3]),
    .rc_count            (rc_count[3]),
    .dr_valid            (slice_dr_valid[3]),
    .dr_ready            (slice_dr_ready[3]),
    .dr_data             (slice_dr_data[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16])
  );

  // tied low until the spine chains are stitched
  assign scan_out[3:0] = '0;

endmodule
