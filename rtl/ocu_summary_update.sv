module ocu_summary_update
  import ocu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              upd_valid,
  input  logic [EPOCH_BITS-1:0]             upd_epoch,
  input  logic [10:0]                       upd_tile,
  input  logic [15:0]                       upd_zmax,
  input  logic [15:0]                       upd_zmin,
  output logic                              upd_ready,
  input  logic [EPOCH_BITS-1:0]             cfg_epoch,
  input  logic                              epoch_change,
  input  logic                              sweep_active,
  output logic                              buffer_high,
  input  logic [3:0][7:0]                   lookup_word,
  input  logic                              lookup_greater,
  output logic [CULL_LANES-1:0]             lane_hit,
  output logic [CULL_LANES-1:0][15:0]       lane_bound,
  output logic                              drain_valid,
  input  logic                              drain_ready,
  output logic [1:0]                        drain_bank,
  output logic [7:0]                        drain_word,
  output logic                              drain_half,
  output logic                              drain_pair,
  output logic [63:0]                       drain_data,
  input  logic                              drain_modify,
  input  logic                              drain_done
);

  localparam int ENTRIES = 8;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]         entry_valid;
  logic [10:0]                entry_tile [ENTRIES];
  logic [31:0]                entry_data [ENTRIES];
  logic [ENTRIES-1:0]         entry_valid_next;

  logic                       take;
  logic [ENTRIES-1:0]         same_tile;
  logic [ENTRIES-1:0]         free_first;
  logic [ENTRIES-1:0]         write;
  logic [ENTRIES-1:0]         release_entry;

  logic [15:0]                entry_bound [ENTRIES];
  logic [2:0]                 entry_lane [ENTRIES];
  logic [ENTRIES-1:0]         word_match [4];

  logic                       offer_valid;
  logic [ENTRIES-1:0]         chosen;
  logic [10:0]                drain_tile;
  logic [ENTRIES-1:0]         partner;
  logic [ENTRIES-1:0]         flight;
  logic [ENTRIES-1:0]         redo;
  logic [ENTRIES-1:0]         selected;
  logic                       accept;
  logic [INDEX_BITS-1:0]      next_index;
  logic [ENTRIES-1:0]         candidate;
  logic [2*ENTRIES-1:0]       candidate_ahead;
  logic [ENTRIES-1:0]         pick;
  logic [INDEX_BITS-1:0]      pick_index;
  logic [10:0]                pick_tile;
  logic                       pick_enable;

  // an update of the current epoch replaces its tile's entry or takes the
  // lowest free one, and upd_ready keeps one free
  assign take = upd_valid & (upd_epoch == cfg_epoch);

  always_comb begin
    free_first = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_first = ENTRIES'(1) << e;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign same_tile[e] = entry_valid[e] & (entry_tile[e] == upd_tile);
  end

  assign write = take ? ((|same_tile) ? same_tile : free_first) : '0;

  // a drained entry leaves unless it was written again while in flight
  assign release_entry = drain_done ? (flight & ~redo & ~write) : '0;

  // a new epoch drops every entry but the one written in the same cycle
  assign entry_valid_next = write | (entry_valid & ~release_entry & ~{ENTRIES{epoch_change}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      upd_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      upd_ready <= ~&entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write[e]) begin
        entry_tile[e] <= upd_tile;
        entry_data[e] <= {upd_zmax, upd_zmin};
      end
    end
  end

  // requests stall from seven entries on, so that drains start before upd_ready falls
  assign buffer_high = ~|(~entry_valid & ~free_first);

  // lookup of lane {ly[0], lx[1], lx[0]} at the word that its bank read
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_bound[e] = lookup_greater ? entry_data[e][15:0] : entry_data[e][31:16];
      entry_lane[e] = {entry_tile[e][6], entry_tile[e][1], entry_tile[e][0]};
      for (int b = 0; b < 4; b++) begin
        word_match[b][e] = {entry_tile[e][10:7], entry_tile[e][5:2]} == lookup_word[b];
      end
    end
  end

  for (genvar l = 0; l < CULL_LANES; l++) begin : g_lookup
    logic [ENTRIES-1:0] found;

    always_comb begin
      lane_bound[l] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        found[e] = entry_valid[e] & (entry_lane[e] == 3'(l)) & word_match[l / 2][e];
        if (found[e]) begin
          lane_bound[l] = lane_bound[l] | entry_bound[e];
        end
      end
    end

    assign lane_hit[l] = |found;
  end

  // next drain, round robin, chosen while the previous one is in flight
  assign candidate = entry_valid & ~flight;
  assign candidate_ahead = {candidate, candidate} & ({2*ENTRIES{1'b1}} << next_index);

  always_comb begin
    pick_index = '0;
    for (int e = 2 * ENTRIES - 1; e >= 0; e--) begin
      if (candidate_ahead[e]) begin
        pick_index = INDEX_BITS'(e);
      end
    end
  end

  assign pick = ENTRIES'(|candidate) << pick_index;

  always_comb begin
    pick_tile = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e]) begin
        pick_tile = pick_tile | entry_tile[e];
      end
    end
  end

  assign pick_enable = ~offer_valid & (|candidate) & ~sweep_active & ~epoch_change;

  // the other half of the word, when queued, is written with it
  for (genvar e = 0; e < ENTRIES; e++) begin : g_partner
    assign partner[e] = entry_valid[e] & ~flight[e] & (entry_tile[e] == {drain_tile[10:1], ~drain_tile[0]});
  end

  assign drain_valid = offer_valid & ~epoch_change;
  assign accept = drain_valid & drain_ready;
  assign drain_bank = {drain_tile[6], drain_tile[1]};
  assign drain_word = {drain_tile[10:7], drain_tile[5:2]};
  assign drain_half = drain_tile[0];
  assign drain_pair = |partner;

  // drained data follows later writes to its entries
  assign selected = drain_modify ? flight : (chosen | partner);

  always_comb begin
    drain_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (selected[e] && entry_tile[e][0]) begin
        drain_data[63:32] = drain_data[63:32] | entry_data[e];
      end
      if (selected[e] && !entry_tile[e][0]) begin
        drain_data[31:0] = drain_data[31:0] | entry_data[e];
      end
    end
  end

  // offer and flight
  always_ff @(posedge clk) begin
    if (!rst_n || epoch_change) begin
      offer_valid <= 1'b0;
      chosen <= '0;
      flight <= '0;
      redo <= '0;
    end else begin
      if (pick_enable) begin
        offer_valid <= 1'b1;
        chosen <= pick;
      end else if (accept) begin
        offer_valid <= 1'b0;
        chosen <= '0;
      end

      if (accept) begin
        flight <= chosen | partner;
        redo <= write & (chosen | partner);
      end else if (drain_done) begin
        flight <= '0;
        redo <= '0;
      end else begin
        redo <= redo | (write & flight);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (pick_enable) begin
      next_index <= pick_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_enable) begin
      drain_tile <= pick_tile;
    end
  end

endmodule
