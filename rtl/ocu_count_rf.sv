module ocu_count_rf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic re_blocked;
  logic we_blocked;

  // scan shift toggles every flop, so the macro must not see random accesses
  assign re_blocked = read_enable & ~scan_en;
  assign we_blocked = write_enable & ~scan_en;

  fakeregfile_64x64 u_rf (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (re_blocked),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (we_blocked),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
