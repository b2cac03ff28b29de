module ocu_predicate
  import ocu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  // the rst_n pin itself, for the fe_ and qr_ valid flops, which must fall in the
  // cycle after the pin is sampled low; rst_n comes two cycles later
  input  logic                       port_rst_n,
  input  logic                       scan_en,

  input  logic                       draw_valid,
  output logic                       draw_ready,
  input  logic [DRAW_ID_BITS-1:0]    draw_id,
  input  logic [BV_BITS-1:0]         draw_bv,
  input  logic                       draw_predicated,
  input  logic                       draw_speculate_disable,

  input  logic                       qbegin_valid,
  input  logic [SLOT_BITS-1:0]       qbegin_slot,

  input  logic                       qend_valid,
  output logic                       qend_ready,
  input  logic [SLOT_BITS-1:0]       qend_slot,
  input  logic [BV_BITS-1:0]         qend_bv,

  output logic                       rt_valid,
  output logic [SLOT_BITS-1:0]       rt_slot,
  input  logic [3:0]                 rc_valid,
  input  logic [3:0][COUNT_BITS-1:0] rc_count,
  input  logic [3:0]                 slot_held,

  output logic                       fe_valid,
  input  logic                       fe_ready,
  output logic [FE_BITS-1:0]         fe_data,

  output logic                       qr_valid,
  input  logic                       qr_ready,
  output logic [QR_BITS-1:0]         qr_data
);

  localparam int REPLAY_BITS = SEQ_BITS + BV_BITS + DRAW_ID_BITS;

  // retire side
  logic [RETIRE_DEPTH-1:0] search_match;
  logic [RETIRE_DEPTH-1:0] search_younger;
  logic replay_busy;
  logic retire_tagged;
  logic fe_tagged;
  logic replay_tagged;
  logic draw_tagged;
  logic retire_valid;
  logic [SEQ_BITS-1:0] retire_seq;
  logic [BV_BITS-1:0] retire_bv;
  logic retire_visible;
  logic retired_valid;
  logic [SEQ_BITS-1:0] retired_seq;
  logic [BV_BITS-1:0] retired_bv;
  logic retired_visible;

  // table and front-end link
  logic table_full;
  logic all_waiting;
  logic [3:0] free_entry;
  logic alloc_valid;
  logic accept_valid;
  logic [3:0] accept_entry;
  logic replay_valid;
  logic [REPLAY_BITS-1:0] replay_data;
  logic replay_grant;
  logic verdict_valid;
  logic [FE_BITS-1:0] verdict_data;

  // decision stages
  logic [SLOTS-1:0] open;
  logic [31:0] read_bits;

  logic d1_valid;
  logic d1_predicated;
  logic d1_speculate_disable;
  logic [DRAW_ID_BITS-1:0] d1_id;
  logic [BV_BITS-1:0] d1_bv;

  logic d2_valid;
  logic d2_predicated;
  logic d2_open;
  logic [DRAW_ID_BITS-1:0] d2_id;
  logic [BV_BITS-1:0] d2_bv;
  logic [2*RETIRE_DEPTH-1:0] d2_match;
  logic [31:0] d2_bits;
  logic d2_hit;
  logic [SEQ_BITS-1:0] d2_youngest;
  logic d2_visible;

  logic d3_valid;
  logic d3_open;
  logic d3_hit;
  logic d3_visible;
  logic [SEQ_BITS-1:0] d3_seq;
  logic [DRAW_ID_BITS-1:0] d3_id;
  logic [BV_BITS-1:0] d3_bv;
  logic take_now;
  logic take_last;
  logic [1:0] kind;

  // the last set bit of four, given the upper three (0 when none of them is set)
  function automatic logic [1:0] last_of_four(input logic [3:1] upper);
    return upper[3] ? 2'd3 : upper[2] ? 2'd2 : upper[1] ? 2'd1 : 2'd0;
  endfunction

  // open slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
    end else begin
      if (qbegin_valid) begin
        open[qbegin_slot] <= 1'b1;
      end
      if (qend_valid && qend_ready) begin
        open[qend_slot] <= 1'b0;
      end
    end
  end

  // d1: draw register, queue search, visibility group read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= draw_valid && draw_ready;
    end
  end

  always_ff @(posedge clk) begin
    d1_predicated <= draw_predicated;
    d1_speculate_disable <= draw_speculate_disable;
    d1_id <= draw_id;
    d1_bv <= draw_bv;
  end

  // d2: youngest match, visibility bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_predicated <= d1_predicated;
    // a draw under speculate_disable is decided as if a slot were open
    d2_open <= |open | d1_speculate_disable;
    d2_id <= d1_id;
    d2_bv <= d1_bv;
    d2_match <= {search_younger, search_match};
    d2_bits <= read_bits;
  end

  // matches below the tail pointer are younger than those above it, so they sit in the upper half
  always_comb begin
    logic [31:0] any4;
    logic [31:0][1:0] index4;
    logic [7:0] any16;
    logic [7:0][1:0] select16;
    logic [7:0][3:0] index16;
    logic [1:0] any64;
    logic [1:0][1:0] select64;
    logic [1:0][5:0] index64;
    for (int g = 0; g < 32; g++) begin
      any4[g] = |d2_match[4*g +: 4];
      index4[g] = last_of_four(d2_match[4*g+1 +: 3]);
    end
    for (int g = 0; g < 8; g++) begin
      any16[g] = |any4[4*g +: 4];
      select16[g] = last_of_four(any4[4*g+1 +: 3]);
      index16[g] = {select16[g], index4[{g[2:0], select16[g]}]};
    end
    for (int g = 0; g < 2; g++) begin
      any64[g] = |any16[4*g +: 4];
      select64[g] = last_of_four(any16[4*g+1 +: 3]);
      index64[g] = {select64[g], index16[{g[0], select64[g]}]};
    end
    d2_hit = |any64;
    d2_youngest = any64[1] ? index64[1] : index64[0];
  end

  // a retire in the last cycle wrote this volume's bit after the group was read
  assign d2_visible = retired_valid && retired_bv == d2_bv ? retired_visible : d2_bits[d2_bv[4:0]];

  // d3: decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  // a draw that is not predicated goes as a visible one without a match
  always_ff @(posedge clk) begin
    d3_open <= d2_open;
    d3_hit <= d2_predicated && d2_hit;
    d3_visible <= !d2_predicated || d2_visible;
    d3_seq <= d2_youngest;
    d3_id <= d2_id;
    d3_bv <= d2_bv;
  end

  // a retire of the draw's query in this cycle or the last takes effect directly.
  // draw_tagged lets the commit decision count the table entry this draw may write, so a draw
  // that is sure to be rendered is left out and a stream of them cannot hold the retire
  assign draw_tagged = d3_valid && d3_hit && !d3_open && !all_waiting && retire_seq == d3_seq;
  assign take_now = retire_valid && retire_seq == d3_seq;
  assign take_last = retired_valid && retired_seq == d3_seq;

  always_comb begin
    if (!d3_hit) begin
      kind = d3_visible ? FE_RENDER : FE_CULL;
    end else if (take_now) begin
      kind = retire_visible ? FE_RENDER : FE_CULL;
    end else if (take_last) begin
      kind = retired_visible ? FE_RENDER : FE_CULL;
    end else if (d3_open || table_full) begin
      kind = FE_RENDER;
    end else begin
      kind = FE_SPECULATIVE;
    end
  end

  assign alloc_valid = d3_valid && kind == FE_SPECULATIVE;
  assign verdict_valid = d3_valid;
  assign verdict_data = {kind, kind == FE_SPECULATIVE ? d3_seq : {SEQ_BITS{1'b0}}, d3_bv, d3_id};

  ocu_retire u_retire (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .qend_valid      (qend_valid),
    .qend_ready      (qend_ready),
    .qend_slot       (qend_slot),
    .qend_bv         (qend_bv),
    .search_bv       (d1_bv),
    .search_match    (search_match),
    .search_younger  (search_younger),
    .rt_valid        (rt_valid),
    .rt_slot         (rt_slot),
    .rc_valid        (rc_valid),
    .rc_count        (rc_count),
    .slot_held       (slot_held),
    .replay_busy     (replay_busy),
    .retire_tagged   (retire_tagged),
    .draw_tagged     (draw_tagged),
    .fe_tagged       (fe_tagged),
    .replay_tagged   (replay_tagged),
    .retire_valid    (retire_valid),
    .retire_seq      (retire_seq),
    .retire_bv       (retire_bv),
    .retire_visible  (retire_visible),
    .retired_valid   (retired_valid),
    .retired_seq     (retired_seq),
    .retired_bv      (retired_bv),
    .retired_visible (retired_visible),
    .qr_valid        (qr_valid),
    .qr_ready        (qr_ready),
    .qr_data         (qr_data)
  );

  ocu_bv_state u_bv_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (retire_valid),
    .write_bv      (retire_bv),
    .write_visible (retire_visible),
    .read_group    (d1_bv[BV_BITS-1:5]),
    .read_bits     (read_bits)
  );

  ocu_spec_table u_spec_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .full           (table_full),
    .all_waiting    (all_waiting),
    .free_entry     (free_entry),
    .alloc_valid    (alloc_valid),
    .alloc_seq      (d3_seq),
    .alloc_bv       (d3_bv),
    .alloc_id       (d3_id),
    .retire_valid   (retire_valid),
    .retire_seq     (retire_seq),
    .retire_visible (retire_visible),
    .draw_tagged    (draw_tagged),
    .retire_tagged  (retire_tagged),
    .fe_tagged      (fe_tagged),
    .replay_busy    (replay_busy),
    .accept_valid   (accept_valid),
    .accept_entry   (accept_entry),
    .replay_valid   (replay_valid),
    .replay_data    (replay_data),
    .replay_grant   (replay_grant)
  );

  ocu_fe_out u_fe_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .draw_accept   (draw_valid && draw_ready),
    .draw_ready    (draw_ready),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .verdict_entry (free_entry),
    .replay_valid  (replay_valid),
    .replay_data   (replay_data),
    .replay_grant  (replay_grant),
    .accept_valid  (accept_valid),
    .accept_entry  (accept_entry),
    .retire_seq    (retire_seq),
    .replay_tagged (replay_tagged),
    .fe_valid      (fe_valid),
    .fe_ready      (fe_ready),
    .fe_data       (fe_data)
  );

endmodule
