package ocu_pkg;

  // sizes
  localparam int CULL_LANES = 8;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int BV_COUNT = 1024;
  localparam int BV_BITS = 10;
  localparam int COUNT_BITS = 40;
  localparam int SUM_BITS = 42;
  localparam int SEQ_BITS = 6;
  localparam int RETIRE_DEPTH = 64;
  localparam int SPEC_ENTRIES = 16;
  localparam int CULL_FIFO_DEPTH = 8;
  localparam int BANK_WORDS = 256;
  localparam int EPOCH_BITS = 2;

  // coarse-cull request
  localparam int REQ_BITS = 48;
  localparam int REQ_TAG_LSB = 38;
  localparam int REQ_TX0_LSB = 30;
  localparam int REQ_TY0_LSB = 23;
  localparam int REQ_WIDTH_LSB = 19;
  localparam int REQ_HEIGHT_LSB = 16;
  localparam int REQ_Z_LSB = 0;

  // coarse-cull verdict
  localparam int VRD_BITS = 24;
  localparam int VRD_TAG_LSB = 14;
  localparam int VRD_CULL_BIT = 13;
  localparam int VRD_OCCLUDED_LSB = 9;
  localparam int VRD_TILES_LSB = 3;
  localparam int VRD_EXTRA_LSB = 0;

  // slice request and slice verdict
  localparam int CULL_BITS = 41;
  localparam int CULL_GREATER_BIT = 38;
  localparam int CULL_EPOCH_LSB = 39;
  localparam int SV_BITS = 6;
  localparam int SV_OCCLUDED_BIT = 5;
  localparam int SV_TILES_LSB = 1;
  localparam int SV_EXTRA_BIT = 0;

  // command link
  localparam int CMD_BITS = 64;
  localparam int CMD_OP_LSB = 60;
  localparam int CMD_BV_LSB = 48;
  localparam int CMD_SLOT_LSB = 40;
  localparam int CMD_ADDR_LSB = 32;
  localparam int CMD_VALUE_LSB = 0;
  localparam int CMD_PREDICATED_BIT = 16;
  localparam int CMD_DRAW_ID_LSB = 0;
  localparam int DRAW_ID_BITS = 14;

  localparam logic [3:0] OP_DRAW = 4'h1;
  localparam logic [3:0] OP_QUERY_BEGIN = 4'h2;
  localparam logic [3:0] OP_QUERY_END = 4'h3;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'h4;
  localparam logic [3:0] OP_SUMMARY_CLEAR = 4'h5;

  localparam logic [3:0] REG_CULL_CONTROL = 4'h0;

  // front-end link
  localparam int FE_BITS = 32;
  localparam int FE_KIND_LSB = 30;
  localparam int FE_SEQ_LSB = 24;
  localparam int FE_BV_LSB = 14;
  localparam int FE_DRAW_ID_LSB = 0;

  localparam logic [1:0] FE_RENDER = 2'd0;
  localparam logic [1:0] FE_CULL = 2'd1;
  localparam logic [1:0] FE_SPECULATIVE = 2'd2;
  localparam logic [1:0] FE_REPLAY = 2'd3;

  // depth-result beat
  localparam int DR_BITS = 118;
  localparam int DR_EPOCH_LSB = 116;
  localparam int DR_SAMPLE_VALID_BIT = 115;
  localparam int DR_END_BIT = 114;
  localparam int DR_SLOT_LSB = 108;
  localparam int DR_MASK_LSB = 44;
  localparam int DR_UPDATE_VALID_BIT = 43;
  localparam int DR_TILE_LSB = 32;
  localparam int DR_ZMAX_LSB = 16;
  localparam int DR_ZMIN_LSB = 0;

  // query result
  localparam int QR_BITS = 64;
  localparam int QR_SLOT_LSB = 58;
  localparam int QR_BV_LSB = 48;
  localparam int QR_SUM_LSB = 6;
  localparam int QR_SEQ_LSB = 0;

  // neutral tile summary, {zmax, zmin}
  localparam logic [31:0] NEUTRAL_SUMMARY = 32'hFFFF_0000;

endpackage
