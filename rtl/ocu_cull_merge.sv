module ocu_cull_merge
  import ocu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
  input  logic                                 tag_valid,
  input  logic [VRD_BITS-VRD_TAG_LSB-1:0]      tag,
  input  logic                                 tag_cull_enable,
  input  logic                                 request_offer,
  output logic                                 verdict_room,
  input  logic [3:0]                           sv_valid,
  input  logic [3:0][SV_BITS-1:0]              sv_data,
  output logic                                 cc_vrd_valid,
  input  logic                                 cc_vrd_ready,
  output logic [VRD_BITS-1:0]                  cc_vrd_data
);

  localparam int TAG_BITS = VRD_BITS - VRD_TAG_LSB;
  localparam int DEPTH = 16;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int SV_TILE_BITS = SV_OCCLUDED_BIT - SV_TILES_LSB;
  localparam int TILES_BITS = VRD_OCCLUDED_LSB - VRD_TILES_LSB;
  localparam int EXTRA_BITS = VRD_TILES_LSB - VRD_EXTRA_LSB;

  logic                      slice0_verdict_valid;
  logic                      slice1_verdict_valid;
  logic                      slice2_verdict_valid;
  logic                      slice3_verdict_valid;
  logic [SV_BITS-1:0]        slice0_verdict;
  logic [SV_BITS-1:0]        slice1_verdict;
  logic [SV_BITS-1:0]        slice2_verdict;
  logic [SV_BITS-1:0]        slice3_verdict;
  logic [3:0]                landing_valid;
  logic [3:0][SV_BITS-1:0]   landing;

  logic [POINTER_BITS-1:0]   tag_read_pointer;
  logic [3:0]                present;
  logic [3:0][SV_BITS-1:0]   head;
  logic                      fire;

  logic [TAG_BITS:0]         tag_store [DEPTH];
  logic [POINTER_BITS-1:0]   tag_write_pointer;
  logic [TAG_BITS-1:0]       head_tag;
  logic                      head_cull_enable;
  logic [POINTER_BITS-1:0]   reserved;

  logic [3:0]                occluded;
  logic [TILES_BITS-2:0]     tiles_low;
  logic [TILES_BITS-2:0]     tiles_high;
  logic [TILES_BITS-1:0]     tiles;
  logic [EXTRA_BITS-1:0]     extra_passes;
  logic                      cull;
  logic [VRD_BITS-1:0]       merged;

  logic                      advance;
  logic                      skid_valid;
  logic [VRD_BITS-1:0]       skid_data;

  // slice verdicts land on a flop before any logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice0_verdict_valid <= 1'b0;
      slice1_verdict_valid <= 1'b0;
      slice2_verdict_valid <= 1'b0;
      slice3_verdict_valid <= 1'b0;
    end else begin
      slice0_verdict_valid <= sv_valid[0];
      slice1_verdict_valid <= sv_valid[1];
      slice2_verdict_valid <= sv_valid[2];
      slice3_verdict_valid <= sv_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    slice0_verdict <= sv_data[0];
    slice1_verdict <= sv_data[1];
    slice2_verdict <= sv_data[2];
    slice3_verdict <= sv_data[3];
  end

  assign landing_valid = {slice3_verdict_valid, slice2_verdict_valid, slice1_verdict_valid, slice0_verdict_valid};
  assign landing = {slice3_verdict, slice2_verdict, slice1_verdict, slice0_verdict};

  // verdict fifo of each slice, a shift register so that its oldest entry is a flop;
  // occupied is a thermometer code of the filled entries
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [SV_BITS-1:0] entry [DEPTH];
    logic [SV_BITS-1:0] above [DEPTH];
    logic [DEPTH-1:0]   occupied;
    logic               empty;
    logic               push;
    logic               pop;
    logic [DEPTH-1:0]   first_free;
    logic [DEPTH-1:0]   write_here;

    assign empty = ~occupied[0];
    assign push = landing_valid[k] & ~(fire & empty);
    assign pop = fire & ~empty;

    // after a pop the landed verdict goes one place lower
    assign first_free = ~occupied & {occupied[DEPTH-2:0], 1'b1};
    assign write_here = fire ? (first_free >> 1) : first_free;

    always_comb begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        above[i] = entry[i + 1];
      end
      above[DEPTH - 1] = landing[k];
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (landing_valid[k] & write_here[i]) begin
          entry[i] <= landing[k];
        end else if (pop) begin
          entry[i] <= above[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied <= '0;
      end else if (push & ~pop) begin
        occupied <= {occupied[DEPTH-2:0], 1'b1};
      end else if (pop & ~push) begin
        occupied <= {1'b0, occupied[DEPTH-1:1]};
      end
    end

    // an empty fifo passes the landed verdict straight to the merge
    assign present[k] = ~empty | landing_valid[k];
    assign head[k] = empty ? landing[k] : entry[0];
  end

  // tag fifo, written when the request leaves the north register;
  // its count is the number of requests that hold verdict space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_pointer <= '0;
    end else if (tag_valid) begin
      tag_write_pointer <= tag_write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid) begin
      tag_store[tag_write_pointer[INDEX_BITS-1:0]] <= {tag_cull_enable, tag};
    end
  end

  assign {head_cull_enable, head_tag} = tag_store[tag_read_pointer[INDEX_BITS-1:0]];

  // space for a request in the next cycle, counting one that may be accepted now
  assign reserved = tag_write_pointer - tag_read_pointer;
  assign verdict_room = ({1'b0, reserved} + (POINTER_BITS + 1)'(tag_valid) + (POINTER_BITS + 1)'(request_offer))
                        < (POINTER_BITS + 1)'(DEPTH);

  // in-order merge of the four slice verdicts
  assign fire = (&present) & ~skid_valid;

  // set once this block has seen its reset: flops power up at any value, and the assertions below
  // hold only from the first reset on. It feeds nothing but assertions, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // every slice verdict belongs to a request that holds verdict space
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen) begin
      verdict_reserved: assert (!fire || reserved != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read_pointer <= '0;
    end else if (fire) begin
      tag_read_pointer <= tag_read_pointer + 1'b1;
    end
  end

  assign occluded = {head[3][SV_OCCLUDED_BIT], head[2][SV_OCCLUDED_BIT], head[1][SV_OCCLUDED_BIT], head[0][SV_OCCLUDED_BIT]};

  assign tiles_low = (TILES_BITS - 1)'(head[0][SV_TILES_LSB +: SV_TILE_BITS])
                     + (TILES_BITS - 1)'(head[1][SV_TILES_LSB +: SV_TILE_BITS]);
  assign tiles_high = (TILES_BITS - 1)'(head[2][SV_TILES_LSB +: SV_TILE_BITS])
                      + (TILES_BITS - 1)'(head[3][SV_TILES_LSB +: SV_TILE_BITS]);
  assign tiles = TILES_BITS'(tiles_low) + TILES_BITS'(tiles_high);
  assign extra_passes = EXTRA_BITS'(head[0][SV_EXTRA_BIT]) + EXTRA_BITS'(head[1][SV_EXTRA_BIT])
                        + EXTRA_BITS'(head[2][SV_EXTRA_BIT]) + EXTRA_BITS'(head[3][SV_EXTRA_BIT]);
  assign cull = head_cull_enable & (&occluded);
  assign merged = {head_tag, cull, occluded, tiles, extra_passes};

  // north output register with a skid entry, so the merge never needs cc_vrd_ready
  assign advance = ~cc_vrd_valid | cc_vrd_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cc_vrd_valid <= 1'b0;
    end else if (advance) begin
      cc_vrd_valid <= skid_valid | fire;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cc_vrd_data <= skid_valid ? skid_data : merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~advance & (skid_valid | fire);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= merged;
    end
  end

endmodule
