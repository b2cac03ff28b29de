module ocu_cull_lane
  import ocu_pkg::*;
(
  input  logic        clk,
  input  logic        capture,
  input  logic        capture_greater,
  input  logic        capture_ok,
  input  logic        capture_bypass,
  input  logic        capture_swept,
  input  logic [31:0] read_half,
  input  logic        hit,
  input  logic [15:0] hit_bound,
  input  logic        test_greater,
  input  logic [15:0] test_z,
  output logic        occluded
);

  logic [15:0] bound;
  logic        testable;
  logic [15:0] larger;
  logic [15:0] smaller;

  // lane register with the bound that the compare needs
  always_ff @(posedge clk) begin
    if (capture) begin
      bound <= hit ? hit_bound : (capture_greater ? read_half[15:0] : read_half[31:16]);
      testable <= capture_ok & (~capture_bypass | (hit & capture_swept));
    end
  end

  // less culls when z > zmax, greater when z < zmin
  assign larger = test_greater ? bound : test_z;
  assign smaller = test_greater ? test_z : bound;
  assign occluded = testable & (larger > smaller);

endmodule
