module ocu_slice
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slice_id,
  input  logic [1:0]            cluster_id,
  input  logic                  cull_valid,
  input  logic [CULL_BITS-1:0]  cull_data,
  output logic                  cull_credit,
  output logic                  sv_valid,
  output logic [SV_BITS-1:0]    sv_data,
  input  logic [EPOCH_BITS-1:0] cfg_epoch,
  input  logic                  rt_valid,
  input  logic [SLOT_BITS-1:0]  rt_slot,
  output logic                  rc_valid,
  output logic [COUNT_BITS-1:0] rc_count,
  input  logic                  dr_valid,
  output logic                  dr_ready,
  input  logic [DR_BITS-1:0]    dr_data,
  input  logic                  scan_en,
  // chains are stitched after placement, so the rtl reads no scan input
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  logic                  slice_rst_n;

  logic [1:0]            slice_id_q;
  logic [1:0]            cluster_id_q;
  logic                  request_valid;
  logic [EPOCH_BITS-1:0] request_epoch;
  logic                  request_greater;
  logic [7:0]            request_tx0;
  logic [6:0]            request_ty0;
  logic [3:0]            request_width;
  logic [2:0]            request_height;
  logic [15:0]           request_z;
  logic [EPOCH_BITS-1:0] cfg_epoch_q;
  logic                  rt_valid_q;
  logic [SLOT_BITS-1:0]  rt_slot_q;

  logic [EPOCH_BITS-1:0] epoch;
  logic                  epoch_change;
  logic                  sweep_active;
  logic [7:0]            sweep_word;
  logic [3:0]            lookup_swept;

  logic                  stall;
  logic [3:0]            read_enable;
  logic [3:0][7:0]       read_word;
  logic                  pass_valid;
  logic                  pass_last;
  logic [CULL_LANES-1:0] pass_capture;
  logic [3:0][7:0]       pass_word;
  logic                  pass_bypass;
  logic                  pass_epoch_ok;
  logic [EPOCH_BITS-1:0] pass_epoch;
  logic                  pass_greater;
  logic [15:0]           pass_z;
  logic [CULL_LANES-1:0] pass_tiles;
  logic                  pass_extra;
  logic                  capture_ok;

  logic                  buffer_high;
  logic                  drain_valid;
  logic                  drain_ready;
  logic [1:0]            drain_bank;
  logic [7:0]            drain_word;
  logic                  drain_half;
  logic                  drain_pair;
  logic [63:0]           drain_data;
  logic                  drain_modify;
  logic                  drain_done;
  logic [CULL_LANES-1:0] lane_hit;
  logic [CULL_LANES-1:0][15:0] lane_bound;

  logic [3:0]            bank_enable;
  logic [3:0]            bank_write;
  logic [3:0][7:0]       bank_address;
  logic [63:0]           bank_write_data;
  logic [3:0][63:0]      bank_read_data;
  logic [CULL_LANES-1:0][31:0] lane_read_data;

  logic                  test_greater;
  logic [15:0]           test_z;
  logic [CULL_LANES-1:0] lane_occluded;

  logic                  beat_valid;
  logic                  beat_end;
  logic [SLOT_BITS-1:0]  beat_slot;
  logic [63:0]           beat_mask;
  logic                  sample_hold;
  logic [SLOT_BITS-1:0]  ask_slot;
  logic                  slot_held;
  logic                  upd_valid;
  logic [EPOCH_BITS-1:0] upd_epoch;
  logic [10:0]           upd_tile;
  logic [15:0]           upd_zmax;
  logic [15:0]           upd_zmin;
  logic                  upd_ready;

  // reset register
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // port registers (the request tag stays in the spine)
  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
    cluster_id_q <= cluster_id;
    request_epoch <= cull_data[CULL_EPOCH_LSB +: EPOCH_BITS];
    request_greater <= cull_data[CULL_GREATER_BIT];
    request_tx0 <= cull_data[REQ_TX0_LSB +: 8];
    request_ty0 <= cull_data[REQ_TY0_LSB +: 7];
    request_width <= cull_data[REQ_WIDTH_LSB +: 4];
    request_height <= cull_data[REQ_HEIGHT_LSB +: 3];
    request_z <= cull_data[REQ_Z_LSB +: 16];
    rt_slot_q <= rt_slot;
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      request_valid <= 1'b0;
      cfg_epoch_q <= '0;
      rt_valid_q <= 1'b0;
    end else begin
      request_valid <= cull_valid;
      cfg_epoch_q <= cfg_epoch;
      rt_valid_q <= rt_valid;
    end
  end

  // scan outputs are tied low until the chains are stitched
  assign scan_out = '0;

  // summary sweep and epoch
  ocu_slice_init u_slice_init (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .cfg_epoch    (cfg_epoch_q),
    .epoch        (epoch),
    .epoch_change (epoch_change),
    .sweep_active (sweep_active),
    .sweep_word   (sweep_word),
    .lookup_word  (pass_word),
    .lookup_swept (lookup_swept)
  );

  // request fifo, tile enumeration and bank reads
  ocu_cull_in u_cull_in (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .slice_id        (slice_id_q),
    .cluster_id      (cluster_id_q),
    .request_valid   (request_valid),
    .request_epoch   (request_epoch),
    .request_greater (request_greater),
    .request_tx0     (request_tx0),
    .request_ty0     (request_ty0),
    .request_width   (request_width),
    .request_height  (request_height),
    .request_z       (request_z),
    .cull_credit     (cull_credit),
    .stall           (stall),
    .sweep_active    (sweep_active),
    .epoch           (epoch),
    .read_enable     (read_enable),
    .read_word       (read_word),
    .pass_valid      (pass_valid),
    .pass_last       (pass_last),
    .pass_capture    (pass_capture),
    .pass_word       (pass_word),
    .pass_bypass     (pass_bypass),
    .pass_epoch_ok   (pass_epoch_ok),
    .pass_epoch      (pass_epoch),
    .pass_greater    (pass_greater),
    .pass_z          (pass_z),
    .pass_tiles      (pass_tiles),
    .pass_extra      (pass_extra)
  );

  // bank ports, update slot and read data
  ocu_bank_xbar u_bank_xbar (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .read_enable     (read_enable),
    .read_word       (read_word),
    .sweep_active    (sweep_active),
    .sweep_word      (sweep_word),
    .epoch_change    (epoch_change),
    .buffer_high     (buffer_high),
    .stall           (stall),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_bank      (drain_bank),
    .drain_word      (drain_word),
    .drain_half      (drain_half),
    .drain_pair      (drain_pair),
    .drain_data      (drain_data),
    .drain_modify    (drain_modify),
    .drain_done      (drain_done),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .lane_read_data  (lane_read_data)
  );

  // summary banks {ly[0], lx[1]}
  ocu_bank_ram u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  ocu_bank_ram u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  ocu_bank_ram u_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2])
  );

  ocu_bank_ram u_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3])
  );

  // update buffer
  ocu_summary_update u_summary_update (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .upd_valid      (upd_valid),
    .upd_epoch      (upd_epoch),
    .upd_tile       (upd_tile),
    .upd_zmax       (upd_zmax),
    .upd_zmin       (upd_zmin),
    .upd_ready      (upd_ready),
    .cfg_epoch      (cfg_epoch_q),
    .epoch_change   (epoch_change),
    .sweep_active   (sweep_active),
    .buffer_high    (buffer_high),
    .lookup_word    (pass_word),
    .lookup_greater (pass_greater),
    .lane_hit       (lane_hit),
    .lane_bound     (lane_bound),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_bank     (drain_bank),
    .drain_word     (drain_word),
    .drain_half     (drain_half),
    .drain_pair     (drain_pair),
    .drain_data     (drain_data),
    .drain_modify   (drain_modify),
    .drain_done     (drain_done)
  );

  // cull lanes, visible for a pass whose epoch changed after its issue
  assign capture_ok = pass_epoch_ok & (pass_epoch == epoch) & ~epoch_change;

  for (genvar l = 0; l < CULL_LANES; l++) begin : g_lane
    ocu_cull_lane u_cull_lane (
      .clk             (clk),
      .capture         (pass_valid & pass_capture[l]),
      .capture_greater (pass_greater),
      .capture_ok      (capture_ok),
      .capture_bypass  (pass_bypass),
      .capture_swept   (lookup_swept[l / 2]),
      .read_half       (lane_read_data[l]),
      .hit             (lane_hit[l]),
      .hit_bound       (lane_bound[l]),
      .test_greater    (test_greater),
      .test_z          (test_z),
      .occluded        (lane_occluded[l])
    );
  end

  // slice verdict
  ocu_slice_verdict u_slice_verdict (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .pass_valid    (pass_valid),
    .pass_last     (pass_last),
    .pass_greater  (pass_greater),
    .pass_z        (pass_z),
    .pass_tiles    (pass_tiles),
    .pass_extra    (pass_extra),
    .test_greater  (test_greater),
    .test_z        (test_z),
    .lane_occluded (lane_occluded),
    .sv_valid      (sv_valid),
    .sv_data       (sv_data)
  );

  // depth results and sample counts
  ocu_dr_in u_dr_in (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .dr_valid    (dr_valid),
    .dr_ready    (dr_ready),
    .dr_data     (dr_data),
    .beat_valid  (beat_valid),
    .beat_end    (beat_end),
    .beat_slot   (beat_slot),
    .beat_mask   (beat_mask),
    .sample_hold (sample_hold),
    .ask_slot    (ask_slot),
    .slot_held   (slot_held),
    .upd_valid   (upd_valid),
    .upd_epoch   (upd_epoch),
    .upd_tile    (upd_tile),
    .upd_zmax    (upd_zmax),
    .upd_zmin    (upd_zmin),
    .upd_ready   (upd_ready)
  );

  ocu_sample_count u_sample_count (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_end    (beat_end),
    .beat_slot   (beat_slot),
    .beat_mask   (beat_mask),
    .sample_hold (sample_hold),
    .ask_slot    (ask_slot),
    .slot_held   (slot_held),
    .rt_valid    (rt_valid_q),
    .rt_slot     (rt_slot_q),
    .rc_valid    (rc_valid),
    .rc_count    (rc_count)
  );

endmodule
