module ocu_retire
  import ocu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,

  input  logic                             qend_valid,
  output logic                             qend_ready,
  input  logic [SLOT_BITS-1:0]             qend_slot,
  input  logic [BV_BITS-1:0]               qend_bv,

  input  logic [BV_BITS-1:0]               search_bv,
  output logic [RETIRE_DEPTH-1:0]          search_match,
  output logic [RETIRE_DEPTH-1:0]          search_younger,

  output logic                             rt_valid,
  output logic [SLOT_BITS-1:0]             rt_slot,
  input  logic [3:0]                       rc_valid,
  input  logic [3:0][COUNT_BITS-1:0]       rc_count,

  input  logic [3:0]                       slot_held,

  input  logic                             replay_busy,
  input  logic                             retire_tagged,
  input  logic                             draw_tagged,
  input  logic                             fe_tagged,
  input  logic                             replay_tagged,
  output logic                             retire_valid,
  output logic [SEQ_BITS-1:0]              retire_seq,
  output logic [BV_BITS-1:0]               retire_bv,
  output logic                             retire_visible,

  output logic                             retired_valid,
  output logic [SEQ_BITS-1:0]              retired_seq,
  output logic [BV_BITS-1:0]               retired_bv,
  output logic                             retired_visible,

  output logic                             qr_valid,
  input  logic                             qr_ready,
  output logic [QR_BITS-1:0]               qr_data
);

  typedef enum logic [1:0] {
    IDLE,
    ASK,
    ADD,
    READY
  } retire_state_t;

  logic [RETIRE_DEPTH-1:0] occupied;
  logic [RETIRE_DEPTH-1:0][SLOT_BITS-1:0] entry_slot;
  logic [RETIRE_DEPTH-1:0][BV_BITS-1:0] entry_bv;
  logic [SEQ_BITS-1:0] head;
  logic [SEQ_BITS-1:0] tail;
  logic [SEQ_BITS:0] count;
  logic [SEQ_BITS:0] count_next;
  logic push;
  logic result_waiting;

  retire_state_t state;
  logic slot_steady;
  logic [3:0] answer_valid;
  logic [3:0][COUNT_BITS-1:0] answer_count;
  logic [3:0] answered;
  logic [3:0][COUNT_BITS-1:0] slice_count;
  logic [1:0][COUNT_BITS:0] pair_sum;
  logic [SUM_BITS-1:0] sum;
  logic visible;
  logic issue;
  logic commit;

  // queue, indexed by sequence number. A result that waits for qr_ keeps its sequence number taken,
  // because a QUERY_END that reused it could tag draws that the front end would then take as released
  // by that result
  assign result_waiting = qr_valid || retire_valid;
  assign push = qend_valid && qend_ready;
  assign count_next = count + {{SEQ_BITS{1'b0}}, push} - {{SEQ_BITS{1'b0}}, retire_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      qend_ready <= 1'b0;
    end else begin
      tail <= tail + {{(SEQ_BITS-1){1'b0}}, push};
      head <= head + {{(SEQ_BITS-1){1'b0}}, retire_valid};
      count <= count_next;
      qend_ready <= !count_next[SEQ_BITS] && !(result_waiting && &count_next[SEQ_BITS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RETIRE_DEPTH; i++) begin
      if (!rst_n) begin
        occupied[i] <= 1'b0;
      end else if (push && tail == SEQ_BITS'(i)) begin
        occupied[i] <= 1'b1;
      end else if (retire_valid && head == SEQ_BITS'(i)) begin
        occupied[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RETIRE_DEPTH; i++) begin
      if (push && tail == SEQ_BITS'(i)) begin
        entry_slot[i] <= qend_slot;
        entry_bv[i] <= qend_bv;
      end
    end
  end

  // draw search; the head retiring in this cycle no longer counts
  always_comb begin
    for (int i = 0; i < RETIRE_DEPTH; i++) begin
      search_match[i] = occupied[i] && !(retire_valid && head == SEQ_BITS'(i)) && entry_bv[i] == search_bv;
      search_younger[i] = search_match[i] && i < tail;
    end
  end

  // the head's slot, loaded with the pop or push that changes the head
  always_ff @(posedge clk) begin
    if (push && count == {{SEQ_BITS{1'b0}}, retire_valid}) begin
      rt_slot <= qend_slot;
    end else if (retire_valid) begin
      rt_slot <= entry_slot[head + SEQ_BITS'(1)];
    end
  end

  // retire request for the head, once the last retire has popped and no depth-result port holds a
  // sample beat of its slot, since the slices cannot see those beats. slot_held is formed from the
  // rt_slot of the cycle before, so the head must have stood for a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_steady <= 1'b0;
    end else begin
      slot_steady <= count != '0 && !retire_valid;
    end
  end

  assign issue = state == IDLE && !retire_valid && slot_steady && slot_held == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rt_valid <= 1'b0;
    end else begin
      rt_valid <= issue;
      case (state)
        IDLE: begin
          if (issue) begin
            state <= ASK;
          end
        end
        ASK: begin
          if (&(answered | answer_valid)) begin
            state <= ADD;
          end
        end
        ADD: begin
          state <= READY;
        end
        READY: begin
          if (commit) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      retire_bv <= entry_bv[head];
    end
  end

  // slice answers land on plain registers first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= rc_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_count <= rc_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      answered <= '0;
    end else begin
      answered <= answered | answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (answer_valid[k]) begin
        slice_count[k] <= answer_count[k];
      end
    end
  end

  // sum in two adder levels
  always_ff @(posedge clk) begin
    if (state == ADD) begin
      pair_sum[0] <= {1'b0, slice_count[0]} + {1'b0, slice_count[1]};
      pair_sum[1] <= {1'b0, slice_count[2]} + {1'b0, slice_count[3]};
      visible <= |slice_count;
    end
  end

  assign sum = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};

  // commit decision; the retire takes effect in the next cycle from registers.
  // the front end reads the result as the release of every draw culled speculatively under its
  // sequence number, so the retire waits while a speculative cull or a replay with that number has
  // still to be taken on fe_, or while the draw in the decision stage may be culled under it.
  // a retire with replays to send also waits until the replays of earlier retires are out
  assign commit = state == READY && !qr_valid && !draw_tagged && !fe_tagged && !replay_tagged
                  && !(visible && replay_busy && retire_tagged);

  assign retire_seq = head;
  assign retire_visible = visible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      retired_valid <= 1'b0;
    end else begin
      retire_valid <= commit;
      retired_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retired_seq <= head;
    retired_bv <= retire_bv;
    retired_visible <= visible;
  end

  // query result port register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      qr_valid <= 1'b0;
    end else if (retire_valid) begin
      qr_valid <= 1'b1;
    end else if (qr_ready) begin
      qr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      qr_data <= {rt_slot, retire_bv, sum, head};
    end
  end

endmodule
