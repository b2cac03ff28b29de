module ocu_spec_table
  import ocu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  output logic                    full,
  output logic                    all_waiting,
  output logic [3:0]              free_entry,
  input  logic                    alloc_valid,
  input  logic [SEQ_BITS-1:0]     alloc_seq,
  input  logic [BV_BITS-1:0]      alloc_bv,
  input  logic [DRAW_ID_BITS-1:0] alloc_id,

  input  logic                    retire_valid,
  input  logic [SEQ_BITS-1:0]     retire_seq,
  input  logic                    retire_visible,
  input  logic                    draw_tagged,
  output logic                    retire_tagged,
  output logic                    fe_tagged,
  output logic                    replay_busy,

  input  logic                    accept_valid,
  input  logic [3:0]              accept_entry,

  output logic                    replay_valid,
  output logic [SEQ_BITS+BV_BITS+DRAW_ID_BITS-1:0] replay_data,
  input  logic                    replay_grant
);

  // entry state: waiting for its retire, replay due, cull verdict not yet taken on fe_
  logic [SPEC_ENTRIES-1:0] waiting;
  logic [SPEC_ENTRIES-1:0] replay;
  logic [SPEC_ENTRIES-1:0] unaccepted;
  logic [SPEC_ENTRIES-1:0][SEQ_BITS-1:0] entry_seq;
  logic [SPEC_ENTRIES-1:0][BV_BITS-1:0] entry_bv;
  logic [SPEC_ENTRIES-1:0][DRAW_ID_BITS-1:0] entry_id;

  logic [SPEC_ENTRIES-1:0] free;
  logic [SPEC_ENTRIES-1:0] seq_match;
  logic [SPEC_ENTRIES-1:0] retiring;
  logic [SPEC_ENTRIES-1:0] replay_ready;
  logic [SPEC_ENTRIES-1:0] replay_pick;
  logic [SPEC_ENTRIES-1:0] replay_entry;
  logic [SPEC_ENTRIES-1:0] replay_next;
  logic [SEQ_BITS+BV_BITS+DRAW_ID_BITS-1:0] replay_next_data;

  // the first set bit of four, given the lower three (3 when none of them is set)
  function automatic logic [1:0] first_of_four(input logic [2:0] lower);
    return lower[0] ? 2'd0 : lower[1] ? 2'd1 : lower[2] ? 2'd2 : 2'd3;
  endfunction

  function automatic logic [3:0] lowest_one(input logic [SPEC_ENTRIES-1:0] bits);
    logic [2:0] quad_any;
    logic [3:0][1:0] quad_index;
    logic [1:0] quad;
    for (int q = 0; q < 4; q++) begin
      quad_index[q] = first_of_four(bits[4*q +: 3]);
    end
    for (int q = 0; q < 3; q++) begin
      quad_any[q] = |bits[4*q +: 4];
    end
    quad = first_of_four(quad_any);
    return {quad, quad_index[quad]};
  endfunction

  // allocation
  assign free = ~(waiting | replay | unaccepted);
  assign full = ~|free;
  assign free_entry = lowest_one(free);

  // a table whose entries all wait for their retires stays full until the head retires. The flag
  // lags that retire by a cycle, in which no commit can be decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_waiting <= 1'b0;
    end else begin
      all_waiting <= &waiting;
    end
  end

  // retire scan
  always_comb begin
    for (int e = 0; e < SPEC_ENTRIES; e++) begin
      seq_match[e] = entry_seq[e] == retire_seq;
    end
  end

  assign retiring = waiting & seq_match;

  // entries on the head's sequence number that wait for the retire, and those whose verdict or
  // replay fe_ has not yet taken, each counting the draw deciding now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_tagged <= 1'b0;
      fe_tagged <= 1'b0;
    end else begin
      retire_tagged <= |retiring || draw_tagged;
      fe_tagged <= |(seq_match & (unaccepted | replay)) || draw_tagged;
    end
  end

  assign replay_busy = |replay;

  // replay candidate, one-hot and registered; the entry granted in this cycle is passed over
  assign replay_ready = replay & ~unaccepted;
  assign replay_pick = replay_ready & ~(replay_entry & {SPEC_ENTRIES{replay_grant}});

  always_comb begin
    logic [SPEC_ENTRIES-1:0] below;
    below = replay_pick << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    replay_next = replay_pick & ~below;
  end

  always_comb begin
    replay_next_data = '0;
    for (int e = 0; e < SPEC_ENTRIES; e++) begin
      replay_next_data = replay_next_data | ({entry_seq[e], entry_bv[e], entry_id[e]} & {(SEQ_BITS+BV_BITS+DRAW_ID_BITS){replay_next[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= |replay_pick;
    end
  end

  always_ff @(posedge clk) begin
    replay_entry <= replay_next;
    replay_data <= replay_next_data;
  end

  // entry state
  always_ff @(posedge clk) begin
    for (int e = 0; e < SPEC_ENTRIES; e++) begin
      if (!rst_n) begin
        waiting[e] <= 1'b0;
        replay[e] <= 1'b0;
        unaccepted[e] <= 1'b0;
      end else if (alloc_valid && free_entry == 4'(e)) begin
        waiting[e] <= 1'b1;
        replay[e] <= 1'b0;
        unaccepted[e] <= 1'b1;
      end else begin
        if (retire_valid && retiring[e]) begin
          waiting[e] <= 1'b0;
          replay[e] <= retire_visible;
        end else if (replay_grant && replay_entry[e]) begin
          replay[e] <= 1'b0;
        end
        if (accept_valid && accept_entry == 4'(e)) begin
          unaccepted[e] <= 1'b0;
        end
      end
    end
  end

  // entry data
  always_ff @(posedge clk) begin
    for (int e = 0; e < SPEC_ENTRIES; e++) begin
      if (alloc_valid && free_entry == 4'(e)) begin
        entry_seq[e] <= alloc_seq;
        entry_bv[e] <= alloc_bv;
        entry_id[e] <= alloc_id;
      end
    end
  end

endmodule
