module ocu_bv_state
  import ocu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               write_valid,
  input  logic [BV_BITS-1:0] write_bv,
  input  logic               write_visible,

  input  logic [4:0]         read_group,
  output logic [31:0]        read_bits
);

  localparam int GROUPS = BV_COUNT / 32;

  logic [GROUPS-1:0][31:0] bits;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  // one gated clock per group of 32, running for a write and through reset
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [31:0] stored;

    assign group_enable[g] = !rst_n || (write_valid && write_bv[BV_BITS-1:5] == g);

    ocu_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      if (!rst_n) begin
        stored <= '1;
      end else begin
        stored[write_bv[4:0]] <= write_visible;
      end
    end

    assign bits[g] = stored;
  end

  assign read_bits = bits[read_group];

endmodule
