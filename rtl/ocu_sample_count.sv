module ocu_sample_count
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  beat_valid,
  input  logic                  beat_end,
  input  logic [SLOT_BITS-1:0]  beat_slot,
  input  logic [63:0]           beat_mask,
  output logic                  sample_hold,
  output logic [SLOT_BITS-1:0]  ask_slot,
  input  logic                  slot_held,
  input  logic                  rt_valid,
  input  logic [SLOT_BITS-1:0]  rt_slot,
  output logic                  rc_valid,
  output logic [COUNT_BITS-1:0] rc_count
);

  // popcount width, and six prefix levels for the 33 upper bits
  localparam int LOW_BITS = 7;
  localparam int UPPER_BITS = COUNT_BITS - LOW_BITS;
  localparam int PREFIX_LEVELS = 6;

  // mask stage: beat registered, its counter read issued
  logic                  mask_valid;
  logic                  mask_end;
  logic [SLOT_BITS-1:0]  mask_slot;
  logic [3:0]            mask_ones [8];

  // popcount stage: counter read in flight
  logic                  pop_valid;
  logic                  pop_end;
  logic [SLOT_BITS-1:0]  pop_slot;
  logic [LOW_BITS-1:0]   pop_count;
  logic                  pop_fresh;
  logic                  pop_forward_valid;
  logic [COUNT_BITS-1:0] pop_forward;

  // add stage: old count and popcount registered
  logic                  add_valid;
  logic                  add_end;
  logic [SLOT_BITS-1:0]  add_slot;
  logic [LOW_BITS-1:0]   add_popcount;
  logic [COUNT_BITS-1:0] add_operand;
  logic                  add_chain;

  // write stage: new count on the write port
  logic                  write_valid;
  logic                  write_end;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [COUNT_BITS-1:0] write_count;

  // slot flags and retire
  logic [SLOTS-1:0]      fresh;
  logic [SLOTS-1:0]      fresh_next;
  logic [SLOTS-1:0]      ended;
  logic [SLOTS-1:0]      ended_next;
  logic                  pending;
  logic [SLOT_BITS-1:0]  pending_slot;
  logic                  readout;
  logic                  readout_data_valid;
  logic                  readout_ready;
  logic                  slot_busy_next;
  logic                  slot_busy;
  logic                  readout_next;

  logic                  read_enable;
  logic [SLOT_BITS-1:0]  read_address;
  // bits 63:40 of a counter word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]            ones_2 [32];
  logic [2:0]            ones_4 [16];
  logic [3:0]            ones_8 [8];
  logic [4:0]            ones_16 [4];
  logic [5:0]            ones_32 [2];
  logic [LOW_BITS-1:0]   ones_64;

  logic                  write_hits_pop;
  logic [COUNT_BITS-1:0] sum_operand;
  logic [COUNT_BITS-1:0] sum_count;
  logic [LOW_BITS:0]     low_sum;
  logic [UPPER_BITS-1:0] upper_ones [PREFIX_LEVELS+1];
  logic                  upper_full;
  logic [UPPER_BITS-1:0] upper_increment;

  // counter memory
  assign read_enable = mask_valid | readout;
  assign read_address = readout ? pending_slot : mask_slot;

  ocu_count_rf u_qcnt (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_slot),
    .write_data    ({{(64 - COUNT_BITS){1'b0}}, write_count})
  );

  // mask stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= beat_valid;
    end
  end

  // byte popcounts, ahead of the mask stage
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      ones_2[i] = {1'b0, beat_mask[2 * i]} + {1'b0, beat_mask[2 * i + 1]};
    end
    for (int i = 0; i < 16; i++) begin
      ones_4[i] = {1'b0, ones_2[2 * i]} + {1'b0, ones_2[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      ones_8[i] = {1'b0, ones_4[2 * i]} + {1'b0, ones_4[2 * i + 1]};
    end
  end

  always_ff @(posedge clk) begin
    mask_end <= beat_end;
    mask_slot <= beat_slot;
    for (int i = 0; i < 8; i++) begin
      mask_ones[i] <= ones_8[i];
    end
  end

  // mask popcount
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ones_16[i] = {1'b0, mask_ones[2 * i]} + {1'b0, mask_ones[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      ones_32[i] = {1'b0, ones_16[2 * i]} + {1'b0, ones_16[2 * i + 1]};
    end
    ones_64 = {1'b0, ones_32[0]} + {1'b0, ones_32[1]};
  end

  // popcount stage
  // the write on the port in this cycle lands after the read, so it is
  // forwarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    pop_end <= mask_end;
    pop_slot <= mask_slot;
    pop_count <= ones_64;
    pop_fresh <= fresh[mask_slot];
    pop_forward_valid <= write_valid & (write_slot == mask_slot);
    pop_forward <= write_count;
  end

  // add stage
  // old count: zero for a fresh slot, else the youngest of the write in
  // this cycle, the forwarded write and the memory word
  assign write_hits_pop = write_valid & (write_slot == pop_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_end <= pop_end;
    add_slot <= pop_slot;
    add_popcount <= pop_count;
    add_chain <= add_valid & (add_slot == pop_slot);
    if (pop_fresh) begin
      add_operand <= '0;
    end else if (write_hits_pop) begin
      add_operand <= write_count;
    end else if (pop_forward_valid) begin
      add_operand <= pop_forward;
    end else begin
      add_operand <= read_data[COUNT_BITS-1:0];
    end
  end

  // back-to-back beat of one slot takes the count being written
  assign sum_operand = add_chain ? write_count : add_operand;

  // saturating count add
  // the popcount is added to the low seven bits, and their carry selects the
  // upper bits as kept or incremented. The increment is formed from the
  // operand alone through a parallel prefix and, so only the low carry is late.
  assign low_sum = {1'b0, sum_operand[LOW_BITS-1:0]} + {1'b0, add_popcount};
  assign upper_ones[0] = sum_operand[COUNT_BITS-1:LOW_BITS];

  for (genvar level = 1; level <= PREFIX_LEVELS; level++) begin : g_prefix
    for (genvar i = 0; i < UPPER_BITS; i++) begin : g_bit
      if (i >= 2 ** (level - 1)) begin : g_and
        assign upper_ones[level][i] = upper_ones[level-1][i] & upper_ones[level-1][i - 2 ** (level - 1)];
      end else begin : g_keep
        assign upper_ones[level][i] = upper_ones[level-1][i];
      end
    end
  end

  assign upper_full = upper_ones[PREFIX_LEVELS][UPPER_BITS-1];
  assign upper_increment = sum_operand[COUNT_BITS-1:LOW_BITS] ^ ({upper_ones[PREFIX_LEVELS][UPPER_BITS-2:0], 1'b1} & {UPPER_BITS{~upper_full}});
  assign sum_count[COUNT_BITS-1:LOW_BITS] = low_sum[LOW_BITS] ? upper_increment : sum_operand[COUNT_BITS-1:LOW_BITS];
  assign sum_count[LOW_BITS-1:0] = low_sum[LOW_BITS-1:0] | {LOW_BITS{low_sum[LOW_BITS] & upper_full}};

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_end <= add_end;
    write_slot <= add_slot;
    write_count <= sum_count;
  end

  // fresh and end flags
  // a readout never meets a beat in the mask stage or an end beat of its slot
  // on the write port, so set and clear never collide
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fresh_next[slot] = (fresh[slot] & ~(mask_valid & (mask_slot == SLOT_BITS'(slot)))) | (readout & (pending_slot == SLOT_BITS'(slot)));
      ended_next[slot] = (ended[slot] | (write_valid & write_end & (write_slot == SLOT_BITS'(slot)))) & ~(readout & (pending_slot == SLOT_BITS'(slot)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '1;
      ended <= '0;
    end else begin
      fresh <= fresh_next;
      ended <= ended_next;
    end
  end

  // retire request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= rt_valid | (pending & ~readout);
    end
  end

  assign ask_slot = rt_valid ? rt_slot : pending_slot;

  always_ff @(posedge clk) begin
    pending_slot <= ask_slot;
  end

  // readout scheduling
  // the readout takes the read port in a cycle with no beat in the mask stage,
  // once no beat of its slot is left in ocu_dr_in or in the mask, popcount and
  // add stages. Sample beats are held for the one cycle before it can go. They
  // are not held while a beat of the slot waits in ocu_dr_in, because that beat
  // would then block the readout.
  assign readout_ready = pending & ended[pending_slot] & ~readout;
  assign slot_busy_next = (mask_valid & (mask_slot == pending_slot)) | (pop_valid & (pop_slot == pending_slot));
  assign slot_busy = slot_busy_next | (add_valid & (add_slot == pending_slot));
  assign readout_next = readout_ready & ~slot_busy & ~beat_valid & ~slot_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout <= 1'b0;
      sample_hold <= 1'b0;
      readout_data_valid <= 1'b0;
      rc_valid <= 1'b0;
    end else begin
      readout <= readout_next;
      sample_hold <= readout_ready & ~readout_next & ~slot_held & ~slot_busy_next;
      readout_data_valid <= readout;
      rc_valid <= readout_data_valid;
    end
  end

  // retire answer
  always_ff @(posedge clk) begin
    if (readout_data_valid) begin
      rc_count <= read_data[COUNT_BITS-1:0];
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

  // one retire request at a time
  always_ff @(posedge clk) begin
    single_retire: assert (rst_n !== 1'b1 || !reset_seen || !(rt_valid && pending));
  end

endmodule
