module ocu_bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ce_blocked;
  logic we_blocked;

  // scan shift toggles every flop, so the macro must not see random accesses
  assign ce_blocked = chip_enable & ~scan_en;
  assign we_blocked = write_enable & ~scan_en;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce_blocked),
    .we_in   (we_blocked),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
