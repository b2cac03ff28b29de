module ocu_tb;

  localparam logic [31:0] NEUTRAL = 32'hFFFF_0000;
  localparam logic [39:0] COUNT_MAX = 40'hFF_FFFF_FFFF;
  localparam int RETIRE_SLACK = 12;
  localparam int SWEEP_WINDOW = 272;
  localparam int CONFIG_WINDOW = 4;
  localparam int UPDATE_WINDOW = 300;
  localparam int POP_SLACK = 8;
  localparam int NEW_EPOCH_DELAY = 16;

  // run control
  string test_name;
  int unsigned seed;
  real period_ns;
  int max_cycles;
  int run_cycles;
  int errors;
  int cycle;

  // ports
  logic clk;
  logic clock_run;
  logic rst_n;
  logic [1:0] cluster_id;
  logic cc_req_valid;
  wire cc_req_ready;
  logic [47:0] cc_req_data;
  wire cc_vrd_valid;
  logic cc_vrd_ready;
  wire [23:0] cc_vrd_data;
  logic cmd_valid;
  wire cmd_ready;
  logic [63:0] cmd_data;
  wire fe_valid;
  logic fe_ready;
  wire [31:0] fe_data;
  logic [3:0] dr_valid;
  wire [3:0] dr_ready;
  logic [117:0] dr_data [4];
  wire qr_valid;
  logic qr_ready;
  wire [63:0] qr_data;
  logic scan_en;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  ocu_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .cluster_id(cluster_id),
    .cc_req_valid(cc_req_valid),
    .cc_req_ready(cc_req_ready),
    .cc_req_data(cc_req_data),
    .cc_vrd_valid(cc_vrd_valid),
    .cc_vrd_ready(cc_vrd_ready),
    .cc_vrd_data(cc_vrd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_data(fe_data),
    .dr0_valid(dr_valid[0]),
    .dr0_ready(dr_ready[0]),
    .dr0_data(dr_data[0]),
    .dr1_valid(dr_valid[1]),
    .dr1_ready(dr_ready[1]),
    .dr1_data(dr_data[1]),
    .dr2_valid(dr_valid[2]),
    .dr2_ready(dr_ready[2]),
    .dr2_data(dr_data[2]),
    .dr3_valid(dr_valid[3]),
    .dr3_ready(dr_ready[3]),
    .dr3_data(dr_data[3]),
    .qr_valid(qr_valid),
    .qr_ready(qr_ready),
    .qr_data(qr_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random numbers
  logic [63:0] rng;

  function automatic void seed_rng(int unsigned value);
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hD1B5_4A32_D192_ED03);
  endfunction

  function automatic logic [63:0] rnd64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int urand(int n);
    if (n <= 1)
      return 0;
    return int'(rnd64() % 64'(n));
  endfunction

  function automatic bit chance(int permille);
    return urand(1000) < permille;
  endfunction

  function automatic logic [63:0] random_mask();
    case (urand(6))
      0: return rnd64() & rnd64() & rnd64();
      1: return rnd64() & rnd64();
      2: return rnd64();
      3: return rnd64() | rnd64();
      4: return 64'hFFFF_FFFF_FFFF_FFFF;
      default: return 64'(1) << urand(64);
    endcase
  endfunction

  // failure reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // field builders
  function automatic logic [47:0] make_request(int tag, int tx0, int ty0, int width_m1, int height_m1, int z);
    logic [47:0] d;
    d[47:38] = 10'(tag);
    d[37:30] = 8'(tx0);
    d[29:23] = 7'(ty0);
    d[22:19] = 4'(width_m1);
    d[18:16] = 3'(height_m1);
    d[15:0] = 16'(z);
    return d;
  endfunction

  bit idle_junk;

  function automatic logic [63:0] command_base();
    return idle_junk ? rnd64() : 64'd0;
  endfunction

  function automatic logic [63:0] cmd_draw(int id, int bv, bit predicated);
    logic [63:0] d = command_base();
    d[63:60] = 4'h1;
    d[57:48] = 10'(bv);
    d[16] = predicated;
    d[13:0] = 14'(id);
    return d;
  endfunction

  function automatic logic [63:0] cmd_begin(int slot);
    logic [63:0] d = command_base();
    d[63:60] = 4'h2;
    d[45:40] = 6'(slot);
    return d;
  endfunction

  function automatic logic [63:0] cmd_end(int slot, int bv);
    logic [63:0] d = command_base();
    d[63:60] = 4'h3;
    d[57:48] = 10'(bv);
    d[45:40] = 6'(slot);
    return d;
  endfunction

  function automatic logic [63:0] cmd_config(int address, logic [31:0] value);
    logic [63:0] d = command_base();
    d[63:60] = 4'h4;
    d[35:32] = 4'(address);
    d[31:0] = value;
    return d;
  endfunction

  function automatic logic [63:0] cmd_clear();
    logic [63:0] d = command_base();
    d[63:60] = 4'h5;
    return d;
  endfunction

  function automatic logic [117:0] beat_base();
    logic [117:0] d;
    d = idle_junk ? {rnd64()[53:0], rnd64()} : 118'd0;
    d[115] = 1'b0;
    d[43] = 1'b0;
    if (!idle_junk)
      d[114] = 1'b0;
    return d;
  endfunction

  function automatic logic [117:0] with_samples(logic [117:0] d, int slot, logic [63:0] mask, bit last);
    d[115] = 1'b1;
    d[114] = last;
    d[113:108] = 6'(slot);
    d[107:44] = mask;
    return d;
  endfunction

  // beats of a replayed draw, which renders outside every query, so sample_valid is low
  function automatic logic [117:0] replay_beat(int slot);
    logic [117:0] d = beat_base();
    d[114] = rnd64()[0];
    d[113:108] = 6'(slot);
    d[107:44] = random_mask();
    return d;
  endfunction

  function automatic logic [117:0] with_update(logic [117:0] d, int epoch_value, int tile, int zmin, int zmax);
    d[117:116] = 2'(epoch_value);
    d[43] = 1'b1;
    d[42:32] = 11'(tile);
    d[31:16] = 16'(zmax);
    d[15:0] = 16'(zmin);
    return d;
  endfunction

  function automatic int local_tile(int tx, int ty);
    return ((ty / 4) % 32) * 64 + (tx / 4) % 64;
  endfunction

  // input drivers
  logic [47:0] cc_queue [$];
  logic [63:0] cmd_queue [$];
  logic [117:0] dr_queue [4][$];
  bit cc_busy;
  bit cmd_busy;
  bit [3:0] dr_busy;
  logic [47:0] cc_current;
  logic [63:0] cmd_current;
  logic [117:0] dr_current [4];
  int cc_offer;
  int cmd_offer;
  int dr_offer;

  // output ready generation
  int vrd_ready_pm;
  int fe_ready_pm;
  int qr_ready_pm;
  int hold_pm;
  int hold_max;
  int vrd_hold;
  int fe_hold;
  int qr_hold;
  int vrd_force;
  int fe_force;
  int qr_force;

  // reset control
  int reset_left;
  bit reset_edge;
  bit reset_first_edge;
  bit reset_prev_edge;
  int reset_end_cycle;
  bit [5:0] ready_seen;
  bit reset_junk;

  function automatic bit output_ready(int force_value, int permille, inout int hold);
    if (force_value >= 0)
      return force_value[0];
    if (hold > 0) begin
      hold--;
      return 1'b0;
    end
    if (hold_pm > 0 && chance(hold_pm)) begin
      hold = 10 + urand(hold_max);
      return 1'b0;
    end
    return chance(permille);
  endfunction

  function automatic void drive_inputs();
    reset_prev_edge = reset_edge;
    reset_edge = reset_left > 0;
    if (reset_left > 0)
      reset_left--;
    reset_first_edge = reset_edge && !reset_prev_edge;
    rst_n = !reset_edge;

    if (!cc_busy && cc_queue.size() > 0 && chance(cc_offer)) begin
      cc_current = cc_queue.pop_front();
      cc_busy = 1'b1;
    end
    if (!cmd_busy && cmd_queue.size() > 0 && chance(cmd_offer)) begin
      cmd_current = cmd_queue.pop_front();
      cmd_busy = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      if (!dr_busy[k] && dr_queue[k].size() > 0 && chance(dr_offer)) begin
        dr_current[k] = dr_queue[k].pop_front();
        dr_busy[k] = 1'b1;
      end
    end

    cc_req_valid = cc_busy;
    cmd_valid = cmd_busy;
    dr_valid = dr_busy;
    cc_req_data = cc_busy ? cc_current : (idle_junk ? rnd64()[47:0] : cc_req_data);
    cmd_data = cmd_busy ? cmd_current : (idle_junk ? rnd64() : cmd_data);
    for (int k = 0; k < 4; k++)
      dr_data[k] = dr_busy[k] ? dr_current[k] : (idle_junk ? {rnd64()[53:0], rnd64()} : dr_data[k]);

    // offered junk during reset must never be taken
    if (reset_edge && reset_junk) begin
      if (!cc_busy)
        cc_req_valid = rnd64()[0];
      if (!cmd_busy)
        cmd_valid = rnd64()[0];
      for (int k = 0; k < 4; k++)
        if (!dr_busy[k])
          dr_valid[k] = rnd64()[0];
    end

    cc_vrd_ready = output_ready(vrd_force, vrd_ready_pm, vrd_hold);
    fe_ready = output_ready(fe_force, fe_ready_pm, fe_hold);
    qr_ready = output_ready(qr_force, qr_ready_pm, qr_hold);
    scan_en = 1'b0;
    scan_in = idle_junk ? rnd64()[19:0] : 20'd0;
  endfunction

  // configuration, epoch and summary state of the model
  int cid;
  bit debug_verdicts;
  int trace_from;
  int watch_slice;
  int watch_tile;
  int trace_to;
  logic [1:0] config_base;
  int config_cycle [$];
  logic [1:0] config_value [$];
  logic [1:0] epoch;
  int last_clear;
  bit clear_seen;
  int sweep_start [$];

  // newest applied summary of every tile, and the events of each tile that a request may still see
  logic [31:0] summary [4][2048];
  logic [31:0] history_base [4][2048];

  typedef enum logic [1:0] {EVENT_UPDATE, EVENT_CLEAR, EVENT_OLD_EPOCH} event_kind_t;

  typedef struct packed {
    int cycle;
    int clear_cycle;
    logic [31:0] value;
    event_kind_t kind;
  } event_t;
  event_t history [4][2048][$];

  typedef struct packed {
    int n;
    int phase;
    logic [47:0] d;
    logic [3:0] config_mask;
  } request_t;
  request_t cull_pending [$];

  // query state of the model
  typedef struct packed {
    int slot;
    int bv;
    int seq;
    int accepted;
    int retired;
    int taken;
    int order;
    logic [41:0] sum;
    logic [41:0] returned;
    logic done;
  } end_t;
  end_t ends [$];
  int end_head;

  // DRAW, QUERY_BEGIN and QUERY_END in acceptance order, checked once the retires around them are known
  typedef struct packed {
    int accepted;
    int order;
    int ends_before;
  } path_entry_t;
  path_entry_t path_log [$];
  int path_count;
  int path_retired;
  int last_qr_transfer;
  int last_replay_query;

  typedef struct packed {
    int accepted;
    int bv;
    int id;
    int query;
    int first_valid;
    int kind;
    int seq;
    logic predicated;
    logic open_any;
    logic disabled;
  } draw_t;
  draw_t draws [$];
  int draw_next;

  typedef struct packed {
    int id;
    int query;
    int bv;
    int seq;
    int taken;
    int replay_cycle;
    int draw;
    logic replayed;
  } spec_t;
  spec_t speculative [$];

  typedef struct packed {
    int due;
    int index;
    logic is_replay;
  } deferred_t;
  deferred_t deferred [$];

  // speculative culls that the front end holds, each until its replay or a zero result with its seq
  typedef struct packed {
    int id;
    int query;
    int seq;
    logic replay_due;
  } held_t;
  held_t held [$];
  int fe_current_replay;
  int qr_current_query;
  int qr_taken_query;

  bit [63:0] open_slots;
  bit speculate_disable;
  logic [39:0] count [4][64];
  bit end_flag [4][64];

  int draw_kind [16384];
  bit draw_replayed [16384];

  // statistics
  int n_requests;
  int n_verdicts;
  int n_commands;
  int n_fe;
  int n_replays;
  int n_qr;
  int n_beats;
  int n_updates;
  int n_culls;
  int n_speculative;
  int n_kinds [4];
  int measure_phase;
  int phase_cycles [4];
  int phase_requests [4];
  int phase_beats [4];
  int phase_link_beats [4][4];
  int phase_latency [4];
  int phase_fastest [4];
  int phase_results [4];
  int phase_stalls [4][4];

  function automatic void clear_phases();
    for (int p = 0; p < 4; p++) begin
      phase_cycles[p] = 0;
      phase_requests[p] = 0;
      phase_beats[p] = 0;
      phase_latency[p] = 0;
      phase_fastest[p] = 1000000;
      phase_results[p] = 0;
      for (int k = 0; k < 4; k++) begin
        phase_stalls[p][k] = 0;
        phase_link_beats[p][k] = 0;
      end
    end
    measure_phase = 0;
  endfunction

  function automatic void model_reset();
    config_base = 2'b01;
    config_cycle.delete();
    config_value.delete();
    epoch = 2'd0;
    clear_seen = 1'b0;
    last_clear = -1000;
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 2048; t++) begin
        summary[k][t] = NEUTRAL;
        history_base[k][t] = NEUTRAL;
        history[k][t].delete();
      end
    cull_pending.delete();
    ends.delete();
    end_head = 0;
    draws.delete();
    draw_next = 0;
    path_log.delete();
    path_count = 0;
    path_retired = 0;
    last_qr_transfer = -100;
    last_replay_query = -1;
    speculative.delete();
    deferred.delete();
    held.delete();
    qr_current_query = -1;
    qr_taken_query = -1;
    open_slots = 64'd0;
    speculate_disable = 1'b0;
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 64; s++) begin
        count[k][s] = 40'd0;
        end_flag[k][s] = 1'b0;
      end
  endfunction

  // configuration candidates of a request accepted in cycle n
  function automatic logic [3:0] config_mask_at(int n);
    logic [1:0] value = config_base;
    logic [3:0] mask = 4'd0;
    for (int i = 0; i < config_cycle.size(); i++)
      if (config_cycle[i] <= n - CONFIG_WINDOW)
        value = config_value[i];
    mask[value] = 1'b1;
    for (int i = 0; i < config_cycle.size(); i++)
      if (config_cycle[i] > n - CONFIG_WINDOW && config_cycle[i] < n)
        mask[config_value[i]] = 1'b1;
    return mask;
  endfunction

  function automatic bit in_sweep(int n, int v);
    foreach (sweep_start[i])
      if (sweep_start[i] <= v && n <= sweep_start[i] + SWEEP_WINDOW)
        return 1'b1;
    return 1'b0;
  endfunction

  // possible outcomes of one tile for a request accepted in cycle n
  function automatic bit [1:0] occlusion(logic [31:0] bounds, logic [15:0] z);
    return {z < bounds[15:0], z > bounds[31:16]};
  endfunction

  // drops the events of a tile that the request of cycle n and every later one must see
  function automatic void prune_history(int slice, int tile, int n);
    int oldest = cull_pending.size() > 0 && cull_pending[0].n < n ? cull_pending[0].n : n;
    while (history[slice][tile].size() > 0) begin
      event_t e = history[slice][tile][0];
      if (e.kind == EVENT_UPDATE && e.cycle <= oldest - UPDATE_WINDOW)
        history_base[slice][tile] = e.value;
      else if (e.kind == EVENT_CLEAR && e.cycle <= oldest - CONFIG_WINDOW)
        history_base[slice][tile] = NEUTRAL;
      else if (!(e.kind == EVENT_OLD_EPOCH && oldest >= e.clear_cycle + CONFIG_WINDOW))
        break;
      void'(history[slice][tile].pop_front());
    end
  endfunction

  // A request accepted in cycle n sees every update of n - UPDATE_WINDOW or earlier and every clear of
  // n - CONFIG_WINDOW or earlier. Of the later ones it may see any, and the newest that it sees wins.
  function automatic void tile_outcome(int slice, int tile, logic [15:0] z, int n, bit lenient,
                                       output bit [1:0] may, output bit [1:0] must);
    bit [1:0] o;
    bit definite = 1'b0;
    prune_history(slice, tile, n);
    may = 2'b00;
    must = 2'b11;
    for (int i = history[slice][tile].size() - 1; i >= 0 && !definite; i--) begin
      event_t e = history[slice][tile][i];
      case (e.kind)
        EVENT_UPDATE: begin
          o = occlusion(e.value, z);
          definite = e.cycle <= n - UPDATE_WINDOW;
        end
        EVENT_CLEAR: begin
          o = occlusion(NEUTRAL, z);
          definite = e.cycle <= n - CONFIG_WINDOW;
        end
        default: begin
          if (n >= e.clear_cycle + CONFIG_WINDOW)
            continue;
          o = occlusion(e.value, z);
        end
      endcase
      may |= o;
      must &= o;
    end
    if (!definite) begin
      o = occlusion(history_base[slice][tile], z);
      may |= o;
      must &= o;
    end
    if (lenient)
      must = 2'b00;
  endfunction

  function automatic void check_verdict(request_t r, logic [23:0] d);
    int tx0 = int'(r.d[37:30]);
    int ty0 = int'(r.d[29:23]);
    int width = int'(r.d[22:19]) + 1;
    int height = int'(r.d[18:16]) + 1;
    logic [15:0] z = r.d[15:0];
    int tiles [4][8];
    int tile_count [4];
    int total = 0;
    int extra = 0;
    bit lenient = in_sweep(r.n, cycle);
    bit low_less [4];
    bit high_less [4];
    bit low_greater [4];
    bit high_greater [4];
    bit matched = 1'b0;
    bit bad;
    for (int k = 0; k < 4; k++)
      tile_count[k] = 0;
    for (int ty = ty0; ty < ty0 + height && ty < 128; ty++) begin
      if (ty % 4 != cid)
        continue;
      for (int tx = tx0; tx < tx0 + width && tx < 256; tx++) begin
        int k = tx % 4;
        tiles[k][tile_count[k]] = local_tile(tx, ty);
        tile_count[k]++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      bit second = 1'b0;
      total += tile_count[k];
      for (int i = 0; i < tile_count[k]; i++)
        for (int j = i + 1; j < tile_count[k]; j++) begin
          int a = tiles[k][i];
          int b = tiles[k][j];
          int bank_a = ((a >> 6) & 1) * 2 + ((a >> 1) & 1);
          int bank_b = ((b >> 6) & 1) * 2 + ((b >> 1) & 1);
          int word_a = ((a >> 7) & 15) * 16 + ((a >> 2) & 15);
          int word_b = ((b >> 7) & 15) * 16 + ((b >> 2) & 15);
          if (bank_a == bank_b && word_a != word_b)
            second = 1'b1;
        end
      extra += int'(second);
      low_less[k] = 1'b1;
      high_less[k] = 1'b1;
      low_greater[k] = 1'b1;
      high_greater[k] = 1'b1;
      for (int i = 0; i < tile_count[k]; i++) begin
        bit [1:0] may;
        bit [1:0] must;
        tile_outcome(k, tiles[k][i], z, r.n, lenient, may, must);
        low_less[k] &= must[0];
        high_less[k] &= may[0];
        low_greater[k] &= must[1];
        high_greater[k] &= may[1];
      end
    end
    for (int c = 0; c < 4; c++) begin
      bit enable = c[0];
      bit greater = c[1];
      bit good = 1'b1;
      if (!r.config_mask[c])
        continue;
      for (int k = 0; k < 4; k++) begin
        bit low = greater ? low_greater[k] : low_less[k];
        bit high = greater ? high_greater[k] : high_less[k];
        if (d[9 + k] < low || d[9 + k] > high)
          good = 1'b0;
      end
      if (d[13] != (enable && d[12:9] == 4'hF))
        good = 1'b0;
      if (good)
        matched = 1'b1;
    end
    bad = d[23:14] != r.d[47:38] || int'(d[8:3]) != total || int'(d[2:0]) != extra || !matched;
    if (bad)
      fail($sformatf("verdict %h for request %h accepted in cycle %0d: expected tag %h tiles %0d extra %0d, occluded within less %b..%b greater %b..%b, configurations %b%s",
                     d, r.d, r.n, r.d[47:38], total, extra,
                     {low_less[3], low_less[2], low_less[1], low_less[0]},
                     {high_less[3], high_less[2], high_less[1], high_less[0]},
                     {low_greater[3], low_greater[2], low_greater[1], low_greater[0]},
                     {high_greater[3], high_greater[2], high_greater[1], high_greater[0]},
                     r.config_mask, lenient ? " (sweep)" : ""));
    if (d[13])
      n_culls++;
    if (debug_verdicts && bad)
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < tile_count[k]; i++) begin
          $display("  slice %0d tile %0d summary %h base %h z %h", k, tiles[k][i], summary[k][tiles[k][i]],
                   history_base[k][tiles[k][i]], z);
          foreach (history[k][tiles[k][i]][j])
            $display("    event cycle %0d value %h kind %s", history[k][tiles[k][i]][j].cycle,
                     history[k][tiles[k][i]][j].value, history[k][tiles[k][i]][j].kind.name());
        end
  endfunction

  function automatic void prune_logs();
    while (config_cycle.size() > 0 && config_cycle[0] < cycle - 10) begin
      config_base = config_value[0];
      void'(config_cycle.pop_front());
      void'(config_value.pop_front());
    end
    while (sweep_start.size() > 8)
      void'(sweep_start.pop_front());
  endfunction

  // accepted inputs
  function automatic void accept_request(logic [47:0] d);
    request_t r;
    r.n = cycle;
    r.phase = measure_phase;
    r.d = d;
    r.config_mask = config_mask_at(cycle);
    cull_pending.push_back(r);
    n_requests++;
    if (measure_phase > 0)
      phase_requests[measure_phase]++;
  endfunction

  function automatic void summary_clear();
    event_t e = '0;
    e.cycle = cycle;
    e.value = NEUTRAL;
    e.kind = EVENT_CLEAR;
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 2048; t++) begin
        summary[k][t] = NEUTRAL;
        history[k][t].push_back(e);
      end
    epoch = epoch + 2'd1;
    if (debug_verdicts)
      note($sformatf("summary clear, epoch %0d", epoch));
    last_clear = cycle;
    clear_seen = 1'b1;
    sweep_start.push_back(cycle);
  endfunction

  function automatic int youngest_end(int bv);
    for (int i = ends.size() - 1; i >= 0; i--)
      if (ends[i].bv == bv)
        return i;
    return -1;
  endfunction

  // A QUERY_END behind 64 queued queries waits in the command path, and so does every DRAW, QUERY_BEGIN
  // and QUERY_END behind it. The path holds three of them at most.
  function automatic void check_path(path_entry_t p);
    while (path_retired < p.ends_before && ends[path_retired].done && ends[path_retired].retired <= p.accepted + POP_SLACK)
      path_retired++;
    if (p.ends_before - path_retired > 64) begin
      end_t blocked = ends[path_retired + 64];
      if (p.order - blocked.order > 2)
        fail($sformatf("command accepted in cycle %0d while the QUERY_END of cycle %0d and %0d later commands wait for a full retire queue",
                       p.accepted, blocked.accepted, p.order - blocked.order - 1));
    end
  endfunction

  function automatic void run_path_checks(bit all);
    while (path_log.size() > 0 && (all || path_log[0].accepted + POP_SLACK < cycle))
      check_path(path_log.pop_front());
  endfunction

  function automatic void accept_command(logic [63:0] d);
    int op = int'(d[63:60]);
    n_commands++;
    if (op >= 1 && op <= 3) begin
      path_log.push_back('{accepted: cycle, order: path_count, ends_before: ends.size()});
      path_count++;
    end
    case (op)
      1: begin
        draw_t w;
        w.accepted = cycle;
        w.bv = int'(d[57:48]);
        w.id = int'(d[13:0]);
        w.predicated = d[16];
        w.query = youngest_end(w.bv);
        w.open_any = open_slots != 64'd0;
        w.disabled = speculate_disable;
        w.first_valid = -1;
        w.kind = -1;
        w.seq = 0;
        draws.push_back(w);
      end
      2: open_slots[d[45:40]] = 1'b1;
      3: begin
        end_t e;
        open_slots[d[45:40]] = 1'b0;
        e.slot = int'(d[45:40]);
        e.bv = int'(d[57:48]);
        e.seq = ends.size() % 64;
        e.accepted = cycle;
        e.retired = -1;
        e.taken = -1;
        e.order = path_count - 1;
        e.sum = 42'd0;
        e.returned = 42'd0;
        e.done = 1'b0;
        ends.push_back(e);
      end
      4: begin
        if (debug_verdicts)
          note($sformatf("config write address %0d value %h", d[35:32], d[31:0]));
        if (d[35:32] == 4'h0) begin
          config_cycle.push_back(cycle);
          config_value.push_back(d[1:0]);
          speculate_disable = d[2];
          // fe_ holds fe_room verdicts at most, one of them on the port, so any more undecided draws are
          // still in the command path
          if (fe_room > 0 && draws.size() - draw_next >= fe_room)
            n_writes_behind_draws++;
        end
      end
      5: begin
        summary_clear();
        clear_outstanding = 1'b0;
      end
      default: ;
    endcase
  endfunction

  // a sample beat after the end beat is only legal stimulus while the readout cannot have happened
  function automatic bit readout_blocked(int slot);
    int first = -1;
    for (int i = end_head; i < ends.size(); i++)
      if (ends[i].slot == slot) begin
        first = i;
        break;
      end
    if (first < 0)
      return 1'b1;
    for (int i = end_head; i < first; i++)
      for (int k = 0; k < 4; k++)
        if (!end_flag[k][ends[i].slot])
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void accept_beat(int k, logic [117:0] d);
    n_beats++;
    n_link_beats[k]++;
    if (measure_phase > 0) begin
      phase_beats[measure_phase]++;
      phase_link_beats[measure_phase][k]++;
    end
    if (d[43]) begin
      event_t e = '0;
      int tile = int'(d[42:32]);
      if (k == watch_slice && (tile == watch_tile || watch_tile == 4096))
        note($sformatf("watch: update slice %0d tile %0d to %h epoch %0d (model epoch %0d, last clear %0d)",
                       k, tile, d[31:0], d[117:116], epoch, last_clear));
      e.cycle = cycle;
      e.value = d[31:0];
      prune_history(k, tile, cycle);
      if (d[117:116] == epoch) begin
        e.kind = EVENT_UPDATE;
        history[k][tile].push_back(e);
        summary[k][tile] = d[31:0];
        n_updates++;
      end else if (clear_seen && d[117:116] == epoch - 2'd1 && cycle <= last_clear + NEW_EPOCH_DELAY) begin
        // an update of the epoch just cleared may still land in the old summaries that early requests use
        e.kind = EVENT_OLD_EPOCH;
        e.clear_cycle = last_clear;
        history[k][tile].push_back(e);
      end
    end
    if (d[115]) begin
      int slot = int'(d[113:108]);
      logic [40:0] total;
      if (end_flag[k][slot] && !readout_blocked(slot))
        fail($sformatf("bench stimulus: beat for slot %0d on link %0d after its end beat while the readout may run", slot, k));
      if (end_flag[k][slot] && d[114])
        fail($sformatf("bench stimulus: second end beat for slot %0d on link %0d", slot, k));
      total = {1'b0, count[k][slot]} + 41'($countones(d[107:44]));
      count[k][slot] = total > {1'b0, COUNT_MAX} ? COUNT_MAX : total[39:0];
      if (d[114])
        end_flag[k][slot] = 1'b1;
    end
  endfunction

  // outputs
  bit vrd_waiting;
  bit fe_waiting;
  bit qr_waiting;
  logic [23:0] vrd_last;
  logic [31:0] fe_last;
  logic [63:0] qr_last;
  int fe_current_draw;
  int fe_current_kind;

  function automatic void first_verdict(logic [23:0] d);
    request_t r;
    n_verdicts++;
    if (cull_pending.size() == 0) begin
      fail($sformatf("coarse-cull verdict %h with no request outstanding", d));
      return;
    end
    r = cull_pending.pop_front();
    vector_output(0, 64'(d));
    if (r.phase > 0 && cycle - r.n > phase_latency[r.phase])
      phase_latency[r.phase] = cycle - r.n;
    if (r.phase > 0 && cycle - r.n < phase_fastest[r.phase])
      phase_fastest[r.phase] = cycle - r.n;
    check_verdict(r, d);
  endfunction

  function automatic void first_result(logic [63:0] d);
    end_t e;
    logic [41:0] sum = 42'd0;
    n_qr++;
    qr_current_query = -1;
    if (end_head >= ends.size()) begin
      fail($sformatf("query result %h with no ended query", d));
      return;
    end
    e = ends[end_head];
    vector_output(2, d);
    if (measure_phase > 0)
      phase_results[measure_phase]++;
    for (int k = 0; k < 4; k++) begin
      if (!end_flag[k][e.slot])
        fail($sformatf("query %0d (slot %0d) retired before its end beat on link %0d", e.seq, e.slot, k));
      sum += 42'(count[k][e.slot]);
      count[k][e.slot] = 40'd0;
      end_flag[k][e.slot] = 1'b0;
    end
    if (int'(d[63:58]) != e.slot || int'(d[57:48]) != e.bv || int'(d[5:0]) != e.seq || d[47:6] != sum)
      fail($sformatf("query result slot %0d bv %0d sum %0d seq %0d, expected slot %0d bv %0d sum %0d seq %0d",
                     d[63:58], d[57:48], d[47:6], d[5:0], e.slot, e.bv, sum, e.seq));
    e.retired = cycle;
    e.sum = sum;
    e.returned = d[47:6];
    e.done = 1'b1;
    ends[end_head] = e;
    qr_current_query = end_head;
    end_head++;
  endfunction

  // the front end reuses a slot only once its result has been taken
  function automatic void taken_result(logic [63:0] d);
    if (cycle - last_qr_transfer < 2)
      fail($sformatf("query results taken in cycles %0d and %0d, at most one leaves every two cycles", last_qr_transfer, cycle));
    last_qr_transfer = cycle;
    generator_retired(int'(d[63:58]));
    qr_taken_query = qr_current_query;
    if (qr_current_query >= 0)
      release_held(qr_current_query, d[47:6] == 42'd0);
  endfunction

  // The front end takes a result with seq S as the release of every speculative cull with seq S that it
  // holds, or as the notice of their replays, so each of them must belong to this query.
  function automatic void release_held(int query, bit zero);
    end_t q = ends[query];
    q.taken = cycle;
    ends[query] = q;
    for (int i = held.size() - 1; i >= 0; i--) begin
      held_t h = held[i];
      if (h.seq != q.seq)
        continue;
      if (h.query < query)
        fail($sformatf("query result seq %0d (slot %0d) taken on qr_ while draw %0d, culled speculatively on an earlier query with seq %0d, still waits for its replay on fe_: a front end takes the result as that draw's release",
                       q.seq, q.slot, h.id, h.seq));
      else if (h.query > query)
        fail($sformatf("query result seq %0d (slot %0d) taken on qr_ after the speculative cull of draw %0d on a later query with seq %0d: a front end takes the result as that draw's release",
                       q.seq, q.slot, h.id, h.seq));
      else if (zero)
        held.delete(i);
      else
        held[i].replay_due = 1'b1;
    end
  endfunction

  function automatic void first_fe(logic [31:0] d);
    int kind = int'(d[31:30]);
    int seq = int'(d[29:24]);
    int bv = int'(d[23:14]);
    int id = int'(d[13:0]);
    n_fe++;
    n_kinds[kind]++;
    vector_output(1, 64'(d));
    fe_current_kind = kind;
    fe_current_draw = -1;
    fe_current_replay = -1;
    if (kind == 3) begin
      int found = -1;
      n_replays++;
      for (int i = 0; i < speculative.size(); i++)
        if (speculative[i].id == id && !speculative[i].replayed) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("replay %h of draw %0d, which has no speculative cull waiting for one", d, id));
        return;
      end
      if (speculative[found].bv != bv || speculative[found].seq != seq)
        fail($sformatf("replay %h of draw %0d: expected bv %0d seq %0d", d, id, speculative[found].bv, speculative[found].seq));
      if (speculative[found].query < last_replay_query)
        fail($sformatf("replay %h of draw %0d for query %0d after a replay for the later query %0d",
                       d, id, speculative[found].query, last_replay_query));
      last_replay_query = speculative[found].query;
      fe_current_replay = found;
      speculative[found].replayed = 1'b1;
      speculative[found].replay_cycle = cycle;
      draw_replayed[id] = 1'b1;
      deferred.push_back('{due: cycle + RETIRE_SLACK + 1, index: found, is_replay: 1'b1});
      return;
    end
    if (draw_next >= draws.size()) begin
      fail($sformatf("draw verdict %h with no draw outstanding", d));
      return;
    end
    begin
      draw_t w = draws[draw_next];
      fe_current_draw = draw_next;
      draw_next++;
      w.first_valid = cycle;
      w.kind = kind;
      w.seq = seq;
      draws[fe_current_draw] = w;
      draw_kind[w.id] = kind;
      if (bv != w.bv || id != w.id)
        fail($sformatf("draw verdict %h: expected bv %0d draw %0d", d, w.bv, w.id));
      if (kind == 2) begin
        if (w.query < 0 || seq != ends[w.query].seq)
          fail($sformatf("speculative cull %h of draw %0d: expected seq %0d", d, w.id, w.query < 0 ? -1 : ends[w.query].seq));
      end else if (seq != 0)
        fail($sformatf("draw verdict %h of kind %0d carries seq %0d", d, kind, seq));
      if (!w.predicated) begin
        if (kind != 0)
          fail($sformatf("unpredicated draw %0d got kind %0d", w.id, kind));
      end else
        deferred.push_back('{due: cycle + RETIRE_SLACK + 1, index: fe_current_draw, is_replay: 1'b0});
    end
  endfunction

  function automatic void taken_fe();
    if (fe_current_kind == 3 && fe_current_replay >= 0)
      for (int i = 0; i < held.size(); i++)
        if (held[i].id == speculative[fe_current_replay].id && held[i].query == speculative[fe_current_replay].query) begin
          held.delete(i);
          break;
        end
    if (fe_current_kind == 2 && fe_current_draw >= 0 && draws[fe_current_draw].query >= 0)
      hold_speculative(draws[fe_current_draw]);
    if (fe_current_kind == 3 && generator_on && !closing)
      for (int k = 0; k < 4; k++)
        if (chance(500)) begin
          int s = pick_slot(k, 1);
          dr_queue[k].push_back(replay_beat(s < 0 ? urand(64) : s));
        end
    if (fe_current_kind == 2 && fe_current_draw >= 0) begin
      spec_t s;
      draw_t w = draws[fe_current_draw];
      s.id = w.id;
      s.query = w.query;
      s.bv = w.bv;
      s.seq = w.seq;
      s.taken = cycle;
      s.replay_cycle = -1;
      s.draw = fe_current_draw;
      s.replayed = 1'b0;
      speculative.push_back(s);
      n_speculative++;
    end
  endfunction

  // a speculative cull must reach the front end before the result that would release it
  function automatic void hold_speculative(draw_t w);
    end_t q = ends[w.query];
    held_t h;
    if (q.taken >= 0)
      fail($sformatf("speculative cull of draw %0d (seq %0d) taken on fe_ after its query's result (slot %0d, sum %0d) was taken on qr_ in cycle %0d: a front end holds the draw until a replay or a zero result with that seq",
                     w.id, q.seq, q.slot, q.returned, q.taken));
    else if (qr_taken_query >= 0 && last_qr_transfer == cycle && ends[qr_taken_query].seq == q.seq)
      fail($sformatf("speculative cull of draw %0d (seq %0d) taken on fe_ in the cycle of the result of an earlier query with that seq: a front end takes the result as the draw's release",
                     w.id, q.seq));
    // a cull that comes after its own zero result is never released, so it is not held
    if (q.taken >= 0 && q.returned == 42'd0)
      return;
    h.id = w.id;
    h.query = w.query;
    h.seq = q.seq;
    h.replay_due = q.taken >= 0;
    held.push_back(h);
  endfunction

  // allowed outcomes of a predicated draw, judged once the retire times around it are known
  function automatic void check_draw(int index);
    draw_t w = draws[index];
    int a = w.accepted;
    int v = w.first_valid;
    bit [2:0] allowed = 3'b000;
    if (w.query >= 0) begin
      end_t q = ends[w.query];
      bit retired_possible = q.done && q.retired - RETIRE_SLACK <= v;
      bit pending_possible = !q.done || q.retired > a;
      if (retired_possible)
        allowed[q.sum != 0 ? 0 : 1] = 1'b1;
      if (pending_possible) begin
        int low = 0;
        int high = 0;
        foreach (speculative[i]) begin
          end_t t = ends[speculative[i].query];
          if (speculative[i].taken >= v)
            continue;
          if (!t.done || t.retired - RETIRE_SLACK > v)
            low++;
          if (!(t.done && t.retired <= a && (t.sum == 0 || (speculative[i].replayed && speculative[i].replay_cycle <= a))))
            high++;
        end
        if (w.open_any || w.disabled || high >= 16)
          allowed[0] = 1'b1;
        if (!w.open_any && !w.disabled && low < 16)
          allowed[2] = 1'b1;
      end
    end else
      allowed[0] = 1'b1;
    if (w.kind < 0 || w.kind > 2 || !allowed[w.kind])
      fail($sformatf("draw %0d on bv %0d accepted in cycle %0d got kind %0d, allowed %b (query %0d, open %0d, speculate_disable %0d)",
                     w.id, w.bv, a, w.kind, allowed, w.query < 0 ? -1 : ends[w.query].seq, w.open_any, w.disabled));
  endfunction

  function automatic void check_replay(int index);
    spec_t s = speculative[index];
    end_t q = ends[s.query];
    if (!q.done || q.retired - RETIRE_SLACK > s.replay_cycle || q.sum == 0)
      fail($sformatf("replay of draw %0d in cycle %0d: its query seq %0d %s", s.id, s.replay_cycle, q.seq,
                     !q.done ? "has not retired" : (q.sum == 0 ? "retired with sum zero" : "retired later")));
  endfunction

  function automatic void run_deferred(bit all);
    while (deferred.size() > 0 && (all || deferred[0].due <= cycle)) begin
      deferred_t e = deferred.pop_front();
      if (e.is_replay)
        check_replay(e.index);
      else
        check_draw(e.index);
    end
  endfunction

  // reset checks of the ports
  function automatic void check_reset_ports();
    if (reset_prev_edge) begin
      if (cc_req_ready || cmd_ready || dr_ready != 4'd0 || cc_vrd_valid || fe_valid || qr_valid)
        fail($sformatf("output valid or ready high in reset: cc_req_ready %b cmd_ready %b dr_ready %b cc_vrd_valid %b fe_valid %b qr_valid %b",
                       cc_req_ready, cmd_ready, dr_ready, cc_vrd_valid, fe_valid, qr_valid));
    end
    if (reset_edge)
      reset_end_cycle = -1;
    if (reset_end_cycle >= 0 && cycle <= reset_end_cycle + 3) begin
      ready_seen |= {cc_req_ready, cmd_ready, dr_ready};
      if (cycle == reset_end_cycle + 3) begin
        if (ready_seen != 6'h3F)
          fail($sformatf("ready did not rise within 4 cycles of the reset: cc_req, cmd, dr3..dr0 = %b", ready_seen));
        reset_end_cycle = -1;
      end
    end
  endfunction

  function automatic void process_outputs();
    if (vrd_waiting && (!cc_vrd_valid || cc_vrd_data != vrd_last))
      fail($sformatf("cc_vrd_ valid or data changed before the transfer (%h to %b %h)", vrd_last, cc_vrd_valid, cc_vrd_data));
    if (cc_vrd_valid && !vrd_waiting)
      first_verdict(cc_vrd_data);
    vrd_waiting = cc_vrd_valid && !cc_vrd_ready;
    vrd_last = cc_vrd_data;

    if (qr_waiting && (!qr_valid || qr_data != qr_last))
      fail($sformatf("qr_ valid or data changed before the transfer (%h to %b %h)", qr_last, qr_valid, qr_data));
    if (qr_valid && !qr_waiting)
      first_result(qr_data);
    if (qr_valid && qr_ready)
      taken_result(qr_data);
    qr_waiting = qr_valid && !qr_ready;
    qr_last = qr_data;

    if (fe_waiting && (!fe_valid || fe_data != fe_last))
      fail($sformatf("fe_ valid or data changed before the transfer (%h to %b %h)", fe_last, fe_valid, fe_data));
    if (fe_valid && !fe_waiting)
      first_fe(fe_data);
    if (fe_valid && fe_ready)
      taken_fe();
    fe_waiting = fe_valid && !fe_ready;
    fe_last = fe_data;
  endfunction

  function automatic void process_inputs();
    bit take = !reset_edge;
    if (cmd_valid && cmd_ready) begin
      if (cmd_busy && take)
        accept_command(cmd_current);
      cmd_busy = 1'b0;
    end
    if (cc_req_valid && cc_req_ready) begin
      if (cc_busy && take)
        accept_request(cc_current);
      cc_busy = 1'b0;
    end
    for (int k = 0; k < 4; k++)
      if (measure_phase > 0 && dr_busy[k] && !dr_ready[k])
        phase_stalls[measure_phase][k]++;
    for (int k = 0; k < 4; k++)
      if (dr_valid[k] && dr_ready[k]) begin
        if (dr_busy[k] && take)
          accept_beat(k, dr_current[k]);
        dr_busy[k] = 1'b0;
      end
  endfunction

  function automatic void reset_outputs_state();
    vrd_waiting = 1'b0;
    fe_waiting = 1'b0;
    qr_waiting = 1'b0;
  endfunction

  // traffic generator
  bit generator_on;
  bit closing;
  int pm_request;
  int pm_region;
  int pm_small;
  int pm_aligned;
  int pm_beat;
  int pm_sample;
  int pm_update;
  int pm_update_region;
  int pm_bad_epoch;
  int pm_boundary;
  int pm_command;
  int w_draw;
  int w_begin;
  int w_end;
  int w_config;
  int w_clear;
  int w_junk;
  int pm_predicated;
  int pm_greater;
  int pm_enable;
  int pm_disable;
  int max_open;
  int end_delay;
  int next_id;
  int last_clear_offered;
  int bad_epoch_last;
  bit clear_outstanding;
  int slot_state [64];
  int link_state [4][64];
  int end_due [4][64];
  int hot_bv [6];
  int region_x;
  int region_y;

  function automatic void generator_reset();
    cc_queue.delete();
    cmd_queue.delete();
    for (int k = 0; k < 4; k++)
      dr_queue[k].delete();
    cc_busy = 1'b0;
    cmd_busy = 1'b0;
    dr_busy = 4'd0;
    for (int s = 0; s < 64; s++) begin
      slot_state[s] = 0;
      for (int k = 0; k < 4; k++) begin
        link_state[k][s] = 0;
        end_due[k][s] = -1;
      end
    end
    last_clear_offered = -10000;
    bad_epoch_last = -10000;
    clear_outstanding = 1'b0;
  endfunction

  function automatic void generator_retired(int slot);
    for (int i = end_head; i < ends.size(); i++)
      if (ends[i].slot == slot)
        return;
    if (slot_state[slot] == 2)
      slot_state[slot] = 0;
    for (int k = 0; k < 4; k++)
      if (link_state[k][slot] == 2)
        link_state[k][slot] = 0;
  endfunction

  function automatic int update_epoch();
    if (clear_seen && cycle < last_clear + NEW_EPOCH_DELAY)
      return int'(epoch - 2'd1);
    return int'(epoch);
  endfunction

  function automatic int scene_depth(int slice, int tile);
    return 16'h1000 + ((tile * 37 + slice * 1013) * 97) % 16'hC000;
  endfunction

  function automatic logic [117:0] add_update(logic [117:0] d, int k);
    int tile = chance(pm_update_region) ? ((region_y + urand(8)) * 64 + region_x + urand(16)) : urand(2048);
    int base = scene_depth(k, tile);
    int zmin = base - urand(16'h800);
    int zmax = base + urand(16'h800);
    int e = update_epoch();
    if (chance(50)) begin
      zmin = 0;
      zmax = 16'hFFFF;
    end else if (chance(30)) begin
      zmin = urand(65536);
      zmax = urand(65536);
    end
    if (pm_bad_epoch > 0 && !clear_outstanding && cycle > last_clear + 40 && chance(pm_bad_epoch)) begin
      e = int'(epoch + 2'(1 + urand(3)));
      bad_epoch_last = cycle;
    end
    return with_update(d, e, tile, zmin, zmax);
  endfunction

  function automatic int pick_slot(int k, int state);
    int start = urand(64);
    for (int i = 0; i < 64; i++) begin
      int s = (start + i) % 64;
      if (link_state[k][s] == state && (state != 0 || slot_state[s] == 0))
        return s;
    end
    return -1;
  endfunction

  function automatic logic [117:0] generate_beat(int k, bit need_end, int end_slot);
    logic [117:0] d = beat_base();
    if (need_end) begin
      d = with_samples(d, end_slot, chance(300) ? 64'd0 : random_mask(), 1'b1);
      link_state[k][end_slot] = 2;
      end_due[k][end_slot] = -1;
    end else if (!closing && chance(pm_sample)) begin
      int s = pick_slot(k, 1);
      if (s < 0 || chance(30))
        s = pick_slot(k, 0);
      if (s >= 0)
        d = with_samples(d, s, random_mask(), 1'b0);
    end
    if (!closing && chance(pm_update))
      d = add_update(d, k);
    return d;
  endfunction

  function automatic int hot_volume();
    if (chance(100))
      return urand(1024);
    return hot_bv[urand(6)];
  endfunction

  function automatic logic [47:0] generate_request();
    int tx0;
    int ty0;
    int width_m1;
    int height_m1;
    int z = urand(65536);
    if (chance(pm_region)) begin
      tx0 = 4 * region_x + urand(64);
      ty0 = 4 * region_y + urand(32);
    end else begin
      tx0 = urand(256);
      ty0 = urand(128);
    end
    if (chance(pm_aligned)) begin
      tx0 = tx0 & ~15;
      ty0 = ty0 & ~7;
    end
    if (chance(pm_small)) begin
      width_m1 = urand(4);
      height_m1 = urand(4);
    end else begin
      width_m1 = urand(16);
      height_m1 = urand(8);
    end
    if (chance(pm_boundary)) begin
      int ty = -1;
      for (int y = ty0; y <= ty0 + height_m1 && y < 128; y++)
        if (y % 4 == cid) begin
          ty = y;
          break;
        end
      if (ty >= 0) begin
        int tx = tx0 + urand(width_m1 + 1);
        logic [31:0] s;
        if (tx > 255)
          tx = 255;
        s = summary[tx % 4][local_tile(tx, ty)];
        case (urand(7))
          0: z = int'(s[31:16]);
          1: z = int'(s[31:16]) + 1;
          2: z = int'(s[15:0]);
          3: z = int'(s[15:0]) - 1;
          4: z = int'(s[31:16]) + 1 + urand(16'h2000);
          5: z = int'(s[15:0]) - 1 - urand(16'h2000);
          default: z = urand(65536);
        endcase
        if (z < 0)
          z = 0;
        if (z > 65535)
          z = 65535;
      end
    end else if (chance(200))
      z = chance(500) ? 0 : 65535;
    return make_request(urand(1024), tx0, ty0, width_m1, height_m1, z);
  endfunction

  function automatic int open_count();
    int n = 0;
    for (int s = 0; s < 64; s++)
      if (slot_state[s] == 1)
        n++;
    return n;
  endfunction

  function automatic void end_query(int s, int bv);
    cmd_queue.push_back(cmd_end(s, bv));
    slot_state[s] = 2;
    for (int k = 0; k < 4; k++)
      end_due[k][s] = cycle + urand(end_delay + 1);
  endfunction

  function automatic void generate_command();
    int total = w_draw + w_begin + w_end + w_config + w_clear + w_junk;
    int pick = urand(total);
    if (closing) begin
      for (int s = 0; s < 64; s++)
        if (slot_state[s] == 1) begin
          end_query(s, hot_volume());
          return;
        end
      return;
    end
    if (pick < w_draw) begin
      cmd_queue.push_back(cmd_draw(next_id, hot_volume(), chance(pm_predicated)));
      next_id = (next_id + 1) % 16384;
      return;
    end
    pick -= w_draw;
    if (pick < w_begin) begin
      if (open_count() < max_open) begin
        int start = urand(64);
        for (int i = 0; i < 64; i++) begin
          int s = (start + i) % 64;
          if (slot_state[s] == 0) begin
            cmd_queue.push_back(cmd_begin(s));
            slot_state[s] = 1;
            for (int k = 0; k < 4; k++)
              link_state[k][s] = 1;
            return;
          end
        end
      end
      return;
    end
    pick -= w_begin;
    if (pick < w_end) begin
      int start = urand(64);
      for (int i = 0; i < 64; i++) begin
        int s = (start + i) % 64;
        if (slot_state[s] == 1) begin
          end_query(s, hot_volume());
          return;
        end
      end
      return;
    end
    pick -= w_end;
    if (pick < w_config) begin
      logic [31:0] value = idle_junk ? rnd64()[31:0] : 32'd0;
      value[0] = chance(pm_enable);
      value[1] = chance(pm_greater);
      // bit 2 is left clear unless the run asks for it, so that the other runs keep every draw's decision
      value[2] = 1'b0;
      if (pm_disable > 0)
        value[2] = chance(pm_disable);
      cmd_queue.push_back(cmd_config(chance(850) ? 0 : 1 + urand(15), value));
      return;
    end
    pick -= w_config;
    if (pick < w_clear) begin
      if (cycle > last_clear_offered + SWEEP_WINDOW + 200 && cycle > bad_epoch_last + 64) begin
        cmd_queue.push_back(cmd_clear());
        last_clear_offered = cycle;
        clear_outstanding = 1'b1;
      end
      return;
    end
    begin
      logic [63:0] d = rnd64();
      int op = urand(11);
      d[63:60] = op == 0 ? 4'h0 : 4'(op + 5);
      cmd_queue.push_back(d);
    end
  endfunction

  function automatic void generator_cycle();
    if (!closing && cc_queue.size() < 2 && chance(pm_request))
      cc_queue.push_back(generate_request());
    if (cmd_queue.size() < 2 && (closing || chance(pm_command)))
      generate_command();
    for (int k = 0; k < 4; k++) begin
      int due_slot = -1;
      for (int s = 0; s < 64; s++)
        if (end_due[k][s] >= 0 && end_due[k][s] <= cycle && link_state[k][s] == 1) begin
          due_slot = s;
          break;
        end
      if (dr_queue[k].size() < 2 && (due_slot >= 0 || (!closing && chance(pm_beat))))
        dr_queue[k].push_back(generate_beat(k, due_slot >= 0, due_slot));
    end
  endfunction

  function automatic void traffic_defaults();
    generator_on = 1'b1;
    closing = 1'b0;
    pm_request = 600;
    pm_region = 700;
    pm_small = 500;
    pm_aligned = 200;
    pm_beat = 600;
    pm_sample = 600;
    pm_update = 300;
    pm_update_region = 900;
    pm_bad_epoch = 20;
    pm_boundary = 700;
    pm_command = 400;
    w_draw = 50;
    w_begin = 12;
    w_end = 10;
    w_config = 8;
    w_clear = 1;
    w_junk = 3;
    pm_predicated = 800;
    pm_greater = 300;
    pm_enable = 900;
    pm_disable = 0;
    max_open = 3;
    end_delay = 120;
    cc_offer = 1000;
    cmd_offer = 1000;
    dr_offer = 1000;
    vrd_ready_pm = 900;
    fe_ready_pm = 900;
    qr_ready_pm = 900;
    hold_pm = 0;
    hold_max = 100;
    vrd_force = -1;
    fe_force = -1;
    qr_force = -1;
    idle_junk = 1'b1;
  endfunction

  // one clock cycle: inputs change and outputs are sampled at the falling edge, so that every
  // transfer is decided half a period before the rising edge that completes it
  bit started;
  // A start from random values may put clk at 1, and the bench's first write of 0 is then a falling
  // edge at time 0, before any rising edge has sampled the reset. The cycle work waits for a rising
  // edge, so that no output is judged before the reset has acted.
  bit rising_seen;
  always @(posedge clk)
    rising_seen = 1'b1;
  event cycle_done;

  always @(negedge clk)
    if (started && rising_seen) begin
      cycle_work();
      -> cycle_done;
    end

  task automatic step();
    @(cycle_done);
  endtask

  function automatic void cycle_work();
    drive_inputs();
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: rst_n %b cc %b/%b vrd %b/%b cmd %b/%b fe %b/%b qr %b/%b dr valid %b ready %b dr2 %h",
               cycle, rst_n, cc_req_valid, cc_req_ready, cc_vrd_valid, cc_vrd_ready, cmd_valid, cmd_ready,
               fe_valid, fe_ready, qr_valid, qr_ready, dr_valid, dr_ready, dr_data[2]);
    if (reset_prev_edge && !reset_edge) begin
      reset_end_cycle = cycle;
      ready_seen = 6'd0;
      sweep_start.push_back(cycle);
    end
    check_reset_ports();
    if (reset_first_edge) begin
      reset_outputs_state();
      process_inputs();
      model_reset();
      generator_reset();
    end else if (reset_edge) begin
      reset_outputs_state();
      process_inputs();
    end else begin
      process_outputs();
      process_inputs();
    end
    run_deferred(1'b0);
    run_path_checks(1'b0);
    if (generator_on && !reset_edge)
      generator_cycle();
    prune_logs();
    if (measure_phase > 0)
      phase_cycles[measure_phase]++;
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      $finish;
    end
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) step();
  endtask

  function automatic bit quiet();
    if (cc_busy || cmd_busy || dr_busy != 4'd0 || cc_queue.size() > 0 || cmd_queue.size() > 0)
      return 1'b0;
    for (int k = 0; k < 4; k++)
      if (dr_queue[k].size() > 0)
        return 1'b0;
    if (cull_pending.size() > 0 || draw_next < draws.size() || deferred.size() > 0)
      return 1'b0;
    if (fe_waiting || qr_waiting || vrd_waiting || cc_vrd_valid || fe_valid || qr_valid)
      return 1'b0;
    return 1'b1;
  endfunction

  // waits until every accepted input has its outputs; ended queries may still wait for end beats
  task automatic wait_quiet(int limit);
    int start = cycle;
    int calm = 0;
    while (calm < 8) begin
      step();
      calm = quiet() ? calm + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: no quiet state after %0d cycles (requests %0d, draws %0d, ends %0d, deferred %0d, queues cc %0d cmd %0d)",
                       limit, cull_pending.size(), draws.size() - draw_next, ends.size() - end_head, deferred.size(),
                       cc_queue.size(), cmd_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_retired(int limit);
    int start = cycle;
    while (!(quiet() && end_head == ends.size())) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: %0d ended queries did not retire within %0d cycles", ends.size() - end_head, limit));
        return;
      end
    end
  endtask

  task automatic drain();
    int start = cycle;
    closing = 1'b1;
    vrd_force = 1;
    fe_force = 1;
    qr_force = 1;
    cc_offer = 1000;
    cmd_offer = 1000;
    dr_offer = 1000;
    while (!(quiet() && end_head == ends.size() && open_count() == 0)) begin
      step();
      if (cycle - start > 6000) begin
        fail($sformatf("watchdog: drain incomplete (requests %0d, draws %0d, ends %0d, deferred %0d)",
                       cull_pending.size(), draws.size() - draw_next, ends.size() - end_head, deferred.size()));
        break;
      end
    end
    generator_on = 1'b0;
    wait_cycles(40);
    run_deferred(1'b1);
    run_path_checks(1'b1);
    foreach (speculative[i]) begin
      end_t q = ends[speculative[i].query];
      if (q.done && q.sum != 0 && !speculative[i].replayed)
        fail($sformatf("draw %0d culled speculatively on query seq %0d (sum %0d) was never replayed",
                       speculative[i].id, q.seq, q.sum));
    end
  endtask

  task automatic apply_reset(int length);
    reset_left = length;
    wait_cycles(length);
  endtask

  // directed stimulus helpers
  int n_link_beats [4];

  function automatic void push_request(int tx0, int ty0, int width_m1, int height_m1, int z);
    cc_queue.push_back(make_request(urand(1024), tx0, ty0, width_m1, height_m1, z));
  endfunction

  function automatic void push_update(int k, int tile, int zmin, int zmax);
    dr_queue[k].push_back(with_update(beat_base(), int'(epoch), tile, zmin, zmax));
  endfunction

  function automatic void push_samples(int k, int slot, logic [63:0] mask, bit last);
    dr_queue[k].push_back(with_samples(beat_base(), slot, mask, last));
  endfunction

  function automatic int push_draw(int bv, bit predicated);
    int id = next_id;
    next_id = (next_id + 1) % 16384;
    draw_kind[id] = -1;
    draw_replayed[id] = 1'b0;
    cmd_queue.push_back(cmd_draw(id, bv, predicated));
    return id;
  endfunction

  // a mask with exactly n ones
  function automatic logic [63:0] ones(int n);
    if (n >= 64)
      return 64'hFFFF_FFFF_FFFF_FFFF;
    return (64'd1 << n) - 64'd1;
  endfunction

  // sends n samples for a slot on one link, the last beat being the end beat when last is set
  function automatic void push_count(int k, int slot, int n, bit last);
    while (n > 64) begin
      push_samples(k, slot, ones(64), 1'b0);
      n -= 64;
    end
    push_samples(k, slot, ones(n), last);
  endfunction

  function automatic void push_end_beats(int slot, int n);
    for (int k = 0; k < 4; k++)
      push_count(k, slot, k == 0 ? n : 0, 1'b1);
  endfunction

  function automatic void expect_kind(int id, int kind, string what);
    if (draw_kind[id] != kind)
      fail($sformatf("%s: draw %0d got kind %0d, expected %0d", what, id, draw_kind[id], kind));
  endfunction

  function automatic void expect_replay(int id, bit replayed, string what);
    if (draw_replayed[id] != replayed)
      fail($sformatf("%s: draw %0d %s", what, id, replayed ? "was not replayed" : "was replayed"));
  endfunction

  function automatic bit head_blocked();
    if (end_head >= ends.size())
      return 1'b1;
    for (int k = 0; k < 4; k++)
      if (!end_flag[k][ends[end_head].slot])
        return 1'b1;
    return 1'b0;
  endfunction

  // quiet, and every ended query that has its end beats has retired
  task automatic wait_settled(int limit);
    int start = cycle;
    int calm = 0;
    while (calm < 8) begin
      step();
      calm = (quiet() && head_blocked()) ? calm + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: not settled after %0d cycles (requests %0d, draws %0d, ends %0d)",
                       limit, cull_pending.size(), draws.size() - draw_next, ends.size() - end_head));
        return;
      end
    end
  endtask

  task automatic wait_draw(int id, int limit);
    int start = cycle;
    while (draw_kind[id] < 0) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: no verdict for draw %0d after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_commands(int target, int limit, string what);
    int start = cycle;
    while (n_commands < target) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d commands taken after %0d cycles, expected %0d", what, n_commands, limit, target));
        return;
      end
    end
  endtask

  task automatic wait_results(int target, int limit);
    int start = cycle;
    while (n_qr < target) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: %0d query results after %0d cycles, expected %0d", n_qr, limit, target));
        return;
      end
    end
  endtask

  function automatic void directed_defaults();
    traffic_defaults();
    generator_on = 1'b0;
    vrd_force = 1;
    fe_force = 1;
    qr_force = 1;
  endfunction

  function automatic void print_summary();
    note($sformatf("requests %0d verdicts %0d culled %0d commands %0d fe %0d (replays %0d, speculative %0d) results %0d beats %0d updates %0d",
                   n_requests, n_verdicts, n_culls, n_commands, n_fe, n_replays, n_speculative, n_qr, n_beats, n_updates));
  endfunction

  // workload: sustained conflict-free traffic, then the same with updates on every beat
  int block_depth [8][8];
  int work_slot;
  int work_bv;
  int work_next_switch;
  int link_slot [4];
  int link_switch [4];
  int work_gap;

  function automatic logic [117:0] workload_beat(int k, bit with_updates);
    logic [117:0] d = 118'd0;
    bit last = 1'b0;
    int slot = link_slot[k];
    if (link_switch[k] >= 0 && cycle >= link_switch[k]) begin
      last = 1'b1;
      link_switch[k] = -1;
      link_slot[k] = work_slot;
    end
    d = with_samples(d, slot, rnd64() & rnd64() & rnd64(), last);
    if (with_updates) begin
      int bx = urand(8);
      int by = urand(8);
      int lx = bx * 4 + urand(4);
      int ly = by * 2 + urand(2);
      int base = block_depth[bx][by];
      d = with_update(d, int'(epoch), ly * 64 + lx, base - urand(16'h400), base + urand(16'h400));
    end
    return d;
  endfunction

  function automatic void workload_cycle(bit with_updates);
    while (cc_queue.size() < 2) begin
      int bx = urand(8);
      int by = urand(8);
      int z = block_depth[bx][by] + urand(16'h1000) - 16'h800;
      cc_queue.push_back(make_request(urand(1024), bx * 16, by * 8, urand(16), urand(8), z));
    end
    for (int k = 0; k < 4; k++)
      while (dr_queue[k].size() < 2)
        dr_queue[k].push_back(workload_beat(k, with_updates));
    if (cmd_queue.size() == 0 && chance(150)) begin
      if (cycle >= work_next_switch) begin
        cmd_queue.push_back(cmd_end(work_slot, work_bv));
        repeat (work_gap)
          cmd_queue.push_back(cmd_draw(push_id(), work_bv, 1'b1));
        work_slot = (work_slot + 1) % 64;
        work_bv = hot_bv[urand(6)];
        cmd_queue.push_back(cmd_begin(work_slot));
        for (int k = 0; k < 4; k++)
          link_switch[k] = cycle + urand(8);
        work_next_switch = cycle + 250;
      end else
        cmd_queue.push_back(cmd_draw(push_id(), hot_bv[urand(6)], chance(600)));
    end
  endfunction

  function automatic int push_id();
    int id = next_id;
    next_id = (next_id + 1) % 16384;
    return id;
  endfunction

  task automatic workload_phase(int phase, int length, bit with_updates);
    measure_phase = phase;
    repeat (length) begin
      step();
      workload_cycle(with_updates);
    end
    measure_phase = 0;
  endtask

  task automatic workload_traffic(int length);
    for (int bx = 0; bx < 8; bx++)
      for (int by = 0; by < 8; by++)
        block_depth[bx][by] = 16'h1800 + urand(16'hC000);
    wait_cycles(SWEEP_WINDOW);

    // depth summaries of the request area
    for (int i = 0; i < 512; i++) begin
      int lx = i % 32;
      int ly = i / 32;
      for (int k = 0; k < 4; k++) begin
        int base = block_depth[lx / 4][ly / 2];
        push_update(k, ly * 64 + lx, base - urand(16'h400), base + urand(16'h400));
      end
      if (i % 2 == 1)
        step();
    end
    wait_quiet(2000);

    work_slot = 0;
    work_bv = hot_bv[0];
    cmd_queue.push_back(cmd_begin(work_slot));
    for (int k = 0; k < 4; k++) begin
      link_slot[k] = work_slot;
      link_switch[k] = -1;
    end
    work_next_switch = cycle + 250;
    repeat (20) begin
      step();
      workload_cycle(1'b0);
    end

    workload_phase(1, length, 1'b0);
    workload_phase(2, length / 2, 1'b1);

    // close the last query and drain
    cmd_queue.push_back(cmd_end(work_slot, work_bv));
    for (int k = 0; k < 4; k++)
      push_samples(k, link_slot[k], 64'd0, 1'b1);
    for (int k = 0; k < 4; k++)
      if (link_slot[k] != work_slot)
        push_samples(k, work_slot, 64'd0, 1'b1);
    wait_settled(3000);
    drain();
  endtask

  task automatic test_workload();
    real rate;
    real link_rate [4];
    directed_defaults();
    idle_junk = 1'b0;
    work_gap = 0;
    workload_traffic(run_cycles);

    rate = 100.0 * real'(phase_requests[1]) / real'(phase_cycles[1]);
    $display("FIGURE cull_rate_pct %0.1f", rate);
    if (phase_requests[1] != phase_cycles[1])
      fail($sformatf("conflict-free requests without updates: %0d accepted in %0d cycles, the specification accepts one every cycle",
                     phase_requests[1], phase_cycles[1]));
    rate = 100.0 * real'(phase_beats[1]) / real'(4 * phase_cycles[1]);
    $display("FIGURE sample_rate_pct %0.1f", rate);
    $display("FIGURE cull_latency_cycles %0d", phase_latency[1]);
    if (phase_latency[1] > 8)
      fail($sformatf("request-to-verdict latency %0d cycles, the specification's bound is 8", phase_latency[1]));
    if (phase_latency[1] != 7 || phase_fastest[1] != 7)
      fail($sformatf("request-to-verdict latency %0d to %0d cycles, the specification gives 7", phase_fastest[1], phase_latency[1]));
    for (int k = 0; k < 4; k++)
      if (phase_stalls[1][k] > phase_results[1] + 2)
        fail($sformatf("link %0d refused %0d beats around %0d readouts, a readout costs at most one beat",
                       k, phase_stalls[1][k], phase_results[1]));
    rate = 100.0 * real'(phase_requests[2]) / real'(phase_cycles[2]);
    $display("FIGURE cull_rate_updates_pct %0.1f", rate);
    if (rate < 40.0)
      fail($sformatf("cull rate with updates on every beat %0.1f%%, the specification's bound is 40%%", rate));
    $display("FIGURE cull_latency_updates_cycles %0d", phase_latency[2]);
    if (phase_latency[2] > 32)
      fail($sformatf("latency with updates on every beat %0d cycles, the specification's bound is 32", phase_latency[2]));

    for (int k = 0; k < 4; k++)
      link_rate[k] = 100.0 * real'(phase_link_beats[2][k]) / real'(phase_cycles[2]);
    note($sformatf("beat rate with updates on every beat over %0d cycles: link 0 %0.1f%%, link 1 %0.1f%%, link 2 %0.1f%%, link 3 %0.1f%%, all links %0.1f%%",
                   phase_cycles[2], link_rate[0], link_rate[1], link_rate[2], link_rate[3],
                   100.0 * real'(phase_beats[2]) / real'(4 * phase_cycles[2])));
  endtask

  // random traffic on every interface
  task automatic test_random(int variant);
    traffic_defaults();
    case (variant)
      1: begin
        hold_pm = 4;
        hold_max = 150;
        vrd_ready_pm = 700;
        fe_ready_pm = 700;
        qr_ready_pm = 600;
        cc_offer = 800;
        cmd_offer = 800;
        dr_offer = 800;
        pm_update = 500;
        max_open = 1;
        end_delay = 300;
        w_config = 3;
      end
      2: begin
        w_config = 20;
        pm_disable = 400;
        w_clear = 4;
        pm_greater = 500;
        pm_enable = 800;
        pm_small = 800;
        pm_update = 600;
        pm_bad_epoch = 60;
        w_begin = 20;
        w_end = 20;
        max_open = 2;
        end_delay = 40;
      end
      default: ;
    endcase
    wait_cycles(run_cycles);
    drain();
    settled_traffic(run_cycles / 4);
  endtask

  // Random traffic without updates or clears once every summary has settled, so that each tile has a
  // single outcome. Depths at the bounds are tested, and a slow verdict link fills the request FIFOs.
  task automatic settled_traffic(int length);
    wait_cycles(UPDATE_WINDOW);
    traffic_defaults();
    pm_update = 0;
    w_clear = 0;
    pm_boundary = 950;
    pm_request = 900;
    pm_greater = 500;
    vrd_ready_pm = 500;
    hold_pm = 5;
    hold_max = 30;
    wait_cycles(length);
    drain();
  endtask

  // minimum-length resets in mid-traffic, with an access offered in the first cycle after each
  task automatic test_reset();
    int id;
    int marks [6];
    traffic_defaults();
    generator_on = 1'b0;
    vrd_force = 1;
    fe_force = 1;
    qr_force = 1;

    // a volume whose bit is zero before the reset
    wait_cycles(10);
    cmd_queue.push_back(cmd_begin(5));
    cmd_queue.push_back(cmd_end(5, 900));
    push_end_beats(5, 0);
    wait_settled(500);
    id = push_draw(900, 1'b1);
    wait_settled(500);
    expect_kind(id, 1, "volume with a zero sum before the reset");

    traffic_defaults();
    reset_junk = 1'b1;
    for (int round = 0; round < 8; round++) begin
      int before_requests;
      int before_commands;
      int before_beats [4];
      int length = round == 1 ? 40 + urand(100) : 60 + urand(500);
      case (round % 4)
        1: hold_pm = 8;
        2: hold_pm = 0;
        3: begin
          vrd_force = 0;
          fe_force = 0;
          qr_force = 0;
        end
        default: ;
      endcase
      wait_cycles(length);
      vrd_force = -1;
      fe_force = -1;
      qr_force = -1;
      hold_pm = 0;
      reset_left = 4;
      wait_cycles(4);
      // the first cycle after the reset
      push_request(urand(64), urand(32), urand(16), urand(8), urand(65536));
      id = push_draw(900, 1'b1);
      for (int k = 0; k < 4; k++)
        push_samples(k, 9, random_mask(), 1'b0);
      slot_state[9] = 2;
      before_requests = n_requests;
      before_commands = n_commands;
      for (int k = 0; k < 4; k++)
        before_beats[k] = n_link_beats[k];
      wait_cycles(4);
      if (n_requests == before_requests || n_commands == before_commands)
        fail("access offered in the first cycle after the reset was not taken within 4 cycles");
      for (int k = 0; k < 4; k++)
        if (n_link_beats[k] == before_beats[k])
          fail($sformatf("beat offered on link %0d in the first cycle after the reset was not taken within 4 cycles", k));
      wait_draw(id, 400);
      expect_kind(id, 0, "volume after a reset");
      // slot 9 got samples outside any query; close them in a query
      cmd_queue.push_back(cmd_begin(9));
      cmd_queue.push_back(cmd_end(9, 901));
      push_end_beats(9, 3);
      for (int k = 0; k < 4; k++)
        link_state[k][9] = 2;
    end
    drain();
  endtask

  // the strap at every value, changed with the clock stopped
  task automatic set_strap(int value);
    clock_run = 1'b0;
    #(period_ns * 4);
    cluster_id = 2'(value);
    cid = value;
    #(period_ns * 4);
    clock_run = 1'b1;
    reset_left = 6;
    wait_cycles(6);
  endtask

  task automatic test_cluster();
    int order [4] = '{2, 0, 3, 1};
    for (int i = 0; i < 4; i++) begin
      set_strap(order[i]);
      traffic_defaults();
      pm_region = 500;
      pm_update = 700;
      pm_update_region = 950;
      pm_request = 900;
      wait_cycles(run_cycles / 4);
      drain();
    end
  endtask

  // screen coordinates of a local tile of slice k in this cluster
  function automatic int screen_x(int k, int tile);
    return (tile % 64) * 4 + k;
  endfunction

  function automatic int screen_y(int tile);
    return (tile / 64) * 4 + cid;
  endfunction

  // one-tile requests just behind and at each summary, once every update is one that they must see,
  // so that a lost or stale update shows
  task automatic probe_tiles(int k, int first, int count, int stride);
    wait_cycles(UPDATE_WINDOW);
    for (int i = 0; i < count; i++) begin
      int t = (first + i * stride) % 2048;
      logic [31:0] s = summary[k][t];
      push_request(screen_x(k, t), screen_y(t), 0, 0, s[31:16] == 16'hFFFF ? 16'hFFFF : int'(s[31:16]) + 1);
      push_request(screen_x(k, t), screen_y(t), 0, 0, s[31:16]);
      if (i % 2 == 1)
        step();
    end
    wait_quiet(2000);
  endtask

  int probe_list [$];

  task automatic probe_listed();
    wait_cycles(UPDATE_WINDOW);
    while (probe_list.size() > 0) begin
      int e = probe_list.pop_front();
      int k = e / 2048;
      int t = e % 2048;
      logic [31:0] s = summary[k][t];
      push_request(screen_x(k, t), screen_y(t), 0, 0, s[31:16] == 16'hFFFF ? 16'hFFFF : int'(s[31:16]) + 1);
      push_request(screen_x(k, t), screen_y(t), 0, 0, s[15:0] == 16'h0000 ? 16'h0000 : int'(s[15:0]) - 1);
      step();
      step();
    end
    wait_quiet(2000);
  endtask

  // tile of lane j in block v of local rows 20 and 21
  function automatic int lane_tile(int v, int j);
    return (20 + j / 4) * 64 + 4 * v + j % 4;
  endfunction

  task automatic test_meet();
    int old_epoch;
    int tile;
    int tx;
    int ty;
    directed_defaults();
    wait_cycles(SWEEP_WINDOW + 20);
    if (part != "all") begin
      if (part == "readout_stream")
        readout_stream();
      else
        late_beats();
      drain();
      return;
    end

    // update and cull read of one tile
    tile = 2 * 64 + 3;
    tx = screen_x(1, tile);
    ty = screen_y(tile);
    for (int i = 0; i < 160; i++) begin
      push_request(tx, ty, 0, 0, 16'h8000);
      if (i % (2 + i / 32) == 0)
        push_update(1, tile, 16'h0400, (i / 2) % 2 == 1 ? 16'h2000 : 16'hF000);
      step();
    end
    wait_quiet(1000);

    // an update is seen by every request accepted 300 cycles or more after it
    for (int round = 0; round < 4; round++) begin
      push_update(1, tile, 16'h0400, round % 2 == 0 ? 16'h2000 : 16'hF000);
      for (int i = 0; i < UPDATE_WINDOW + 20; i++) begin
        if (cc_queue.size() < 2)
          push_request(tx, ty, 0, 0, 16'h8000);
        step();
      end
    end
    wait_quiet(1000);

    // two updates to one tile on consecutive beats
    for (int i = 0; i < 8; i++) begin
      int t = 5 * 64 + 8 + i;
      push_update(2, t, 16'h0100, i % 2 == 0 ? 16'h1000 : 16'hFFF0);
      push_update(2, t, 16'h0200, i % 2 == 0 ? 16'hFFF0 : 16'h1000);
      for (int j = 0; j < 6; j++) begin
        push_request(screen_x(2, t), screen_y(t), 0, 0, 16'h8000);
        step();
      end
    end
    wait_quiet(1000);
    probe_tiles(2, 5 * 64 + 8, 8, 1);

    // two updates to one word: both halves, in one cycle on two links and on consecutive beats
    for (int i = 0; i < 8; i++) begin
      int t = 6 * 64 + 16 + 2 * i;
      push_update(3, t, 16'h0100, 16'h1000 + i);
      push_update(3, t + 1, 16'h0100, 16'h2000 + i);
      push_update(0, t, 16'h0300, 16'h3000 + i);
      push_update(0, t + 1, 16'h0300, 16'h4000 + i);
      push_request(screen_x(0, t), screen_y(t), 7, 0, 16'h3800);
      step();
      push_request(screen_x(0, t), screen_y(t), 7, 0, 16'h4800);
      step();
    end
    wait_quiet(1000);
    probe_tiles(3, 6 * 64 + 16, 16, 1);
    probe_tiles(0, 6 * 64 + 16, 16, 1);

    // update buffer full: every link updates one bank every cycle while requests read it
    for (int i = 0; i < 240; i++) begin
      for (int k = 0; k < 4; k++) begin
        int ly = 2 * urand(16);
        int lx = 4 * urand(16) + urand(2);
        if (dr_queue[k].size() < 2)
          push_update(k, ly * 64 + lx, urand(16'h4000), 16'h4000 + urand(16'hC000));
      end
      if (cc_queue.size() < 2) begin
        if (i % 2 == 0)
          push_request(16 * urand(4), 8 * urand(4), 15, 7, urand(65536));
        else
          push_request(16 * urand(16), 4 * urand(32), urand(8), urand(4), 16'hC000 + urand(16'h4000));
      end
      step();
    end
    wait_quiet(2000);
    for (int k = 0; k < 4; k++)
      probe_tiles(k, 0, 64, 33);

    // two updates to one tile wait together while every bank is busy
    for (int i = 0; i < 48; i++) begin
      for (int k = 0; k < 4; k++) begin
        int t = (2 * urand(4) + (k & 1)) * 64 + 4 * urand(4) + urand(4);
        push_update(k, t, urand(16'h4000), 16'h4000 + urand(16'hC000));
        push_update(k, t, urand(16'h4000), 16'h4000 + urand(16'hC000));
        probe_list.push_back(k * 2048 + t);
      end
      push_request(0, 0, 15, 7, urand(65536));
      push_request(0, 0, 15, 7, urand(65536));
      step();
      step();
    end
    wait_quiet(1000);
    probe_listed();

    // halves of one word merge, and no other tile is taken for the other half
    for (int b = 1; b < 11; b++) begin
      for (int k = 0; k < 4; k++) begin
        int t = (urand(2048) & ~1) ^ ((k & 1) << 6);
        push_update(k, t, urand(16'h4000), 16'h4000 + urand(16'hC000));
        push_update(k, t ^ 1 ^ (1 << b), urand(16'h4000), 16'h4000 + urand(16'hC000));
        push_update(k, t ^ (1 << b), urand(16'h4000), 16'h4000 + urand(16'hC000));
        for (int j = 0; j < 4; j++)
          probe_list.push_back(k * 2048 + (t ^ (j & 1) ^ ((j >> 1) << b)));
      end
      for (int i = 0; i < 4; i++) begin
        push_request(0, 0, 15, 7, urand(65536));
        push_request(16, 8, 15, 7, urand(65536));
        step();
      end
    end
    wait_quiet(1000);
    probe_listed();

    // A pending update serves only the lane of its own tile. In each 16 x 8 block one tile is visible
    // and the seven others, occluded, take tightening updates while requests test the whole block.
    for (int b = 0; b < 16; b++) begin
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 8; j++) begin
          int t = (2 * (b / 8) + j / 4) * 64 + 4 * (b % 8) + j % 4;
          if (j == b % 8)
            push_update(k, t, 16'h0000, 16'hFFFF);
          else
            push_update(k, t, 16'h3000, 16'h4000);
        end
      step();
      step();
    end
    wait_quiet(2000);
    wait_cycles(UPDATE_WINDOW);
    for (int b = 0; b < 16; b++)
      for (int i = 0; i < 48; i++) begin
        for (int k = 0; k < 4; k++)
          if (dr_queue[k].size() < 2) begin
            int j = (b % 8 + 1 + (i + k) % 7) % 8;
            int t = (2 * (b / 8) + j / 4) * 64 + 4 * (b % 8) + j % 4;
            push_update(k, t, 16'h3000 - 16'h0040 * i, 16'h4000 - 16'h0040 * i);
          end
        while (cc_queue.size() < 2)
          push_request(16 * (b % 8), 8 * (b / 8), 15, 7, 16'h8000);
        step();
      end
    wait_quiet(2000);

    // A buffered update serves only the lane of its own tile, whichever entry it takes. In block v the
    // tile of lane v is visible, and six updates rewrite the other tiles' occluding summaries in a
    // rotated order, so each lane's tile lands in each of the first six entries. Requests keep every
    // bank busy, so nothing drains while they test the block.
    for (int v = 0; v < 8; v++)
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 8; j++)
          push_update(k, lane_tile(v, j), j == v ? 16'h0000 : 16'h2000, j == v ? 16'hFFFF : 16'h3000);
    wait_quiet(2000);
    wait_cycles(UPDATE_WINDOW);
    for (int v = 0; v < 8; v++)
      for (int r = 0; r < 7; r++) begin
        for (int i = 0; i < 40; i++) begin
          while (cc_queue.size() < 2)
            push_request(16 * v, 80, 15, 7, 16'h8000);
          if (i < 6)
            for (int k = 0; k < 4; k++)
              push_update(k, lane_tile(v, (v + 1 + (r + i) % 7) % 8), 16'h2000, 16'h3000);
          step();
        end
        wait_quiet(500);
        wait_cycles(40);
      end

    // back-to-back beats of one slot, on every link
    cmd_queue.push_back(cmd_begin(12));
    for (int i = 0; i < 40; i++)
      for (int k = 0; k < 4; k++)
        push_samples(k, 12, random_mask(), 1'b0);
    cmd_queue.push_back(cmd_end(12, 70));
    push_end_beats(12, 64);
    wait_settled(1000);

    // a sample beat after the end beat, before and after the readout
    cmd_queue.push_back(cmd_begin(20));
    cmd_queue.push_back(cmd_end(20, 60));
    cmd_queue.push_back(cmd_begin(21));
    cmd_queue.push_back(cmd_end(21, 61));
    for (int k = 1; k < 4; k++)
      push_count(k, 20, 5 * k, 1'b1);
    for (int k = 0; k < 4; k++) begin
      push_count(k, 21, 10 + k, 1'b1);
      push_count(k, 21, 3, 1'b0);
      push_count(k, 21, 64, 1'b0);
    end
    wait_quiet(1000);
    wait_cycles(20);
    push_count(0, 20, 1, 1'b1);
    wait_settled(1000);
    for (int k = 0; k < 4; k++)
      push_count(k, 21, 7 + k, 1'b0);
    wait_quiet(1000);
    cmd_queue.push_back(cmd_begin(21));
    cmd_queue.push_back(cmd_end(21, 62));
    push_end_beats(21, 2);
    wait_settled(1000);

    // configuration write in flight
    tile = 9 * 64 + 20;
    push_update(1, tile, 16'h0800, 16'h1000);
    wait_quiet(200);
    for (int gap = 1; gap <= 9; gap++)
      for (int i = 0; i < 4; i++) begin
        logic [31:0] value = rnd64()[31:0];
        value[1:0] = 2'(i);
        cmd_queue.push_back(cmd_config(0, value));
        for (int j = 0; j < gap; j++) begin
          push_request(screen_x(1, tile), screen_y(tile), 0, 0, 16'h8000);
          push_request(screen_x(1, tile), screen_y(tile), 0, 0, 16'h0400);
          step();
        end
      end
    cmd_queue.push_back(cmd_config(0, 32'h1));
    cmd_queue.push_back(cmd_config(1, 32'h2));
    cmd_queue.push_back(cmd_config(15, 32'h0));
    for (int j = 0; j < 12; j++) begin
      push_request(screen_x(1, tile), screen_y(tile), 0, 0, 16'h8000);
      step();
    end
    wait_quiet(1000);

    // summary clear in flight
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 8; i++)
        push_update(k, 11 * 64 + 24 + i, 16'h0100, 16'h1000);
    wait_quiet(500);
    old_epoch = int'(epoch);
    for (int i = 0; i < 40; i++) begin
      push_request(96, 44 + cid, 15, 0, 16'h8000);
      push_request(screen_x(i % 4, 11 * 64 + 24 + i % 8), 44 + cid, 0, 0, 16'h8000);
      if (i == 10)
        cmd_queue.push_back(cmd_clear());
      if (i >= 11 && i < 26)
        for (int k = 0; k < 4; k++)
          dr_queue[k].push_back(with_update(beat_base(), old_epoch, 11 * 64 + 24 + i % 8, 16'h0100, 16'h1000));
      step();
    end
    for (int i = 0; i < 360; i++) begin
      if (i == 30)
        for (int k = 0; k < 4; k++)
          push_update(k, 11 * 64 + 24 + k, 16'h0100, 16'h1000);
      if (cc_queue.size() < 2) begin
        push_request(96, 44 + cid, 15, 0, 16'h8000);
        push_request(screen_x(i % 4, 11 * 64 + 24 + i % 8), 44 + cid, 0, 0, 16'h8000);
      end
      step();
    end
    wait_quiet(1000);
    for (int k = 0; k < 4; k++)
      probe_tiles(k, 11 * 64 + 24, 8, 1);

    // updates still buffered when a clear is taken, at the words where the sweep starts in either
    // order, while requests keep those words' banks busy
    for (int round = 0; round < 8; round++) begin
      int lead = 2 + 3 * round;
      for (int i = 0; i < 40; i++) begin
        for (int k = 0; k < 4; k++)
          if (dr_queue[k].size() < 2) begin
            int word = i % 4 < 2 ? i % 2 : 254 + i % 2;
            int t = ((word / 16) * 2 + (i / 4) % 2) * 64 + (word % 16) * 4 + (i / 8 + k) % 4;
            dr_queue[k].push_back(with_update(beat_base(), update_epoch(), t, 16'h0100 + i, 16'h0200 + i));
            probe_list.push_back(k * 2048 + t);
          end
        if (cc_queue.size() < 2)
          push_request(i % 2 == 0 ? 0 : 240, i % 2 == 0 ? 0 : 120, 15, 7, urand(65536));
        if (i == 40 - lead)
          cmd_queue.push_back(cmd_clear());
        step();
      end
      wait_cycles(SWEEP_WINDOW + 40);
      probe_listed();
    end

    // updates three clears old wait for the sweep across the next clear, and stay discarded; the
    // words at both ends of the bank are used because the sweep order is free
    for (int round = 0; round < 3; round++) begin
      reset_left = 4;
      wait_cycles(4);
      wait_cycles(20);
      for (int i = 0; i < 32; i++) begin
        int k = i % 4;
        int word = round == 0 ? 32 + i % 4 : (round == 1 ? i % 2 : 254 + i % 2);
        int t = ((word / 16) * 2 + i / 16) * 64 + (word % 16) * 4 + (i / 4) % 4;
        dr_queue[k].push_back(with_update(beat_base(), int'(epoch + 2'd1), t, 16'hF000, 16'h0100));
        probe_list.push_back(k * 2048 + t);
      end
      for (int i = 0; i < 130; i++) begin
        if (cc_queue.size() < 2)
          push_request(16 * urand(4), 8 * urand(4), 15, 7, urand(65536));
        step();
      end
      cmd_queue.push_back(cmd_clear());
      wait_cycles(SWEEP_WINDOW + 40);
      probe_listed();
    end

    // the same behind a full update buffer: eight updates of the current epoch to words in the middle of
    // the bank, which the sweep reaches last in either order, then one three clears old
    for (int round = 0; round < 2; round++) begin
      reset_left = 4;
      wait_cycles(4);
      wait_cycles(20);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 8 + round; i++) begin
          int t = (16 + i % 2) * 64 + 4 * (i / 2) + (k & 1) + 2 * ((i / 2) % 2);
          push_update(k, t, 16'h0100, 16'h2000);
          probe_list.push_back(k * 2048 + t);
        end
        dr_queue[k].push_back(with_update(beat_base(), int'(epoch + 2'd1), 17 * 64 + 12 + k, 16'hF000, 16'h0100));
        probe_list.push_back(k * 2048 + 17 * 64 + 12 + k);
      end
      wait_cycles(80);
      cmd_queue.push_back(cmd_clear());
      wait_cycles(SWEEP_WINDOW + 40);
      probe_listed();
    end
    late_beats();
    readout_stream();
    drain();
  endtask

  // tiles of local rows 16 and 17, one to a word, in the middle of the bank where a sweep in either
  // order arrives last
  function automatic int late_tile(int i);
    return (16 + i % 2) * 64 + 4 * ((i / 2) % 16);
  endfunction

  // A SUMMARY_CLEAR starts a sweep, and link k then gets updates of the new epoch, which wait for the
  // sweep and fill its update path. The beat at place is replaced by the given one. Returns the number
  // of beats taken once drK_ready has stayed low for 16 cycles.
  task automatic fill_link(int k, int count, int place, logic [117:0] beat, output int taken);
    int already;
    int low = 0;
    int start;
    cmd_queue.push_back(cmd_clear());
    wait_quiet(100);
    wait_cycles(NEW_EPOCH_DELAY + 4);
    already = n_link_beats[k];
    for (int i = 0; i < count; i++)
      if (i == place)
        dr_queue[k].push_back(beat);
      else
        push_update(k, late_tile(i), 16'h0000, 16'h0100);
    start = cycle;
    while (low < 16 && cycle - start < 200) begin
      step();
      low = dr_ready[k] ? 0 : low + 1;
    end
    taken = n_link_beats[k] - already;
  endtask

  // A sample beat of a slot, taken on drK_ after the slot's end beat and before its QUERY_END, counts
  // with that query also while the link holds it behind updates that wait for a sweep. Depth counts
  // back from the last beat that the link takes before it stalls: 0 and 1 are the spine's skid entry
  // and port register, 2 the slice's buffer, and at 3 the beat carries an update of its own and heads
  // the slice's buffer. At depth -1 the beat waits at the port and is taken as drK_ready rises.
  task automatic late_beats();
    int capacity;
    int k = 0;
    wait_settled(1000);

    // beats that the link takes before it stalls
    fill_link(k, 24, -1, 118'd0, capacity);
    wait_settled(1000);
    note($sformatf("late beats: link %0d takes %0d updates during a sweep", k, capacity));
    if (capacity < 5 || capacity >= 24) begin
      fail($sformatf("late beats: link %0d took %0d of 24 updates during a sweep, so it never held a beat", k, capacity));
      return;
    end

    for (int depth = -1; depth <= 3; depth++) begin
      int slot = 16 + depth;
      int place = depth < 0 ? capacity : capacity - 1 - depth;
      logic [63:0] mask = depth < 0 ? 64'hFF : ones(9 + depth);
      logic [117:0] beat = with_samples(beat_base(), slot, mask, 1'b0);
      string where = $sformatf("sample beat %0d deep in link %0d", depth, k);
      int query;
      int taken;
      int beats;
      if (depth < 0)
        where = $sformatf("sample beat taken on link %0d as drK_ready rises", k);
      if (depth == 3)
        beat = with_update(beat, int'(epoch + 2'd1), late_tile(place), 16'h0000, 16'h0100);
      cmd_queue.push_back(cmd_begin(slot));
      for (int j = 0; j < 4; j++)
        push_count(j, slot, 20 + 7 * j, 1'b1);
      wait_quiet(300);
      beats = n_link_beats[k];
      fill_link(k, depth < 0 ? capacity + 1 : capacity, place, beat, taken);
      if (depth < 0) begin
        int start = cycle;
        while (n_link_beats[k] - beats <= capacity && cycle - start < 1000)
          step();
        if (taken != capacity || n_link_beats[k] - beats <= capacity)
          fail($sformatf("late beats, %s: %0d beats taken before the stall, %0d expected, and the sample beat %s",
                         where, taken, capacity, n_link_beats[k] - beats > capacity ? "was taken" : "was never taken"));
      end else if (taken != capacity || dr_ready[k])
        fail($sformatf("late beats, %s: %0d beats taken, %0d expected, and drK_ready is %b", where, taken, capacity, dr_ready[k]));
      query = ends.size();
      cmd_queue.push_back(cmd_end(slot, 668 + depth));
      wait_settled(1000);
      if (query >= ends.size() || !ends[query].done)
        fail($sformatf("late beats, %s: no result for slot %0d", where, slot));
      else if (ends[query].returned != ends[query].sum)
        fail($sformatf("late beats, %s: slot %0d returned %0d, expected %0d with the %0d samples taken after its end beat and before its QUERY_END; a beat after the end beat and before the readout counts with the same query",
                       where, slot, ends[query].returned, ends[query].sum, $countones(mask)));
    end
  endtask

  // Sample beats of another slot, offered on a link in every cycle, must not hold back a readout, and
  // each readout may cost the link one beat. Round 0 streams on no link and gives the quiet retire time.
  // A streamed retire may take one cycle more than a quiet one, for the beat that the slice holds in the
  // cycle before its readout, and the bound allows one cycle beyond that. The beat count allows two beats
  // for the edges of the stretch.
  task automatic readout_stream();
    int stream_slot = 40;
    int length = 400;
    int slack = 2;
    int quiet_latency = 0;
    wait_settled(1000);

    for (int round = 0; round < 3; round++) begin
      bit [3:0] links = round == 0 ? 4'b0000 : (round == 1 ? 4'b0001 : 4'b1111);
      int first;
      int results;
      int worst = 0;
      int lost = 0;
      int already [4];

      // end beats of four queries
      cmd_queue.push_back(cmd_begin(stream_slot));
      for (int j = 0; j < 4; j++) begin
        cmd_queue.push_back(cmd_begin(41 + j));
        for (int k = 0; k < 4; k++)
          push_count(k, 41 + j, 3 * j + k, 1'b1);
      end
      wait_quiet(500);
      first = ends.size();
      results = n_qr;
      for (int k = 0; k < 4; k++)
        already[k] = n_link_beats[k];

      // stream, with a QUERY_END every 60 cycles
      for (int i = 0; i < length; i++) begin
        for (int k = 0; k < 4; k++)
          if (links[k] && dr_queue[k].size() < 2)
            push_samples(k, stream_slot, random_mask(), 1'b0);
        if (i % 60 == 40 && i < 280)
          cmd_queue.push_back(cmd_end(41 + i / 60, 640 + i / 60));
        step();
      end
      results = n_qr - results;

      // results within the stream
      for (int j = 0; j < 4; j++) begin
        end_t q;
        int latency;
        string seen;
        if (first + j >= ends.size()) begin
          fail($sformatf("readout stream, links %b: QUERY_END of slot %0d not taken", links, 41 + j));
          continue;
        end
        q = ends[first + j];
        latency = q.done ? q.retired - q.accepted : cycle - q.accepted;
        seen = q.done ? "result on qr_" : "no result";
        worst = latency > worst ? latency : worst;
        if (round > 0 && latency > quiet_latency + slack)
          fail($sformatf("readout stream, links %b: slot %0d %s %0d cycles after its QUERY_END, bound %0d (quiet retire %0d plus %0d); beats of other slots must not hold back a readout",
                         links, q.slot, seen, latency, quiet_latency + slack, quiet_latency, slack));
      end
      if (round == 0)
        quiet_latency = worst;

      // beats taken during the stream
      for (int k = 0; k < 4; k++)
        if (links[k]) begin
          int taken = n_link_beats[k] - already[k];
          lost = length - taken > lost ? length - taken : lost;
          if (taken < length - results - 2)
            fail($sformatf("readout stream, links %b: link %0d took %0d of %0d beats with %0d readouts, at least %0d expected; a readout costs the link one beat at most",
                           links, k, taken, length, results, length - results - 2));
        end
      note($sformatf("readout stream, links %b: %0d results, retire %0d cycles at most, up to %0d beats of %0d lost on a link",
                     links, results, worst, lost, length));

      // close the stream slot
      for (int k = 0; k < 4; k++)
        push_count(k, stream_slot, k, 1'b1);
      cmd_queue.push_back(cmd_end(stream_slot, 650));
      wait_settled(2000);
    end
  endtask

  task automatic test_review();
    int id;
    int tile;
    int old_epoch;
    int offsets [31];
    real rate;
    directed_defaults();

    // R5: greater compare right after reset on untouched tiles
    reset_left = 4;
    wait_cycles(4);
    cmd_queue.push_back(cmd_config(0, 32'h3));
    // updates of other epochs during the sweep must be discarded like any other
    for (int i = 0; i < 64; i++) begin
      int k = i % 4;
      int t = (20 + i / 16) * 64 + i % 16;
      dr_queue[k].push_back(with_update(beat_base(), int'(epoch) + 2 + urand(2), t, 16'hF000, 16'h0100));
      probe_list.push_back(k * 2048 + t);
    end
    for (int i = 0; i < SWEEP_WINDOW + 60; i++) begin
      int z = i % 4 == 0 ? 0 : (i % 4 == 1 ? 16'hFFFF : urand(65536));
      if (cc_queue.size() < 2)
        push_request(urand(256), urand(128), urand(16), urand(8), z);
      if (i == 150)
        cmd_queue.push_back(cmd_config(0, 32'h1));
      if (i == 200)
        cmd_queue.push_back(cmd_config(0, 32'h3));
      step();
    end
    wait_quiet(500);
    cmd_queue.push_back(cmd_config(0, 32'h1));
    wait_quiet(100);
    probe_listed();

    // R5: occluder, clear, farther primitive
    tile = 3 * 64 + 5;
    push_update(1, tile, 16'h0800, 16'h1000);
    wait_quiet(200);
    for (int i = 0; i < 6; i++)
      push_request(screen_x(1, tile), screen_y(tile), 0, 0, 16'h8000);
    wait_quiet(200);
    old_epoch = int'(epoch);
    cmd_queue.push_back(cmd_clear());
    for (int i = 0; i < 300; i++) begin
      if (cc_queue.size() < 2) begin
        push_request(screen_x(1, tile), screen_y(tile), 0, 0, 16'h8000);
        push_request(screen_x(0, tile), screen_y(tile), 15, 7, 16'h8000);
      end
      if (i > 2 && i < 14)
        dr_queue[1].push_back(with_update(beat_base(), old_epoch, tile, 16'h0800, 16'h1000));
      if (i == 24)
        push_update(1, tile, 16'hF000, 16'hFFFF);
      if (i == 40)
        push_update(1, tile + 1, 16'h0800, 16'h1000);
      step();
    end
    wait_quiet(500);
    probe_tiles(1, tile, 2, 1);

    // R5: an update waits in the buffer while culls read its tile
    for (int i = 0; i < 200; i++) begin
      if (cc_queue.size() < 3) begin
        push_request(0, 0, 15, 7, urand(65536));
        push_request(screen_x(2, tile), screen_y(tile), 0, 0, 16'h8000);
      end
      for (int k = 0; k < 4; k++)
        if (dr_queue[k].size() < 1 && (k != 2 || i % 7 == 0))
          push_update(k, k == 2 ? tile : 2 * urand(4) * 64 + urand(16), 16'h0100, k == 2 && i % 14 == 0 ? 16'h1000 : 16'hFFFF);
      step();
    end
    wait_quiet(1000);

    // R1: aligned requests every cycle, updates on every beat all to one bank
    measure_phase = 3;
    for (int i = 0; i < 600; i++) begin
      while (cc_queue.size() < 2)
        push_request(16 * urand(8), 8 * urand(8), 15, 7, 16'h2000 + urand(16'hC000));
      for (int k = 0; k < 4; k++)
        while (dr_queue[k].size() < 2)
          push_update(k, 2 * urand(16) * 64 + 4 * urand(16) + urand(2), urand(16'h8000), 16'h8000 + urand(16'h8000));
      step();
    end
    measure_phase = 0;
    wait_quiet(2000);
    rate = 100.0 * real'(phase_requests[3]) / real'(phase_cycles[3]);
    note($sformatf("updates all to one bank: cull rate %0.1f%%, latency %0d cycles", rate, phase_latency[3]));
    if (rate < 40.0 || phase_latency[3] > 32)
      fail($sformatf("updates on every beat to one bank: cull rate %0.1f%% latency %0d, the specification's bounds are 40%% and 32",
                     rate, phase_latency[3]));
    for (int k = 0; k < 4; k++)
      probe_tiles(k, 0, 48, 130);

    // R2: two queries on one volume, the draw waits on the younger
    for (int variant = 0; variant < 4; variant++) begin
      int sum0 = variant % 2 == 0 ? 0 : 300;
      int sum1 = variant % 2 == 0 ? 500 : 0;
      int id2 = -1;
      cmd_queue.push_back(cmd_begin(0));
      cmd_queue.push_back(cmd_end(0, 7));
      cmd_queue.push_back(cmd_begin(1));
      cmd_queue.push_back(cmd_end(1, 7));
      id = push_draw(7, 1'b1);
      wait_draw(id, 200);
      push_end_beats(0, sum0);
      if (variant >= 2) begin
        wait_results(n_qr + 1, 500);
        id2 = push_draw(7, 1'b1);
        wait_draw(id2, 200);
      end
      push_end_beats(1, sum1);
      wait_settled(1000);
      expect_kind(id, 2, "draw after two queries on one volume");
      expect_replay(id, sum1 != 0, "draw after two queries on one volume");
      if (id2 >= 0) begin
        expect_kind(id2, 2, "draw between the two retires");
        expect_replay(id2, sum1 != 0, "draw between the two retires");
      end
    end

    // R3: a draw on the retiring volume around the retire
    for (int i = 0; i < 31; i++)
      offsets[i] = 0;
    for (int nonzero = 0; nonzero < 2; nonzero++)
      for (int d = -4; d <= 26; d++) begin
        int slot = 30 + (d + 4) % 16;
        int bv = 200 + nonzero * 40 + d + 4;
        int beat_at = d < 0 ? -d : 0;
        int query;
        cmd_queue.push_back(cmd_begin(slot));
        cmd_queue.push_back(cmd_end(slot, bv));
        query = ends.size();
        for (int k = 0; k < 3; k++)
          push_count(k, slot, nonzero != 0 && k == 1 ? 9 : 0, 1'b1);
        wait_quiet(200);
        for (int j = 0; j <= beat_at + d + 1 || j <= beat_at + 1; j++) begin
          if (j == beat_at)
            push_count(3, slot, 0, 1'b1);
          if (j == beat_at + d)
            id = push_draw(bv, 1'b1);
          step();
        end
        wait_settled(500);
        if (query < ends.size() && ends[query].done) begin
          int offset = draws[draws.size() - 1].accepted - ends[query].retired;
          if (debug_verdicts)
            note($sformatf("retire case d %0d sum %0d: draw accepted %0d result %0d kind %0d", d, nonzero,
                           draws[draws.size() - 1].accepted, ends[query].retired, draws[draws.size() - 1].kind));
          if (offset >= -24 && offset <= 6)
            offsets[offset + 24]++;
        end
      end
    note($sformatf("draw acceptance minus result cycle, -24..6: %p", offsets));

    // the table must hold 16 speculative culls once the retires above are resolved
    cmd_queue.push_back(cmd_begin(50));
    cmd_queue.push_back(cmd_end(50, 300));
    for (int i = 0; i < 17; i++)
      id = push_draw(300, 1'b1);
    wait_quiet(500);
    for (int i = 0; i < 16; i++)
      expect_kind((id - 16 + i + 16384) % 16384, 2, "speculation table after the retire cases");
    expect_kind(id, 0, "draw with the speculation table full");
    push_end_beats(50, 1);
    wait_settled(1000);

    // R4: unaligned requests with a compare-direction change in each cycle of their flight
    for (int ly = 0; ly < 2; ly++)
      for (int tx = 5; tx <= 20; tx++) begin
        int k = tx % 4;
        int t = ly * 64 + tx / 4;
        if (k == 0 || k == 3)
          push_update(k, t, 16'h2000, 16'h6000);
        else
          push_update(k, t, 16'hA000, 16'hC000);
      end
    wait_quiet(500);
    begin
      int gap = 1;
      int next_change = cycle + 1;
      bit greater = 1'b0;
      for (int i = 0; i < 500; i++) begin
        while (cc_queue.size() < 2)
          push_request(5, cid, 15, 4, 16'h8000);
        if (cycle >= next_change) begin
          greater = !greater;
          cmd_queue.push_back(cmd_config(0, {30'd0, greater, 1'b1}));
          gap = gap % 12 + 1;
          next_change = cycle + gap;
        end
        step();
      end
    end
    cmd_queue.push_back(cmd_config(0, 32'h1));
    wait_quiet(1000);

    // R6: a retire waiting ahead of an end beat with samples
    for (int offset = -3; offset <= 12; offset++) begin
      cmd_queue.push_back(cmd_begin(40));
      cmd_queue.push_back(cmd_end(40, 400));
      cmd_queue.push_back(cmd_begin(41));
      cmd_queue.push_back(cmd_end(41, 401));
      for (int k = 0; k < 3; k++)
        push_count(k, 40, 0, 1'b1);
      for (int k = 1; k < 4; k++)
        push_count(k, 41, 0, 1'b1);
      wait_quiet(300);
      for (int j = 0; j <= offset + 6 || j <= 4; j++) begin
        if (j == 3)
          push_count(3, 40, 0, 1'b1);
        if (j == offset + 3) begin
          push_samples(0, 41, ones(17), 1'b0);
          push_samples(0, 41, ones(23), 1'b0);
          push_samples(0, 41, ones(40), 1'b1);
        end
        step();
      end
      wait_settled(500);
      if (ends[ends.size() - 1].sum != 42'd80)
        fail($sformatf("retire waiting ahead of the end beat, offset %0d: sum %0d", offset, ends[ends.size() - 1].sum));
    end

    // R6: reused slot with no samples in one slice
    for (int round = 0; round < 2; round++) begin
      cmd_queue.push_back(cmd_begin(42));
      cmd_queue.push_back(cmd_end(42, 402));
      for (int k = 0; k < 4; k++)
        push_count(k, 42, round == 1 && k == 2 ? 0 : 100 + k, 1'b1);
      wait_settled(500);
    end
    drain();
  endtask

  task automatic test_predicate();
    int id;
    int id2;
    int id3;
    int first;
    directed_defaults();
    wait_cycles(20);
    if (part != "all") begin
      release_order();
      drain();
      return;
    end

    // a draw inside an open query, predicated on an older ended query
    cmd_queue.push_back(cmd_begin(1));
    cmd_queue.push_back(cmd_end(1, 40));
    cmd_queue.push_back(cmd_begin(2));
    id = push_draw(40, 1'b1);
    wait_draw(id, 200);
    expect_kind(id, 0, "draw inside an open query");
    for (int k = 0; k < 4; k++)
      push_count(k, 2, 50 + k, 1'b0);
    cmd_queue.push_back(cmd_end(2, 41));
    id2 = push_draw(40, 1'b1);
    wait_draw(id2, 200);
    expect_kind(id2, 2, "draw after the open query ended");
    push_end_beats(1, 0);
    push_end_beats(2, 0);
    wait_settled(1000);
    expect_replay(id2, 1'b0, "draw on a query with sum zero");
    if (ends[ends.size() - 1].sum != 42'd206)
      fail($sformatf("samples of the draw rendered inside the open query: sum %0d, expected 206", ends[ends.size() - 1].sum));

    // a replay never comes before its verdict, with fe_ready low across the retire
    for (int round = 0; round < 3; round++) begin
      cmd_queue.push_back(cmd_begin(3));
      cmd_queue.push_back(cmd_end(3, 42));
      wait_quiet(200);
      fe_force = 0;
      id = push_draw(42, 1'b1);
      id2 = push_draw(42, 1'b1);
      wait_cycles(6 + round * 3);
      push_end_beats(3, 11);
      wait_cycles(60 + round * 20);
      fe_force = 1;
      wait_settled(1000);
      expect_kind(id, 2, "speculative cull held on fe_");
      expect_replay(id, 1'b1, "speculative cull held on fe_");
      expect_replay(id2, 1'b1, "speculative cull held on fe_");
    end

    // visibility bits: a zero sum culls, a later nonzero sum renders
    cmd_queue.push_back(cmd_begin(4));
    cmd_queue.push_back(cmd_end(4, 43));
    push_end_beats(4, 0);
    wait_settled(500);
    id = push_draw(43, 1'b1);
    id2 = push_draw(43, 1'b0);
    wait_settled(500);
    expect_kind(id, 1, "volume with sum zero");
    expect_kind(id2, 0, "unpredicated draw");
    cmd_queue.push_back(cmd_begin(4));
    cmd_queue.push_back(cmd_end(4, 43));
    push_end_beats(4, 1);
    wait_settled(500);
    id = push_draw(43, 1'b1);
    wait_settled(500);
    expect_kind(id, 0, "volume with a nonzero sum");

    // full speculation table, then replays of all sixteen
    cmd_queue.push_back(cmd_begin(5));
    cmd_queue.push_back(cmd_end(5, 44));
    cmd_queue.push_back(cmd_begin(6));
    cmd_queue.push_back(cmd_end(6, 45));
    first = next_id;
    for (int i = 0; i < 18; i++)
      id = push_draw(i < 10 ? 44 : 45, 1'b1);
    wait_quiet(500);
    for (int i = 0; i < 16; i++)
      expect_kind((first + i) % 16384, 2, "filling the speculation table");
    expect_kind((first + 16) % 16384, 0, "speculation table full");
    expect_kind((first + 17) % 16384, 0, "speculation table full");
    push_end_beats(5, 0);
    wait_settled(500);
    id = push_draw(45, 1'b1);
    wait_settled(500);
    expect_kind(id, 2, "speculation table after a release");
    push_end_beats(6, 64);
    wait_settled(500);
    for (int i = 10; i < 16; i++)
      expect_replay((first + i) % 16384, 1'b1, "replays after the table was full");
    expect_replay(id, 1'b1, "replays after the table was full");

    // full retire queue: 64 ended queries, then one more QUERY_END
    for (int s = 0; s < 64; s++) begin
      cmd_queue.push_back(cmd_begin(s));
      cmd_queue.push_back(cmd_end(s, 500 + s % 4));
    end
    cmd_queue.push_back(cmd_end(0, 600));
    wait_commands(n_commands + 129, 400, "64 queries and a QUERY_END");
    // configuration and clear pass the waiting QUERY_END, a DRAW takes the waiting entry and one more
    // command may stand in the port register
    cmd_queue.push_back(cmd_config(0, 32'h3));
    cmd_queue.push_back(cmd_clear());
    id = push_draw(600, 1'b1);
    id2 = push_draw(601, 1'b1);
    id3 = push_draw(602, 1'b1);
    first = n_commands + 3;
    wait_commands(first, 20, "CONFIG_WRITE, SUMMARY_CLEAR and DRAW behind a waiting QUERY_END");
    for (int i = 0; i < 300; i++) begin
      if (cc_queue.size() < 2)
        push_request(urand(256), urand(128), urand(16), urand(8), urand(65536));
      step();
      if (n_commands > first + 1 || (i >= 2 && cmd_ready)) begin
        fail($sformatf("cmd_ready high or %0d commands taken while a QUERY_END and a DRAW wait for a full retire queue (%0d cycles after)",
                       n_commands - first, i));
        break;
      end
    end
    wait_cycles(200);
    if (draw_kind[id] >= 0 || draw_kind[id2] >= 0)
      fail("draw behind the waiting QUERY_END decided before it");
    push_end_beats(0, 5);
    wait_results(n_qr + 1, 500);
    wait_quiet(500);
    expect_kind(id, 2, "draw behind the full retire queue");
    expect_kind(id2, 0, "second draw behind the full retire queue");
    expect_kind(id3, 0, "third draw behind the full retire queue");
    cmd_queue.push_back(cmd_config(0, 32'h1));
    for (int s = 1; s < 64; s++)
      push_end_beats(s, s % 3);
    wait_results(n_qr + 63, 3000);
    push_end_beats(0, 1);
    wait_settled(1000);
    expect_replay(id, 1'b1, "draw on a reused slot");

    // protocol model cases: a replayed draw is rendered outside every query
    cmd_queue.push_back(cmd_begin(10));
    id = push_draw(7, 1'b1);
    cmd_queue.push_back(cmd_end(10, 7));
    id2 = push_draw(7, 1'b1);
    cmd_queue.push_back(cmd_begin(11));
    wait_quiet(300);
    for (int k = 0; k < 4; k++)
      push_count(k, 10, 3, 1'b1);
    wait_settled(500);
    for (int k = 0; k < 4; k++) begin
      dr_queue[k].push_back(replay_beat(11));
      dr_queue[k].push_back(replay_beat(11));
    end
    wait_quiet(100);
    cmd_queue.push_back(cmd_end(11, 7));
    push_end_beats(11, 0);
    wait_settled(500);
    expect_kind(id, 0, "protocol case 1, first draw");
    expect_kind(id2, 2, "protocol case 1, second draw");
    expect_replay(id2, 1'b1, "protocol case 1, second draw");
    if (ends[ends.size() - 1].sum != 42'd0)
      fail("protocol case 1: slot 11 returned the replayed draw's samples");

    // protocol model cases: END behind a draw
    cmd_queue.push_back(cmd_begin(10));
    cmd_queue.push_back(cmd_begin(11));
    cmd_queue.push_back(cmd_end(10, 8));
    id = push_draw(8, 1'b1);
    cmd_queue.push_back(cmd_end(11, 8));
    wait_quiet(300);
    expect_kind(id, 0, "protocol case 3");
    push_end_beats(10, 5);
    push_end_beats(11, 6);
    wait_settled(500);
    expect_replay(id, 1'b0, "protocol case 3");

    // protocol model cases: draws inside open queries, on the same and on another volume
    for (int round = 0; round < 2; round++) begin
      int other = round == 0 ? 17 : 13;
      cmd_queue.push_back(cmd_begin(10));
      cmd_queue.push_back(cmd_begin(11));
      id = push_draw(17, 1'b1);
      cmd_queue.push_back(cmd_end(10, 17));
      id2 = push_draw(17, 1'b1);
      cmd_queue.push_back(cmd_end(11, other));
      wait_quiet(300);
      expect_kind(id, 0, "protocol case 4, first draw");
      expect_kind(id2, 0, "protocol case 4, second draw");
      for (int k = 0; k < 4; k++) begin
        push_count(k, 10, 2, 1'b1);
        push_count(k, 11, 4, 1'b1);
      end
      wait_settled(500);
    end

    // protocol model cases: two queries on one volume, the draw between the ENDs is rendered
    cmd_queue.push_back(cmd_begin(10));
    cmd_queue.push_back(cmd_begin(11));
    cmd_queue.push_back(cmd_end(10, 18));
    id = push_draw(18, 1'b1);
    cmd_queue.push_back(cmd_end(11, 18));
    id2 = push_draw(18, 1'b1);
    wait_quiet(300);
    expect_kind(id, 0, "protocol case 5, first draw");
    expect_kind(id2, 2, "protocol case 5, second draw");
    push_end_beats(10, 0);
    push_end_beats(11, 9);
    wait_settled(500);
    expect_replay(id2, 1'b1, "protocol case 5, second draw");

    // protocol model cases: replay behind a stalled verdict
    cmd_queue.push_back(cmd_begin(10));
    id = push_draw(19, 1'b1);
    cmd_queue.push_back(cmd_end(10, 19));
    wait_quiet(300);
    fe_force = 0;
    id2 = push_draw(19, 1'b1);
    wait_cycles(3);
    push_end_beats(10, 7);
    wait_cycles(50);
    fe_force = 1;
    wait_settled(500);
    expect_kind(id2, 2, "protocol case 6");
    expect_replay(id2, 1'b1, "protocol case 6");

    // the retire sequence number wraps modulo 64
    for (int i = 0; i < 8; i++) begin
      cmd_queue.push_back(cmd_begin(i));
      cmd_queue.push_back(cmd_end(i, 700));
      push_end_beats(i, i);
    end
    wait_settled(1000);

    // every visibility bit written zero, one and zero again, then reset, each time read by a draw
    for (int pass = 0; pass < 4; pass++) begin
      if (pass < 3)
        for (int first = 0; first < 1024; first += 64) begin
          for (int s = 0; s < 64; s++) begin
            cmd_queue.push_back(cmd_begin(s));
            cmd_queue.push_back(cmd_end(s, first + s));
          end
          for (int s = 0; s < 64; s++)
            push_end_beats(s, pass % 2);
          wait_results(n_qr + 64, 2000);
        end
      else begin
        reset_left = 4;
        wait_cycles(12);
      end
      wait_settled(1000);
      first = next_id;
      for (int bv = 0; bv < 1024; bv++)
        void'(push_draw(bv, 1'b1));
      wait_settled(4000);
      for (int bv = 0; bv < 1024; bv++)
        expect_kind((first + bv) % 16384, pass == 0 || pass == 2 ? 1 : 0, "visibility bit");
    end
    release_order();
    drain();
  endtask

  // The front end matches a result to the speculative culls that it holds by seq alone. A result must
  // therefore follow the culls of its own query on fe_, and must wait for the replays of the query 64
  // retires earlier, while fe_ready is low. A result waiting for qr_ keeps its seq from a new QUERY_END.
  task automatic release_order();
    int id;
    int first;
    int taken;
    int query;
    int rise;
    int reuse;
    int base;
    int results;
    int decided;
    wait_settled(1000);

    // six speculative culls held on fe_ while their query retires with a zero sum
    if (part == "all" || part == "release_culls") begin
      fe_force = 0;
      query = ends.size();
      cmd_queue.push_back(cmd_end(38, 89));
      first = next_id;
      repeat (6)
        void'(push_draw(89, 1'b1));
      wait_cycles(20);
      push_end_beats(38, 0);
      wait_cycles(100);
      fe_force = 1;
      rise = cycle;
      wait_settled(1000);
      expect_kind(first, 2, "speculative culls held on fe_ across their retire");
      if (!ends[query].done)
        fail("speculative culls held on fe_ across their retire: no result");
      else
        note($sformatf("release order: fe_ready high from cycle %0d, result seq %0d taken in cycle %0d",
                       rise, ends[query].seq, ends[query].taken));
    end

    // a replay held on fe_ while 63 more queries retire, then a query with its seq
    if (part == "all" || part == "release_replay") begin
      query = ends.size();
      cmd_queue.push_back(cmd_end(13, 858));
      fe_force = 0;
      id = push_draw(858, 1'b1);
      wait_draw(id, 200);
      taken = n_speculative;
      fe_force = 1;
      step();
      fe_force = 0;
      expect_kind(id, 2, "replay held across 64 retires");
      if (n_speculative != taken + 1)
        fail("replay held across 64 retires: the speculative cull was not taken in the cycle with fe_ready high");
      push_end_beats(13, 31);
      wait_results(n_qr + 1, 500);
      for (int s = 0; s < 64; s++)
        if (s != 13) begin
          cmd_queue.push_back(cmd_end(s, 600 + s));
          push_end_beats(s, 0);
        end
      wait_results(n_qr + 63, 3000);
      cmd_queue.push_back(cmd_end(33, 859));
      push_end_beats(33, 0);
      wait_cycles(100);
      fe_force = 1;
      rise = cycle;
      wait_settled(1000);
      if (ends[ends.size() - 1].seq != ends[query].seq)
        fail($sformatf("replay held across 64 retires: seq %0d and %0d", ends[query].seq, ends[ends.size() - 1].seq));
      else
        note($sformatf("release order: fe_ready high from cycle %0d, second result seq %0d taken in cycle %0d",
                       rise, ends[query].seq, ends[ends.size() - 1].taken));
      expect_replay(id, 1'b1, "replay held across 64 retires");
    end

    // a full retire queue on a held qr_, then a QUERY_END and a predicated draw that would reuse the
    // seq of the head's result
    if (part == "all" || part == "release_reuse") begin
      wait_retired(1000);
      qr_force = 0;
      query = ends.size();
      results = n_qr;
      for (int s = 0; s < 64; s++)
        cmd_queue.push_back(cmd_end((21 + s) % 64, s == 0 ? 871 : 800 + s));
      wait_commands(n_commands + 64, 400, "seq reuse: 64 QUERY_END commands");
      base = n_commands;
      reuse = ends.size();
      cmd_queue.push_back(cmd_end(21, 872));
      id = push_draw(872, 1'b1);
      first = push_draw(873, 1'b0);
      void'(push_draw(873, 1'b0));
      wait_cycles(40);

      // the queue is full, so the QUERY_END, the draw and one more command wait
      if (n_commands - base != 3 || cmd_ready || draw_kind[id] >= 0 || n_qr != results)
        fail($sformatf("seq reuse: with 64 queries queued, %0d of 4 commands taken, cmd_ready %b, draw %0d kind %0d, %0d results",
                       n_commands - base, cmd_ready, id, draw_kind[id], n_qr - results));

      // the head retires and its result waits on qr_
      push_end_beats(21, 4);
      wait_results(results + 1, 500);
      wait_cycles(100);
      if (!qr_valid || ends[query].taken >= 0)
        fail($sformatf("seq reuse: result seq %0d left qr_ with qr_ready low", ends[query].seq));
      if (draw_kind[id] >= 0 || n_commands - base != 3 || cmd_ready)
        fail($sformatf("seq reuse: result seq %0d waits on qr_, yet the QUERY_END that reuses its seq went on (draw %0d kind %0d, %0d of 4 commands taken, cmd_ready %b)",
                       ends[query].seq, id, draw_kind[id], n_commands - base, cmd_ready));

      // release the result, then retire the rest with a nonzero sum for the reused seq
      qr_force = 1;
      wait_draw(id, 500);
      decided = -1;
      foreach (draws[i])
        if (draws[i].id == id)
          decided = draws[i].first_valid;
      for (int s = 22; s < 64 + 21; s++)
        push_end_beats(s % 64, 0);
      push_end_beats(21, 9);
      wait_results(results + 65, 3000);
      wait_settled(1000);
      if (ends[reuse].seq != ends[query].seq)
        fail($sformatf("seq reuse: the QUERY_END behind 64 others has seq %0d, the head had %0d", ends[reuse].seq, ends[query].seq));
      if (ends[query].taken < 0 || decided < 0 || ends[query].taken >= decided)
        fail($sformatf("seq reuse: draw %0d decided in cycle %0d, result seq %0d taken in cycle %0d",
                       id, decided, ends[query].seq, ends[query].taken));
      else
        note($sformatf("seq reuse: result seq %0d waited on qr_ from cycle %0d to %0d, draw %0d on the new query decided in cycle %0d",
                       ends[query].seq, ends[query].retired, ends[query].taken, id, decided));
      expect_kind(id, 2, "seq reuse");
      expect_replay(id, 1'b1, "seq reuse");
      expect_kind(first, 0, "seq reuse, draw behind");
    end
  endtask

  task automatic test_backpressure();
    int accepted;
    traffic_defaults();
    wait_cycles(300);

    // cc_vrd_ready low for long
    vrd_force = 0;
    pm_request = 1000;
    wait_cycles(300);
    accepted = n_requests;
    wait_cycles(100);
    if (n_requests != accepted || cc_req_ready)
      fail($sformatf("cc_req_ready still taking requests with cc_vrd_ready low for 400 cycles (%0d outstanding)", cull_pending.size()));
    vrd_force = -1;
    pm_request = 600;
    wait_cycles(200);

    // fe_ready low for long
    fe_force = 0;
    w_draw = 200;
    wait_cycles(400);
    if (!cmd_busy || cmd_ready)
      fail("commands still taken with fe_ready low for 400 cycles");
    fe_force = -1;
    w_draw = 50;
    wait_cycles(200);

    // qr_ready low for long
    qr_force = 0;
    w_begin = 40;
    w_end = 40;
    max_open = 8;
    end_delay = 20;
    wait_cycles(500);
    qr_force = -1;
    wait_cycles(200);

    // every output held low together
    vrd_force = 0;
    fe_force = 0;
    qr_force = 0;
    wait_cycles(300);
    traffic_defaults();
    hold_pm = 10;
    hold_max = 300;
    wait_cycles(600);
    drain();
    slice_backpressure();
    held_query_commands();
  endtask

  // a 16 x 8 request at an odd local column needs a second bank cycle in every slice
  function automatic void push_second_cycle_request(bit greater);
    int z = greater ? 16'h0F00 + urand(16'h1200) : 16'h3F00 + urand(16'h1200);
    push_request(4 + 8 * urand(8), urand(25), 15, 7, z);
  endfunction

  // The slices hold requests in their FIFOs when a request needs a second bank cycle and when a nearly
  // full update buffer takes every other cycle for a drain. The credits keep one request in flight, so
  // seven of the eight entries fill.
  task automatic slice_backpressure();
    directed_defaults();

    // summaries of the request area
    for (int ly = 0; ly < 8; ly++)
      for (int lx = 0; lx < 20; lx++)
        for (int k = 0; k < 4; k++)
          push_update(k, ly * 64 + lx, 16'h1000 + urand(16'h1000), 16'h4000 + urand(16'h1000));
    wait_quiet(2000);
    wait_cycles(UPDATE_WINDOW);

    // requests every cycle, updates outside the request area on every beat
    for (int i = 0; i < 400; i++) begin
      if (i == 200)
        cmd_queue.push_back(cmd_config(0, 32'h3));
      while (cc_queue.size() < 2)
        push_second_cycle_request(i >= 200);
      for (int k = 0; k < 4; k++)
        if (dr_queue[k].size() < 2)
          push_update(k, (16 + urand(16)) * 64 + urand(64), urand(16'h4000), 16'h4000 + urand(16'hC000));
      step();
    end
    cmd_queue.push_back(cmd_config(0, 32'h1));
    for (int i = 0; i < 100; i++) begin
      while (cc_queue.size() < 2)
        push_second_cycle_request(1'b0);
      step();
    end

    // four clears in consecutive cycles while the FIFOs hold requests of the epoch before them
    for (int i = 0; i < 4; i++)
      cmd_queue.push_back(cmd_clear());
    for (int i = 0; i < 60; i++) begin
      while (cc_queue.size() < 2)
        push_second_cycle_request(1'b0);
      step();
    end
    wait_quiet(1000);
    drain();
  endtask

  // query commands behind a held command
  int held_ids [$];

  function automatic void push_held_draw();
    held_ids.push_back(push_draw(urand(1024), 1'b0));
  endfunction

  // Every command taken and cmd_ready low: the last one stands in the port register and the one before
  // it in the waiting entry. This needs the third command to be taken before cmd_ready falls, which the
  // interface allows and the back-to-back offers here give.
  function automatic bit path_full();
    return !cmd_busy && cmd_queue.size() == 0 && !cmd_ready;
  endfunction

  function automatic void check_held(int verdicts, string what);
    foreach (held_ids[i])
      expect_kind(held_ids[i], 0, what);
    if (n_fe - n_replays - verdicts != held_ids.size())
      fail($sformatf("%s: %0d draw verdicts on fe_ for %0d draws", what, n_fe - n_replays - verdicts, held_ids.size()));
    held_ids.delete();
  endfunction

  // A QUERY_BEGIN or QUERY_END that waits behind a held command gives no verdict on fe_ when it goes
  // on. The hold is lifted for good, not for one cycle, so that fe_ has room for a draw in the cycle in
  // which the query command leaves. The number of draws ahead of it grows until it is seen waiting.
  task automatic held_query_commands();
    directed_defaults();

    // behind a draw on a held fe_
    for (int ended = 0; ended < 2; ended++) begin
      string command = ended != 0 ? "QUERY_END" : "QUERY_BEGIN";
      int reached = 0;
      for (int lead = 1; lead <= 16 && reached == 0; lead++) begin
        int slot = 40 + lead;
        int verdicts;
        string what = $sformatf("%s behind %0d draws on a held fe_", command, lead);
        if (ended != 0)
          cmd_queue.push_back(cmd_begin(slot));
        wait_quiet(300);
        verdicts = n_fe - n_replays;
        fe_force = 0;
        repeat (lead)
          push_held_draw();
        cmd_queue.push_back(ended != 0 ? cmd_end(slot, 200 + lead) : cmd_begin(slot));
        push_held_draw();
        wait_cycles(30);
        if (path_full()) begin
          reached++;
          note($sformatf("%s stands in the waiting entry", what));
        end
        fe_force = 1;
        wait_quiet(300);
        check_held(verdicts, what);
        if (ended == 0)
          cmd_queue.push_back(cmd_end(slot, 200 + lead));
        push_end_beats(slot, lead % 3);
        wait_settled(500);
      end
      if (reached == 0)
        fail($sformatf("no %s stood in the waiting entry behind a draw on a held fe_", command));
    end

    // Behind a QUERY_END that waits for a full retire queue, with fe_ free. The two QUERY_END commands
    // are for slots that are not open, so the queue holds them once the first two queries retire.
    begin
      string what = "QUERY_END behind a QUERY_END that waits for a full retire queue";
      int verdicts = n_fe - n_replays;
      for (int s = 0; s < 64; s++) begin
        cmd_queue.push_back(cmd_begin(s));
        cmd_queue.push_back(cmd_end(s, 300 + s));
      end
      wait_commands(n_commands + 128, 400, what);
      cmd_queue.push_back(cmd_end(0, 400));
      cmd_queue.push_back(cmd_end(1, 401));
      push_held_draw();
      wait_cycles(30);
      if (!path_full())
        fail($sformatf("%s: the commands behind it did not wait", what));
      for (int s = 0; s < 64; s++)
        push_end_beats(s, s % 3);
      wait_results(n_qr + 64, 1000);
      push_end_beats(0, 1);
      push_end_beats(1, 0);
      wait_settled(500);
      check_held(verdicts, what);
    end
    drain();
  endtask

  // speculate_disable
  localparam int HIDDEN_BV = 900;
  localparam int SHOWN_BV = 901;

  string part;
  int fe_room;
  int n_writes_behind_draws;
  int case_ids [$];
  int case_kinds [$];

  function automatic logic [63:0] cmd_mode(bit off);
    logic [31:0] value = idle_junk ? rnd64()[31:0] : 32'd0;
    value[2:0] = {off, 2'b01};
    return cmd_config(0, value);
  endfunction

  function automatic void push_pending(int slot, int bv);
    cmd_queue.push_back(cmd_begin(slot));
    cmd_queue.push_back(cmd_end(slot, bv));
  endfunction

  function automatic void push_case_draw(int bv, bit predicated, int kind);
    case_ids.push_back(push_draw(bv, predicated));
    case_kinds.push_back(kind);
  endfunction

  // mostly predicated draws on the pending volume, now and then one that the bit must leave alone
  function automatic void case_draw(int bv, bit off);
    case (urand(10))
      7: push_case_draw(bv, 1'b0, 0);
      8: push_case_draw(HIDDEN_BV, 1'b1, 1);
      9: push_case_draw(SHOWN_BV, 1'b1, 0);
      default: push_case_draw(bv, 1'b1, off ? 0 : 2);
    endcase
  endfunction

  // unpredicated draws that take every place on a held fe_, so that the draws behind them wait in the
  // command path
  function automatic void push_fillers();
    repeat (fe_room)
      push_case_draw(SHOWN_BV, 1'b0, 0);
  endfunction

  function automatic void check_case_kinds(string what);
    foreach (case_ids[i])
      expect_kind(case_ids[i], case_kinds[i], $sformatf("%s, draw %0d", what, i));
  endfunction

  function automatic void check_case_replays(string what, bit nonzero);
    foreach (case_ids[i])
      expect_replay(case_ids[i], case_kinds[i] == 2 && nonzero, $sformatf("%s, draw %0d", what, i));
    case_ids.delete();
    case_kinds.delete();
  endfunction

  // volume HIDDEN_BV gets a zero visibility bit
  task automatic speculate_setup();
    directed_defaults();
    cmd_queue.push_back(cmd_mode(1'b0));
    push_pending(63, HIDDEN_BV);
    push_end_beats(63, 0);
    wait_settled(500);
  endtask

  // Two writes and the draws before, between and after them are offered back to back while fe_ready
  // is low or mostly low, so that draws wait in the command path when a write is accepted.
  task automatic speculate_order();
    int round = 0;
    int behind = n_writes_behind_draws;
    speculate_setup();
    for (int polarity = 0; polarity < 2; polarity++)
      for (int style = 0; style < 2; style++)
        for (int n0 = 0; n0 <= 2; n0++)
          for (int n1 = 0; n1 <= 2; n1++)
            for (int n2 = 0; n2 <= 2; n2++) begin
              bit start = polarity == 1;
              int slot = round % 48;
              int bv = 40 + round % 8;
              bit nonzero = round % 3 != 0;
              string ready = style == 0 ? "low" : "random";
              string what = $sformatf("order, bit %0d then %0d then %0d, draws %0d %0d %0d, fe_ready %s",
                                      start, !start, start, n0, n1, n2, ready);
              cmd_queue.push_back(cmd_mode(start));
              cmd_queue.push_back(cmd_config(1 + urand(15), 32'hFFFF_FFFF));
              push_pending(slot, bv);
              wait_quiet(300);
              if (style == 0)
                fe_force = 0;
              else begin
                fe_force = -1;
                fe_ready_pm = 250;
              end
              push_fillers();
              repeat (n0)
                case_draw(bv, start);
              cmd_queue.push_back(cmd_mode(!start));
              repeat (n1)
                case_draw(bv, !start);
              cmd_queue.push_back(cmd_mode(start));
              repeat (n2)
                case_draw(bv, start);
              wait_cycles(10 + urand(16));
              fe_force = 1;
              wait_quiet(500);
              check_case_kinds(what);
              push_end_beats(slot, nonzero ? 1 + urand(40) : 0);
              wait_settled(500);
              check_case_replays(what, nonzero);
              round++;
            end
    behind = n_writes_behind_draws - behind;
    note($sformatf("order: %0d writes accepted while a draw waited in the command path", behind));
    if (behind < 20)
      fail($sformatf("order: only %0d writes accepted while a draw waited in the command path", behind));

    // the writes pass a QUERY_END that waits for a full retire queue, and the draws behind it follow them
    for (int polarity = 0; polarity < 2; polarity++) begin
      bit start = polarity == 1;
      string what = $sformatf("order behind a full retire queue, bit %0d then %0d then %0d", start, !start, start);
      cmd_queue.push_back(cmd_mode(start));
      for (int s = 0; s < 64; s++)
        push_pending(s, 500 + s % 4);
      wait_commands(n_commands + 129, 400, what);
      cmd_queue.push_back(cmd_end(0, 610));
      cmd_queue.push_back(cmd_mode(!start));
      push_case_draw(610, 1'b1, !start ? 0 : 2);
      cmd_queue.push_back(cmd_mode(start));
      push_case_draw(610, 1'b1, start ? 0 : 2);
      wait_cycles(100);
      push_end_beats(0, 5);
      wait_results(n_qr + 1, 500);
      wait_quiet(500);
      check_case_kinds(what);
      for (int s = 1; s < 64; s++)
        push_end_beats(s, s % 3);
      wait_results(n_qr + 63, 3000);
      push_end_beats(0, 1);
      wait_settled(1000);
      check_case_replays(what, 1'b1);
    end
    cmd_queue.push_back(cmd_mode(1'b0));
    wait_quiet(100);
  endtask

  // Draws, then query commands, offered while fe_ready is low. fe_ready then rises for one cycle at a
  // time, each time once the commands have stopped moving. Every transfer on fe_ makes room for one
  // more draw, and the query commands must go on as soon as no draw is ahead of them, so the number
  // of pulses needed grows by exactly one with each draw beyond those that fit at once. That number of
  // draws is kept in fe_room for the cases that need draws to wait in the command path.
  task automatic speculate_path();
    int fit = -1;
    speculate_setup();
    for (int lead = 1; lead <= 14; lead++) begin
      int pulses = 0;
      int last = -1;
      string what = $sformatf("query commands behind %0d draws on a held fe_", lead);
      push_pending(20, 95);
      wait_quiet(300);
      fe_force = 0;
      for (int i = 0; i < lead; i++)
        push_case_draw(95, 1'b1, 2);
      for (int s = 0; s < 3; s++)
        push_pending(21 + s, 96 + s);
      while (cmd_busy || cmd_queue.size() > 0) begin
        if (n_commands == last) begin
          if (pulses == lead) begin
            fail($sformatf("%s: commands still wait after %0d transfers on fe_", what, pulses));
            break;
          end
          fe_force = 1;
          step();
          fe_force = 0;
          pulses++;
        end
        last = n_commands;
        wait_cycles(30);
      end
      if (fit < 0 && pulses > 0)
        fit = lead - 1;
      if (fit >= 0 && pulses != lead - fit)
        fail($sformatf("%s: the query commands went on after %0d transfers on fe_, expected %0d since %0d draws fit at once",
                       what, pulses, lead - fit, fit));
      fe_force = 1;
      wait_quiet(300);
      check_case_kinds(what);
      for (int s = 20; s < 24; s++)
        push_end_beats(s, s == 20 ? 2 : 0);
      wait_settled(500);
      check_case_replays(what, 1'b1);
    end
    note($sformatf("draws that fit at once on a held fe_: %0d", fit));
    if (fit < 1 || fit > 12)
      fail($sformatf("query commands behind draws on a held fe_: %0d draws fit at once, the case needs 1 to 12", fit));
    fe_room = fit < 1 ? 1 : fit;
  endtask

  // Entries written before the bit is set resolve at their query's retire, one release or one replay
  // each, with the write placed from before the retire to after it. A second query keeps its entries
  // while the first retires, and retires with the bit still set in half of the rounds.
  task automatic speculate_table();
    int round = 0;
    int early [$];
    int second [$];
    speculate_setup();
    for (int nonzero = 0; nonzero < 2; nonzero++)
      for (int offset = -6; offset <= 24; offset += 2) begin
        int slot = (2 * round) % 48;
        int bv = 70 + 2 * (round % 4);
        int sum = nonzero != 0 ? 6 : 0;
        bit keep_set = round % 2 == 1;
        string what = $sformatf("table, bit set %0d cycles after the end beats, first sum %0d", offset, sum);
        early.delete();
        second.delete();
        cmd_queue.push_back(cmd_mode(1'b0));
        push_pending(slot, bv);
        push_pending(slot + 1, bv + 1);
        for (int i = 0; i < 3; i++)
          early.push_back(push_draw(bv, 1'b1));
        for (int i = 0; i < 2; i++)
          second.push_back(push_draw(bv + 1, 1'b1));
        wait_quiet(300);
        foreach (early[i])
          expect_kind(early[i], 2, what);
        foreach (second[i])
          expect_kind(second[i], 2, what);
        for (int j = 0; j <= 40; j++) begin
          if (j == 8)
            push_end_beats(slot, sum);
          if (j == 8 + offset) begin
            cmd_queue.push_back(cmd_mode(1'b1));
            void'(push_draw(bv, 1'b1));
            push_case_draw(bv + 1, 1'b1, 0);
          end
          if (j == 14 + offset && !keep_set) begin
            cmd_queue.push_back(cmd_mode(1'b0));
            void'(push_draw(bv, 1'b1));
            push_case_draw(bv + 1, 1'b1, 2);
          end
          step();
        end
        wait_settled(500);
        check_case_kinds(what);
        foreach (early[i])
          expect_replay(early[i], sum != 0, what);
        foreach (second[i])
          expect_replay(second[i], 1'b0, $sformatf("%s, before the second retire", what));
        push_end_beats(slot + 1, sum != 0 ? 0 : 4);
        wait_settled(500);
        foreach (second[i])
          expect_replay(second[i], sum == 0, $sformatf("%s, second query", what));
        check_case_replays($sformatf("%s, second query", what), sum == 0);
        round++;
      end

    // A full table keeps its sixteen entries while the bit is set and empties at the retire. Draws with
    // the bit set write nothing, so sixteen more fit once it is cleared.
    for (int nonzero = 0; nonzero < 2; nonzero++) begin
      string sum = nonzero != 0 ? "nonzero" : "zero";
      string what = $sformatf("full table with the bit set, sum %s", sum);
      cmd_queue.push_back(cmd_mode(1'b0));
      push_pending(10, 90);
      for (int i = 0; i < 16; i++)
        push_case_draw(90, 1'b1, 2);
      push_case_draw(90, 1'b1, 0);
      cmd_queue.push_back(cmd_mode(1'b1));
      push_case_draw(90, 1'b1, 0);
      wait_quiet(300);
      push_end_beats(10, nonzero != 0 ? 3 : 0);
      wait_settled(500);
      push_case_draw(90, 1'b1, nonzero != 0 ? 0 : 1);
      push_pending(11, 91);
      for (int i = 0; i < 5; i++)
        push_case_draw(91, 1'b1, 0);
      wait_quiet(300);
      check_case_kinds(what);
      check_case_replays(what, nonzero != 0);
      cmd_queue.push_back(cmd_mode(1'b0));
      for (int i = 0; i < 16; i++)
        push_case_draw(91, 1'b1, 2);
      push_case_draw(91, 1'b1, 0);
      wait_quiet(300);
      check_case_kinds($sformatf("%s, after the bit is cleared", what));
      push_end_beats(11, 2);
      wait_settled(500);
      check_case_replays($sformatf("%s, after the bit is cleared", what), 1'b1);
    end
  endtask

  // A write accepted from three cycles before to four after a draw. With fe_ held low and full, fe_ is
  // released from two cycles before to two after the write, which moves the waiting draw's decision
  // around it.
  task automatic speculate_timing();
    int round = 0;
    speculate_setup();
    for (int polarity = 0; polarity < 2; polarity++)
      for (int offset = -3; offset <= 4; offset++)
        for (int free_at = -3; free_at <= 2; free_at++) begin
          bit start = polarity == 1;
          int slot = round % 48;
          int bv = 80 + round % 8;
          bit nonzero = round % 2 == 0;
          bit held = free_at > -3;
          string ready = held ? $sformatf("fe_ released %0d cycles after the write", free_at) : "fe_ free";
          string what = $sformatf("timing, bit %0d then %0d, write %0d cycles after the draw, %s", start, !start, offset, ready);
          if (offset == 0)
            continue;
          cmd_queue.push_back(cmd_mode(start));
          push_pending(slot, bv);
          wait_quiet(300);
          if (held) begin
            fe_force = 0;
            push_fillers();
          end
          for (int j = -4; j <= 8; j++) begin
            if (j == offset) begin
              cmd_queue.push_back(cmd_mode(!start));
              if (offset > 0)
                push_case_draw(bv, 1'b1, !start ? 0 : 2);
            end
            if (j == 0)
              push_case_draw(bv, 1'b1, (offset < 0 ? !start : start) ? 0 : 2);
            if (held && j == offset + free_at)
              fe_force = 1;
            step();
          end
          fe_force = 1;
          wait_quiet(300);
          check_case_kinds(what);
          push_end_beats(slot, nonzero ? 3 : 0);
          wait_settled(500);
          check_case_replays(what, nonzero);
          round++;
        end
    cmd_queue.push_back(cmd_mode(1'b0));
    wait_quiet(100);
  endtask

  // The bit reads 0 after every reset, also when a write sets it in the last cycles before the reset
  // and when draws wait on a held fe_ at the reset.
  task automatic speculate_reset();
    for (int round = 0; round < 8; round++) begin
      int bv = 120 + round;
      string ready = round % 2 == 0 ? "held low" : "free";
      string what = $sformatf("reset %0d cycles after a write that sets the bit, fe_ %s", round / 2, ready);
      directed_defaults();
      cmd_queue.push_back(cmd_mode(1'b1));
      push_pending(1, bv);
      push_case_draw(bv, 1'b1, 0);
      wait_quiet(300);
      check_case_kinds($sformatf("%s, before the reset", what));
      case_ids.delete();
      case_kinds.delete();
      fe_force = round % 2 == 0 ? 0 : 1;
      if (round % 2 == 0)
        repeat (fe_room)
          void'(push_draw(SHOWN_BV, 1'b0));
      void'(push_draw(bv, 1'b1));
      wait_commands(n_commands + cmd_queue.size() + int'(cmd_busy), 100, what);
      cmd_queue.push_back(cmd_mode(1'b1));
      void'(push_draw(bv, 1'b1));
      wait_cycles(round / 2);
      reset_left = 4;
      wait_cycles(4);
      fe_force = 1;

      // the first commands after the reset
      push_pending(2, bv + 10);
      push_case_draw(bv + 10, 1'b1, 2);
      if (round % 4 == 3) begin
        cmd_queue.push_back(cmd_mode(1'b1));
        push_case_draw(bv + 10, 1'b1, 0);
      end
      wait_quiet(300);
      check_case_kinds($sformatf("%s, after the reset", what));
      push_end_beats(2, round % 3);
      wait_settled(500);
      check_case_replays($sformatf("%s, after the reset", what), round % 3 != 0);
      cmd_queue.push_back(cmd_mode(1'b0));
      wait_quiet(100);
    end
  endtask

  // Random traffic that writes the bit often, with fe_ and the other outputs held for stretches.
  // With one slot open at most, many draws find a pending query and no open slot.
  task automatic speculate_random();
    traffic_defaults();
    w_config = 25;
    pm_disable = 500;
    max_open = 1;
    end_delay = 60;
    fe_ready_pm = 500;
    hold_pm = 15;
    hold_max = 40;
    wait_cycles(run_cycles / 2);
    drain();
  endtask

  // The workload twice from one seed, with draws between each query's end and the next begin, which
  // are culled speculatively in the first pass and must be rendered in the second, with the bit set.
  // Coarse cull and sample counting must not notice.
  task automatic speculate_workload();
    real cull_rate [2];
    real update_rate [2];
    real sample_rate [2];
    int kinds [2][4];
    for (int pass = 0; pass < 2; pass++) begin
      reset_left = 4;
      wait_cycles(4);
      directed_defaults();
      idle_junk = 1'b0;
      seed_rng(seed + 1000);
      clear_phases();
      work_gap = 3;
      cmd_queue.push_back(cmd_mode(pass == 1));
      for (int k = 0; k < 4; k++)
        kinds[pass][k] = n_kinds[k];
      workload_traffic(2000);
      for (int k = 0; k < 4; k++)
        kinds[pass][k] = n_kinds[k] - kinds[pass][k];
      work_gap = 0;
      cull_rate[pass] = 100.0 * real'(phase_requests[1]) / real'(phase_cycles[1]);
      update_rate[pass] = 100.0 * real'(phase_requests[2]) / real'(phase_cycles[2]);
      sample_rate[pass] = 100.0 * real'(phase_beats[1]) / real'(4 * phase_cycles[1]);
      note($sformatf("workload with speculate_disable %0d: cull rate %0.1f%%, with updates %0.1f%%, sample rate %0.1f%%, latency %0d and %0d, fe kinds %p",
                     pass, cull_rate[pass], update_rate[pass], sample_rate[pass], phase_latency[1], phase_latency[2], kinds[pass]));
      if (phase_requests[1] != phase_cycles[1] || phase_latency[1] != 7 || phase_fastest[1] != 7)
        fail($sformatf("workload with speculate_disable %0d: %0d requests in %0d cycles, latency %0d to %0d",
                       pass, phase_requests[1], phase_cycles[1], phase_fastest[1], phase_latency[1]));
      if (update_rate[pass] < 40.0 || phase_latency[2] > 32)
        fail($sformatf("workload with speculate_disable %0d and updates: cull rate %0.1f%% latency %0d",
                       pass, update_rate[pass], phase_latency[2]));
      for (int k = 0; k < 4; k++)
        if (phase_stalls[1][k] > phase_results[1] + 2)
          fail($sformatf("workload with speculate_disable %0d: link %0d refused %0d beats around %0d readouts",
                         pass, k, phase_stalls[1][k], phase_results[1]));
    end
    if (kinds[0][2] == 0 || kinds[0][3] == 0)
      fail($sformatf("workload without speculate_disable: %0d speculative culls and %0d replays, the case needs both",
                     kinds[0][2], kinds[0][3]));
    if (kinds[1][2] != 0 || kinds[1][3] != 0)
      fail($sformatf("workload with speculate_disable: %0d speculative culls and %0d replays", kinds[1][2], kinds[1][3]));
    if (update_rate[1] < update_rate[0] - 1.0 || sample_rate[1] < sample_rate[0] - 0.5)
      fail($sformatf("workload with speculate_disable: cull rate with updates %0.1f%% and sample rate %0.1f%%, %0.1f%% and %0.1f%% without",
                     update_rate[1], sample_rate[1], update_rate[0], sample_rate[0]));
  endtask

  task automatic test_speculate();
    speculate_path();
    if (part == "all" || part == "order")
      speculate_order();
    if (part == "all" || part == "table")
      speculate_table();
    if (part == "all" || part == "timing")
      speculate_timing();
    if (part == "all" || part == "reset")
      speculate_reset();
    if (part == "all" || part == "random")
      speculate_random();
    if (part == "all" || part == "workload")
      speculate_workload();
    drain();
  endtask

`ifdef COUNT_PRELOAD
  localparam int CARRY_SLOTS = 33;

  // counter words for ocu_count_loader, applied at each count_load event
  event count_load;
  bit load_enable [4][64];
  logic [39:0] load_value [4][64];

  function automatic void preload_count(int k, int slot, logic [39:0] value);
    load_enable[k][slot] = 1'b1;
    load_value[k][slot] = value;
    count[k][slot] = value;
  endfunction

  // Slot s starts just below 2^(8 + s) in every slice and counts across it, from the carry out of the
  // popcount bits up to saturation. The first beat after a readout writes its popcount alone, so every
  // slot gets a priming beat before its counter word is loaded.
  task automatic test_count_carry();
    directed_defaults();
    wait_cycles(20);

    // priming beats
    for (int s = 0; s <= CARRY_SLOTS; s++) begin
      cmd_queue.push_back(cmd_begin(s));
      for (int k = 0; k < 4; k++)
        push_samples(k, s, ones(1 + k), 1'b0);
    end
    wait_quiet(1000);
    wait_cycles(20);

    // counter words 1 to 128 below the power of two, the last slot at the maximum
    for (int s = 0; s <= CARRY_SLOTS; s++)
      for (int k = 0; k < 4; k++) begin
        logic [40:0] below = 41'(1 + 21 * k + 64 * (s % 2));
        preload_count(k, s, s < CARRY_SLOTS ? 40'((41'd1 << (8 + s)) - below) : COUNT_MAX);
      end
    -> count_load;
    step();

    // The first beat reads the loaded word. Odd slots cross on the second beat, which takes the count
    // from the add, write or forward path at beat distances 1, 2 and 3.
    for (int s = 0; s <= CARRY_SLOTS; s++)
      cmd_queue.push_back(cmd_end(s, 800 + s));
    for (int k = 0; k < 4; k++)
      for (int s = 0; s <= CARRY_SLOTS; s++) begin
        push_samples(k, s, ones(64), 1'b0);
        for (int gap = 0; gap < s % 3; gap++)
          dr_queue[k].push_back(beat_base());
        push_samples(k, s, ones(64), 1'b0);
        push_samples(k, s, random_mask(), 1'b1);
      end
    wait_settled(3000);
    drain();
  endtask
`endif

  // vectors written by the reference model
  logic [127:0] vectors [65536];
  bit vector_mode;
  logic [23:0] vector_verdicts [$];
  logic [31:0] vector_fe [$];
  logic [31:0] vector_replays [$];
  logic [63:0] vector_results [$];

  function automatic void vector_output(int kind, logic [63:0] d);
    if (!vector_mode)
      return;
    case (kind)
      0: begin
        if (vector_verdicts.size() == 0 || vector_verdicts[0] != d[23:0])
          fail($sformatf("vectors: verdict %h, expected %h", d[23:0], vector_verdicts.size() > 0 ? vector_verdicts[0] : 24'hx));
        if (vector_verdicts.size() > 0)
          void'(vector_verdicts.pop_front());
      end
      1: begin
        int found = -1;
        if (d[31:30] == 2'd3) begin
          // replays of one retire in any order, retires in order
          foreach (vector_replays[i])
            if (found < 0 && vector_replays[i] == d[31:0] && vector_replays[i][29:24] == vector_replays[0][29:24])
              found = i;
          if (found < 0)
            fail($sformatf("vectors: replay %h not expected", d[31:0]));
          else
            vector_replays.delete(found);
        end else begin
          if (vector_fe.size() == 0 || vector_fe[0] != d[31:0])
            fail($sformatf("vectors: fe %h, expected %h", d[31:0], vector_fe.size() > 0 ? vector_fe[0] : 32'hx));
          if (vector_fe.size() > 0)
            void'(vector_fe.pop_front());
        end
      end
      default: begin
        if (vector_results.size() == 0 || vector_results[0] != d)
          fail($sformatf("vectors: query result %h, expected %h", d, vector_results.size() > 0 ? vector_results[0] : 64'hx));
        if (vector_results.size() > 0)
          void'(vector_results.pop_front());
      end
    endcase
  endfunction

  task automatic test_vectors(string file);
    int records;
    directed_defaults();
    for (int i = 0; i < 65536; i++)
      vectors[i] = 128'd0;
    $readmemh(file, vectors);
    if (vectors[0][127:124] != 4'hF || vectors[0][63:0] != 64'h4F43_5556_4543_5453) begin
      fail($sformatf("vectors: %s is missing or has no header", file));
      return;
    end
    records = int'(vectors[0][95:64]);
    vector_mode = 1'b1;
    for (int i = 1; i < records; i++) begin
      logic [127:0] r = vectors[i];
      case (r[127:124])
        4'h1: cc_queue.push_back(r[47:0]);
        4'h2: cmd_queue.push_back(r[63:0]);
        4'h3: dr_queue[r[121:120]].push_back(r[117:0]);
        4'h4: wait_quiet(5000);
        4'h5: vector_verdicts.push_back(r[23:0]);
        4'h6: if (r[31:30] == 2'd3) vector_replays.push_back(r[31:0]); else vector_fe.push_back(r[31:0]);
        4'h7: vector_results.push_back(r[63:0]);
        4'h8: wait_settled(5000);
        4'h9: wait_cycles(int'(r[31:0]));
        4'hA: set_strap(int'(r[1:0]));
        4'hB: step();
        default: fail($sformatf("vectors: record %0d has an unknown type %h", i, r[127:124]));
      endcase
    end
    if (vectors[records][127:124] != 4'h0 || vectors[records - 1][127:124] == 4'h0)
      fail($sformatf("vectors: record count %0d does not match the file", records));
    drain();
    if (vector_verdicts.size() > 0 || vector_fe.size() > 0 || vector_replays.size() > 0 || vector_results.size() > 0)
      fail($sformatf("vectors: outputs missing: %0d verdicts, %0d fe, %0d replays, %0d results",
                     vector_verdicts.size(), vector_fe.size(), vector_replays.size(), vector_results.size()));
    note($sformatf("vectors: %0d records from %s", records, file));
    vector_mode = 1'b0;
  endtask

  // clock and run
  initial begin
    string vector_file;
    int cluster_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("cluster=%d", cluster_value))
      cluster_value = 0;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/cases/ocu_vectors.hex";
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = test_name == "workload" ? 2000 : (test_name == "cluster" ? 3200 : 8000);
    max_cycles = 60000;
    debug_verdicts = $test$plusargs("debug");
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("watch_slice=%d", watch_slice))
      watch_slice = -1;
    if (!$value$plusargs("watch_tile=%d", watch_tile))
      watch_tile = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -2;
    if (!$value$plusargs("part=%s", part))
      part = "all";
    fe_room = -1;
    n_writes_behind_draws = 0;
    seed_rng(seed);
    errors = 0;
    rising_seen = 1'b0;
    cycle = 1;
    cluster_id = 2'(cluster_value);
    cid = cluster_value;
    hot_bv = '{3, 7, 100, 511, 512, 1023};
    next_id = 0;
    for (int i = 0; i < 16384; i++) begin
      draw_kind[i] = -1;
      draw_replayed[i] = 1'b0;
    end
    for (int k = 0; k < 4; k++)
      n_link_beats[k] = 0;
    clear_phases();
    vrd_hold = 0;
    fe_hold = 0;
    qr_hold = 0;
    n_requests = 0;
    n_verdicts = 0;
    n_commands = 0;
    n_fe = 0;
    n_replays = 0;
    n_qr = 0;
    n_beats = 0;
    n_updates = 0;
    n_culls = 0;
    n_speculative = 0;
    for (int i = 0; i < 4; i++)
      n_kinds[i] = 0;
    work_gap = 0;
    region_x = 16 * urand(4);
    region_y = 8 * urand(4);
    started = 1'b0;
    vector_mode = 1'b0;
    reset_junk = 1'b0;
    reset_end_cycle = -1;
    ready_seen = 6'd0;
    cc_req_valid = 1'b0;
    cc_req_data = 48'd0;
    cmd_valid = 1'b0;
    cmd_data = 64'd0;
    dr_valid = 4'd0;
    for (int k = 0; k < 4; k++)
      dr_data[k] = 118'd0;
    cc_vrd_ready = 1'b0;
    fe_ready = 1'b0;
    qr_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    reset_outputs_state();
    model_reset();
    generator_reset();
    traffic_defaults();
    generator_on = 1'b0;

    // the first edge samples reset
    rst_n = 1'b0;
    reset_edge = 1'b1;
    reset_left = 7;
    clock_run = 1'b1;
    clk = 1'b0;
    started = 1'b1;
    fork
      forever begin
        #(period_ns / 2.0);
        if (clock_run || clk)
          clk = ~clk;
      end
      begin
        #(period_ns * real'(max_cycles + 2000));
        fail("watchdog: simulation time limit");
        $finish;
      end
    join_none
    wait_cycles(8);

    case (test_name)
      "workload": test_workload();
      "random": test_random(0);
      "random_stall": test_random(1);
      "random_config": test_random(2);
      "reset": test_reset();
      "cluster": test_cluster();
      "meet": test_meet();
      "review": test_review();
      "predicate": test_predicate();
      "backpressure": test_backpressure();
      "speculate": test_speculate();
      "vectors": test_vectors(vector_file);
`ifdef COUNT_PRELOAD
      "count_carry": test_count_carry();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    print_summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

`ifdef COUNT_PRELOAD
// Writes the bench's counter words into every instance of the register-file model. The extra bench
// that defines COUNT_PRELOAD binds it there, because the sign-off bench also runs on netlists and the
// mutant runs flatten the design into escaped names. The slice number is read from the instance path.
module ocu_count_loader;
  int slice = -1;

  initial begin
    string path = $sformatf("%m");
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice")
        slice = int'(path[i + 7]) - int'("0");
  end

  always @(ocu_tb.count_load)
    for (int slot = 0; slot < 64; slot++)
      if (slice >= 0 && ocu_tb.load_enable[slice][slot])
        fakeregfile_64x64.mem[slot] = {24'd0, ocu_tb.load_value[slice][slot]};
endmodule

bind fakeregfile_64x64 ocu_count_loader u_count_loader();
`endif
