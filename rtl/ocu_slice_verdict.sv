module ocu_slice_verdict
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pass_valid,
  input  logic                  pass_last,
  input  logic                  pass_greater,
  input  logic [15:0]           pass_z,
  input  logic [CULL_LANES-1:0] pass_tiles,
  input  logic                  pass_extra,
  output logic                  test_greater,
  output logic [15:0]           test_z,
  input  logic [CULL_LANES-1:0] lane_occluded,
  output logic                  sv_valid,
  output logic [SV_BITS-1:0]    sv_data
);

  localparam int TILE_COUNT_BITS = SV_OCCLUDED_BIT - SV_TILES_LSB;

  logic                       test_valid;
  logic [CULL_LANES-1:0]      test_tiles;
  logic                       test_extra;
  logic                       occluded;
  logic [TILE_COUNT_BITS-1:0] tiles;

  // test register, loaded with the last pass of a request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= pass_valid & pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid && pass_last) begin
      test_greater <= pass_greater;
      test_z <= pass_z;
      test_tiles <= pass_tiles;
      test_extra <= pass_extra;
    end
  end

  // every tested tile occluded, or none tested
  assign occluded = &(~test_tiles | lane_occluded);

  always_comb begin
    tiles = '0;
    for (int l = 0; l < CULL_LANES; l++) begin
      tiles = tiles + TILE_COUNT_BITS'(test_tiles[l]);
    end
  end

  // slice verdict register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_valid <= 1'b0;
    end else begin
      sv_valid <= test_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (test_valid) begin
      sv_data <= {occluded, tiles, test_extra};
    end
  end

endmodule
