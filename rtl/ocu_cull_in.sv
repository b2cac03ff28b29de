module ocu_cull_in
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slice_id,
  input  logic [1:0]            cluster_id,
  input  logic                  request_valid,
  input  logic [EPOCH_BITS-1:0] request_epoch,
  input  logic                  request_greater,
  input  logic [7:0]            request_tx0,
  input  logic [6:0]            request_ty0,
  input  logic [3:0]            request_width,
  input  logic [2:0]            request_height,
  input  logic [15:0]           request_z,
  output logic                  cull_credit,
  input  logic                  stall,
  input  logic                  sweep_active,
  input  logic [EPOCH_BITS-1:0] epoch,
  output logic [3:0]            read_enable,
  output logic [3:0][7:0]       read_word,
  output logic                  pass_valid,
  output logic                  pass_last,
  output logic [CULL_LANES-1:0] pass_capture,
  output logic [3:0][7:0]       pass_word,
  output logic                  pass_bypass,
  output logic                  pass_epoch_ok,
  output logic [EPOCH_BITS-1:0] pass_epoch,
  output logic                  pass_greater,
  output logic [15:0]           pass_z,
  output logic [CULL_LANES-1:0] pass_tiles,
  output logic                  pass_extra
);

  localparam int ENTRY_BITS = EPOCH_BITS + 1 + 8 + 7 + 4 + 3 + 16;
  localparam int FILL_BITS = $clog2(CULL_FIFO_DEPTH + 1);

  logic [ENTRY_BITS-1:0]       arrival;
  logic [ENTRY_BITS-1:0]       fifo [CULL_FIFO_DEPTH];
  logic [ENTRY_BITS-1:0]       shift_source [CULL_FIFO_DEPTH];
  logic [CULL_FIFO_DEPTH-1:0]  load_arrival;
  logic [FILL_BITS-1:0]        fill;
  logic                        fifo_empty;
  logic                        push;
  logic                        pop;

  logic                        head_valid;
  logic [ENTRY_BITS-1:0]       head;
  logic [EPOCH_BITS-1:0]       head_epoch;
  logic                        head_greater;
  logic [7:0]                  head_tx0;
  logic [6:0]                  head_ty0;
  logic [3:0]                  head_width;
  logic [2:0]                  head_height;
  logic [15:0]                 head_z;

  logic                        row_carry;
  logic [5:0]                  row_first;
  logic [1:0]                  row_offset;
  logic [1:0]                  row_ok;
  logic                        row_parity;
  logic                        column_carry;
  logic [6:0]                  column_first;
  logic [1:0]                  column_offset;
  logic [3:0]                  column_ok;
  logic [1:0]                  column_phase;
  logic [CULL_LANES-1:0]       lane_valid;
  logic [CULL_LANES-1:0]       late;
  logic [CULL_LANES-1:0]       capture;
  logic                        extra;

  logic [3:0]                  row_word_low;
  logic [3:0]                  row_word_high;
  logic [3:0]                  column_word_low;
  logic [3:0]                  column_word_high;
  logic [3:0][7:0]             word;

  logic                        second_pass;
  logic                        issue;
  logic                        complete;

  // the arriving request is the head while the fifo is empty
  assign arrival = {request_epoch, request_greater, request_tx0, request_ty0, request_width, request_height, request_z};
  assign fifo_empty = fill == '0;
  assign head_valid = ~fifo_empty | request_valid;
  assign head = fifo_empty ? arrival : fifo[0];
  assign {head_epoch, head_greater, head_tx0, head_ty0, head_width, head_height, head_z} = head;

  // rows of this cluster inside the rectangle
  assign row_carry = cluster_id < head_ty0[1:0];
  assign row_first = {1'b0, head_ty0[6:2]} + 6'(row_carry);
  assign row_offset = cluster_id - head_ty0[1:0];
  assign row_ok[0] = ({1'b0, row_offset} <= head_height) & (row_first < 6'd32);
  assign row_ok[1] = ({1'b1, row_offset} <= head_height) & (row_first < 6'd31);
  assign row_parity = row_first[0];

  // columns of this slice inside the rectangle
  assign column_carry = slice_id < head_tx0[1:0];
  assign column_first = {1'b0, head_tx0[7:2]} + 7'(column_carry);
  assign column_offset = slice_id - head_tx0[1:0];
  assign column_phase = column_first[1:0];

  for (genvar j = 0; j < 4; j++) begin : g_column
    assign column_ok[j] = ({2'(j), column_offset} <= head_width) & (column_first < 7'(64 - j));
  end

  // lane {ly[0], lx[1], lx[0]} reads bank {ly[0], lx[1]} at half lx[0]
  for (genvar l = 0; l < CULL_LANES; l++) begin : g_lane
    localparam logic [2:0] LANE = 3'(l);
    assign lane_valid[l] = row_ok[LANE[2] ^ row_parity] & column_ok[LANE[1:0] - column_phase];
    assign late[l] = extra & lane_valid[l] & (LANE[1:0] == {column_phase[1], 1'b0});
  end

  // an odd first column with four columns puts the fourth in the first one's bank
  assign extra = column_phase[0] & column_ok[3] & (|row_ok);
  assign capture = second_pass ? late : (lane_valid & ~late);

  // bank words, {ly[4:1], lx[5:2]}
  assign row_word_low = row_first[4:1] + 4'(row_parity);
  assign row_word_high = row_first[4:1];
  assign column_word_low = column_first[5:2] + 4'(column_phase[1] | second_pass);
  assign column_word_high = column_first[5:2] + 4'(second_pass);
  assign word[0] = {row_word_low, column_word_low};
  assign word[1] = {row_word_low, column_word_high};
  assign word[2] = {row_word_high, column_word_low};
  assign word[3] = {row_word_high, column_word_high};

  // issue one pass
  assign issue = head_valid & ~stall;
  assign complete = issue & (second_pass | ~extra);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign read_enable[b] = issue & (capture[2 * b] | capture[2 * b + 1]) & ~sweep_active;
    assign read_word[b] = word[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pass <= 1'b0;
    end else if (issue) begin
      second_pass <= ~complete;
    end
  end

  // fifo update
  assign push = request_valid & ~(fifo_empty & complete);
  assign pop = ~fifo_empty & complete;

  always_comb begin
    for (int i = 0; i < CULL_FIFO_DEPTH; i++) begin
      load_arrival[i] = push & (fill == FILL_BITS'(pop ? i + 1 : i));
    end
    for (int i = 0; i < CULL_FIFO_DEPTH - 1; i++) begin
      shift_source[i] = fifo[i + 1];
    end
    shift_source[CULL_FIFO_DEPTH - 1] = fifo[CULL_FIFO_DEPTH - 1];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CULL_FIFO_DEPTH; i++) begin
      if (load_arrival[i]) begin
        fifo[i] <= arrival;
      end else if (pop) begin
        fifo[i] <= shift_source[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      cull_credit <= 1'b0;
    end else begin
      fill <= fill + FILL_BITS'(push) - FILL_BITS'(pop);
      cull_credit <= complete;
    end
  end

  // pass register, seen by the lanes with the bank read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pass_last <= complete;
      pass_capture <= capture;
      pass_word <= word;
      pass_bypass <= sweep_active;
      pass_epoch_ok <= head_epoch == epoch;
      pass_epoch <= head_epoch;
      pass_greater <= head_greater;
      pass_z <= head_z;
      pass_tiles <= lane_valid;
      pass_extra <= extra;
    end
  end

endmodule
