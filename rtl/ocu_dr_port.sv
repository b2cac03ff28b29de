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
  output logic               out_valid,
  input  logic               out_ready,
  output logic [DR_BITS-1:0] out_data
);

  logic               advance;
  logic               accept;
  logic               skid_valid;
  logic               skid_valid_next;
  logic [DR_BITS-1:0] skid_data;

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
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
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
