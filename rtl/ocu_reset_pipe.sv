module ocu_reset_pipe
  import ocu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       first_reset_n,
  output logic       spine_reset_n,
  output logic [3:0] slice_reset_n
);

  logic slice0_reset_n;
  logic slice1_reset_n;
  logic slice2_reset_n;
  logic slice3_reset_n;

  // first stage, next to the pin
  always_ff @(posedge clk) begin
    first_reset_n <= rst_n;
  end

  // second stage, one copy for the spine and one placed next to each slice;
  // keep stops synthesis from merging the copies into one flop
  (* keep *) always_ff @(posedge clk) begin
    spine_reset_n <= first_reset_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    slice0_reset_n <= first_reset_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    slice1_reset_n <= first_reset_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    slice2_reset_n <= first_reset_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    slice3_reset_n <= first_reset_n;
  end

  assign slice_reset_n = {slice3_reset_n, slice2_reset_n, slice1_reset_n, slice0_reset_n};

endmodule
