module ocu_cmd_decode
  import ocu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    first_reset_n,
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [CMD_BITS-1:0]     cmd_data,
  output logic                    config_write_valid,
  output logic [3:0]              config_address,
  output logic [1:0]              config_value,
  output logic                    summary_clear_valid,
  output logic                    draw_valid,
  input  logic                    draw_ready,
  output logic [DRAW_ID_BITS-1:0] draw_id,
  output logic [BV_BITS-1:0]      draw_bv,
  output logic                    draw_predicated,
  output logic                    draw_speculate_disable,
  output logic                    qbegin_valid,
  output logic [SLOT_BITS-1:0]    qbegin_slot,
  output logic                    qend_valid,
  input  logic                    qend_ready,
  output logic [SLOT_BITS-1:0]    qend_slot,
  output logic [BV_BITS-1:0]      qend_bv
);

  logic                    port_valid;
  logic [3:0]              port_op;
  logic [BV_BITS-1:0]      port_bv;
  logic [SLOT_BITS-1:0]    port_slot;
  logic [3:0]              port_address;
  logic                    port_predicated;
  logic [DRAW_ID_BITS-1:0] port_low;

  logic                    port_draw;
  logic                    port_qbegin;
  logic                    port_qend;
  logic                    port_queued;
  logic                    port_enters;
  logic                    port_moves;

  logic                    head_valid;
  logic                    head_leaves;
  logic                    head_free;
  logic [BV_BITS-1:0]      head_bv;
  logic [SLOT_BITS-1:0]    head_slot;

  logic                    speculate_write;
  logic                    speculate_disable;

  logic                    wait_draw;
  logic                    wait_qbegin;
  logic                    wait_qend;
  logic                    wait_valid;
  logic                    wait_valid_next;
  logic [DRAW_ID_BITS-1:0] wait_id;
  logic [BV_BITS-1:0]      wait_bv;
  logic                    wait_predicated;
  logic                    wait_speculate_disable;
  logic [SLOT_BITS-1:0]    wait_slot;

  // port register; only the fields that some command uses are kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= (cmd_valid & cmd_ready) | (port_valid & ~port_moves);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      port_op <= cmd_data[CMD_OP_LSB +: 4];
      port_bv <= cmd_data[CMD_BV_LSB +: BV_BITS];
      port_slot <= cmd_data[CMD_SLOT_LSB +: SLOT_BITS];
      port_address <= cmd_data[CMD_ADDR_LSB +: 4];
      port_predicated <= cmd_data[CMD_PREDICATED_BIT];
      port_low <= cmd_data[CMD_DRAW_ID_LSB +: DRAW_ID_BITS];
    end
  end

  // decode
  assign port_draw = port_op == OP_DRAW;
  assign port_qbegin = port_op == OP_QUERY_BEGIN;
  assign port_qend = port_op == OP_QUERY_END;
  assign port_queued = port_valid & (port_draw | port_qbegin | port_qend);

  // configuration commands and unknown ops never wait, so a configuration
  // change cannot be held up behind a draw that the front end is not taking
  assign port_enters = port_queued & ~wait_valid;
  assign port_moves = ~port_queued | ~wait_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_write_valid <= 1'b0;
      summary_clear_valid <= 1'b0;
    end else begin
      config_write_valid <= port_valid & (port_op == OP_CONFIG_WRITE);
      summary_clear_valid <= port_valid & (port_op == OP_SUMMARY_CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    config_address <= port_address;
    config_value <= port_low[1:0];
  end

  // speculate_disable acts on draws, so it is written when the CONFIG_WRITE leaves the port
  // register, in command order; every draw is stamped with it as it leaves the port register
  assign speculate_write = port_valid & (port_op == OP_CONFIG_WRITE) & (port_address == REG_CULL_CONTROL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speculate_disable <= 1'b0;
    end else if (speculate_write) begin
      speculate_disable <= port_low[2];
    end
  end

  // decode register, the head of the queue to the predicate block
  assign head_valid = draw_valid | qbegin_valid | qend_valid;
  assign head_leaves = (draw_valid & draw_ready) | qbegin_valid | (qend_valid & qend_ready);
  assign head_free = ~head_valid | head_leaves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_valid <= 1'b0;
      qbegin_valid <= 1'b0;
      qend_valid <= 1'b0;
    end else if (head_free) begin
      if (wait_valid) begin
        draw_valid <= wait_draw;
        qbegin_valid <= wait_qbegin;
        qend_valid <= wait_qend;
      end else begin
        draw_valid <= port_enters & port_draw;
        qbegin_valid <= port_enters & port_qbegin;
        qend_valid <= port_enters & port_qend;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (wait_valid) begin
        draw_id <= wait_id;
        head_bv <= wait_bv;
        draw_predicated <= wait_predicated;
        draw_speculate_disable <= wait_speculate_disable;
        head_slot <= wait_slot;
      end else begin
        draw_id <= port_low;
        head_bv <= port_bv;
        draw_predicated <= port_predicated;
        draw_speculate_disable <= speculate_disable;
        head_slot <= port_slot;
      end
    end
  end

  assign draw_bv = head_bv;
  assign qend_bv = head_bv;
  assign qbegin_slot = head_slot;
  assign qend_slot = head_slot;

  // waiting entry, taken while the head is stalled
  assign wait_valid = wait_draw | wait_qbegin | wait_qend;
  assign wait_valid_next = ~head_free & (wait_valid | port_enters);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_draw <= 1'b0;
      wait_qbegin <= 1'b0;
      wait_qend <= 1'b0;
    end else if (wait_valid) begin
      if (head_free) begin
        wait_draw <= 1'b0;
        wait_qbegin <= 1'b0;
        wait_qend <= 1'b0;
      end
    end else begin
      wait_draw <= port_enters & ~head_free & port_draw;
      wait_qbegin <= port_enters & ~head_free & port_qbegin;
      wait_qend <= port_enters & ~head_free & port_qend;
    end
  end

  always_ff @(posedge clk) begin
    if (!wait_valid) begin
      wait_id <= port_low;
      wait_bv <= port_bv;
      wait_predicated <= port_predicated;
      wait_speculate_disable <= speculate_disable;
      wait_slot <= port_slot;
    end
  end

  // ready is high only when the port register is sure to be free at the next edge
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= first_reset_n & ~wait_valid_next;
    end
  end

endmodule
