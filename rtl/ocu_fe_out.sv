module ocu_fe_out
  import ocu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,

  input  logic               draw_accept,
  output logic               draw_ready,

  input  logic               verdict_valid,
  input  logic [FE_BITS-1:0] verdict_data,
  input  logic [3:0]         verdict_entry,

  input  logic               replay_valid,
  input  logic [FE_KIND_LSB-1:0] replay_data,
  output logic               replay_grant,

  output logic               accept_valid,
  output logic [3:0]         accept_entry,

  input  logic [SEQ_BITS-1:0] retire_seq,
  output logic               replay_tagged,

  output logic               fe_valid,
  input  logic               fe_ready,
  output logic [FE_BITS-1:0] fe_data
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][FE_BITS-1:0] fifo_data;
  logic [DEPTH-1:0][3:0] fifo_entry;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] pending;
  logic [3:0] pending_next;
  logic fifo_empty;
  logic fifo_pop;

  logic push_valid;
  logic [FE_BITS-1:0] push_data;
  logic [3:0] push_entry;
  logic advance;
  logic skid_valid;
  logic [FE_BITS-1:0] skid_data;
  logic [3:0] skid_entry;
  logic [3:0] out_entry;

  // verdict fifo, space reserved when the draw is taken
  assign fifo_empty = write_pointer == read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (verdict_valid) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      fifo_data[write_pointer[2:0]] <= verdict_data;
      fifo_entry[write_pointer[2:0]] <= verdict_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (fifo_pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // draw credits: draws in the decision stages plus verdicts in the fifo
  assign pending_next = pending + {3'd0, draw_accept} - {3'd0, fifo_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      draw_ready <= 1'b0;
    end else begin
      pending <= pending_next;
      draw_ready <= !pending_next[3];
    end
  end

  // replays first, a verdict otherwise
  assign replay_grant = !skid_valid && replay_valid;
  assign fifo_pop = !skid_valid && !replay_valid && !fifo_empty;
  assign push_valid = replay_grant || fifo_pop;
  assign push_data = replay_valid ? {FE_REPLAY, replay_data} : fifo_data[read_pointer[2:0]];
  assign push_entry = fifo_entry[read_pointer[2:0]];

  // port register with skid, so that fe_ready only steers the load
  assign advance = !fe_valid || fe_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fe_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      fe_valid <= skid_valid || push_valid;
      skid_valid <= 1'b0;
    end else if (push_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fe_data <= skid_valid ? skid_data : push_data;
      out_entry <= skid_valid ? skid_entry : push_entry;
    end
    if (!skid_valid) begin
      skid_data <= push_data;
      skid_entry <= push_entry;
    end
  end

  // speculative cull taken by the front end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= fe_valid && fe_ready && fe_data[FE_BITS-1 -: 2] == FE_SPECULATIVE;
    end
  end

  always_ff @(posedge clk) begin
    accept_entry <= out_entry;
  end

  // a replay with the head's sequence number in the port or skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_tagged <= 1'b0;
    end else begin
      replay_tagged <= (fe_valid && fe_data[FE_BITS-1 -: 2] == FE_REPLAY && fe_data[FE_SEQ_LSB +: SEQ_BITS] == retire_seq)
                       || (skid_valid && skid_data[FE_BITS-1 -: 2] == FE_REPLAY && skid_data[FE_SEQ_LSB +: SEQ_BITS] == retire_seq);
    end
  end

endmodule
