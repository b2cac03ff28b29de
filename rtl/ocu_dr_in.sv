module ocu_dr_in
  import ocu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dr_valid,
  output logic               dr_ready,
  input  logic [DR_BITS-1:0] dr_data,
  output logic               beat_valid,
  output logic               beat_end,
  output logic [5:0]         beat_slot,
  output logic [63:0]        beat_mask,
  input  logic               sample_hold,
  input  logic [5:0]         ask_slot,
  output logic               slot_held,
  output logic               upd_valid,
  output logic [1:0]         upd_epoch,
  output logic [10:0]        upd_tile,
  output logic [15:0]        upd_zmax,
  output logic [15:0]        upd_zmin,
  input  logic               upd_ready
);

  logic               port_valid;
  logic               port_taken;
  logic [DR_BITS-1:0] port_beat;
  logic               first_valid;
  logic [DR_BITS-1:0] first_beat;
  logic               second_valid;
  logic [DR_BITS-1:0] second_beat;

  logic               arrival;
  logic               head_valid;
  logic [DR_BITS-1:0] head_beat;
  logic               head_samples;
  logic               head_update;
  logic               pass;
  logic               first_valid_next;
  logic               second_valid_next;
  logic               room;
  logic               port_hit;
  logic               first_hit;
  logic               second_hit;
  logic               buffer_hit;

  // port register
  // the port lands on plain flops, and port_taken (the ready seen with it)
  // qualifies the beat, so port_valid needs no reset gate
  always_ff @(posedge clk) begin
    port_valid <= dr_valid;
    port_beat <= dr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= dr_ready;
    end
  end

  assign arrival = port_valid & port_taken;

  // head of the buffer
  assign head_valid = first_valid | arrival;
  assign head_beat = first_valid ? first_beat : port_beat;
  assign head_samples = head_beat[DR_SAMPLE_VALID_BIT];
  assign head_update = head_beat[DR_UPDATE_VALID_BIT];

  // both halves leave together
  assign pass = head_valid & (~head_samples | ~sample_hold) & (~head_update | upd_ready);

  assign beat_valid = pass & head_samples;
  assign beat_end = head_beat[DR_END_BIT];
  assign beat_slot = head_beat[DR_SLOT_LSB +: SLOT_BITS];
  assign beat_mask = head_beat[DR_MASK_LSB +: 64];

  assign upd_valid = pass & head_update;
  assign upd_epoch = head_beat[DR_EPOCH_LSB +: EPOCH_BITS];
  assign upd_tile = head_beat[DR_TILE_LSB +: 11];
  assign upd_zmax = head_beat[DR_ZMAX_LSB +: 16];
  assign upd_zmin = head_beat[DR_ZMIN_LSB +: 16];

  // buffer occupancy
  always_comb begin
    first_valid_next = arrival & ~pass;
    second_valid_next = 1'b0;
    if (first_valid) begin
      if (pass) begin
        first_valid_next = second_valid | arrival;
        second_valid_next = second_valid & arrival;
      end else begin
        first_valid_next = 1'b1;
        second_valid_next = second_valid | arrival;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_valid_next;
      second_valid <= second_valid_next;
    end
  end

  // buffer entries
  always_ff @(posedge clk) begin
    if (!first_valid || pass) begin
      first_beat <= second_valid ? second_beat : port_beat;
    end
    if (!second_valid || pass) begin
      second_beat <= port_beat;
    end
  end

  // sample beats of the asked slot
  // the port register and the buffer entries are compared in the cycle before,
  // so buffer_hit also covers a beat that moves from the port register into the
  // buffer. A beat that has left meanwhile is in the mask stage, where the
  // readout waits for it anyway.
  assign port_hit = arrival & port_beat[DR_SAMPLE_VALID_BIT] & (port_beat[DR_SLOT_LSB +: SLOT_BITS] == ask_slot);
  assign first_hit = first_valid & first_beat[DR_SAMPLE_VALID_BIT] & (first_beat[DR_SLOT_LSB +: SLOT_BITS] == ask_slot);
  assign second_hit = second_valid & second_beat[DR_SAMPLE_VALID_BIT] & (second_beat[DR_SLOT_LSB +: SLOT_BITS] == ask_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_hit <= 1'b0;
    end else begin
      buffer_hit <= port_hit | first_hit | second_hit;
    end
  end

  assign slot_held = port_hit | buffer_hit;

  // ready is a flop, so it must leave room for the beat already in the port
  // register and for one more taken at the next edge
  assign room = ~first_valid_next | (~second_valid_next & ~dr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_ready <= 1'b0;
    end else begin
      dr_ready <= room;
    end
  end

  // set once this block has seen its reset: flops power up at any value, and the assertions below
  // hold only from the first reset on. It feeds nothing but assertions, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a beat arriving at a full buffer would be lost
  always_ff @(posedge clk) begin
    overflow: assert (!rst_n || !reset_seen || !(second_valid && arrival && !pass));
  end

endmodule
