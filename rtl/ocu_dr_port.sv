module ocu_dr_port
  import ocu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               first_reset_n,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [DR_BITS-1:0] in_data,
  input  logic [EPOCH_BITS-1:0] epoch,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [DR_BITS-1:0] out_data,
  input  logic [SLOT_BITS-1:0] ask_slot,
  output logic               slot_held
);

  logic               advance;
  logic               accept;
  logic               skid_valid;
  logic               skid_valid_next;
  logic [DR_BITS-1:0] skid_data;
  logic [EPOCH_BITS-1:0] port_epoch;
  logic               update_current;
  logic [DR_BITS-1:0] in_beat;

  // an update is judged by the epoch of the cycle that accepts it, since it can wait here or in the
  // slice across a clear and would then match the next epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_epoch <= '0;
    end else begin
      port_epoch <= epoch;
    end
  end

  assign update_current = in_data[DR_EPOCH_LSB +: EPOCH_BITS] == port_epoch;

  always_comb begin
    in_beat = in_data;
    in_beat[DR_UPDATE_VALID_BIT] = in_data[DR_UPDATE_VALID_BIT] & update_current;
  end

  assign accept = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // ready is registered, so a beat can arrive while the slice stalls
  assign skid_valid_next = ~advance & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~advance | skid_valid | accept;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_beat;
    end
  end

  // a sample beat of the slot that the retire asks for, still outside the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_held <= 1'b0;
    end else begin
      slot_held <= (out_valid & out_data[DR_SAMPLE_VALID_BIT] & (out_data[DR_SLOT_LSB +: SLOT_BITS] == ask_slot))
                   | (skid_valid & skid_data[DR_SAMPLE_VALID_BIT] & (skid_data[DR_SLOT_LSB +: SLOT_BITS] == ask_slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= first_reset_n & ~skid_valid_next;
    end
  end

endmodule
