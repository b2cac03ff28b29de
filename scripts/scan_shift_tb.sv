`timescale 1ns/1ps

// DESIGN names the top of the netlist, ocu_cluster with 20 chains or ocu_slice with 4
module scan_shift_tb;

  parameter int CHAINS = 20;
  localparam int PATTERN = 256;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs float, since every flop takes SI while scan_en is high
  `DESIGN dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int length [CHAINS];
  int spine_flops;
  int slice_flops;
  int cycles;
  int seed;
  int passed;
  int failed;

  function automatic int group_of(int chain);
    return (CHAINS == 4) ? 1 : (chain < 4 ? 0 : chain / 4);
  endfunction

  initial begin
    if (!$value$plusargs("slice_flops=%d", slice_flops))
      $fatal(1, "scan: +slice_flops is missing");
    if (CHAINS == 20 && !$value$plusargs("spine_flops=%d", spine_flops))
      $fatal(1, "scan: +spine_flops is missing");
    cycles = (CHAINS == 4 ? slice_flops : (spine_flops > slice_flops ? spine_flops : slice_flops)) / 4 + 1 + PATTERN;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan: %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
    seed = 32'h5ca1_ab1e;

    // shift a random pattern through every chain at 100 MHz
    for (int t = 0; t < cycles; t++) begin
      scan_in = $random(seed);
      sent[t] = scan_in;
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      seen[t] = scan_out;
    end

    // every stage inverts, so a chain of L flops returns the bit sent L - 1 cycles earlier,
    // inverted when L is odd; until then the chain shows its unknown start state
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int inversion;
      int errors;
      first = -1;
      for (int t = 0; t < cycles; t++)
        if (first < 0 && (seen[t][chain] === 1'b0 || seen[t][chain] === 1'b1))
          first = t;
      if (first < 0 || cycles - first < PATTERN) begin
        $display("SCAN FAIL chain %0d: no pattern at scan_out within %0d cycles", chain, cycles);
        length[chain] = -1;
        failed++;
        continue;
      end
      length[chain] = first + 1;
      inversion = seen[first][chain] ^ sent[0][chain];
      errors = 0;
      for (int t = first; t < cycles; t++)
        if (seen[t][chain] !== (sent[t - first][chain] ^ inversion[0]))
          errors++;
      if (errors != 0) begin
        $display("SCAN FAIL chain %0d: length %0d, %0d of %0d bits differ", chain, length[chain], errors, cycles - first);
        failed++;
      end else if (inversion != length[chain] % 2) begin
        $display("SCAN FAIL chain %0d: length %0d, but the data is %0s", chain, length[chain], inversion ? "inverted" : "true");
        failed++;
      end else begin
        $display("scan chain %0d: length %0d, %0s, %0d bits match", chain, length[chain], inversion ? "inverted" : "true", cycles - first);
        passed++;
      end
    end

    // each level's chains hold its flops once, balanced to one flop
    for (int group = 0; group <= (CHAINS == 4 ? 1 : 4); group++) begin
      int flops;
      int total;
      int members;
      flops = group == 0 ? spine_flops : slice_flops;
      total = 0;
      members = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (group_of(chain) != group)
          continue;
        members++;
        total += length[chain];
        if (length[chain] >= 0 && length[chain] != flops / 4 && length[chain] != (flops + 3) / 4) begin
          $display("SCAN FAIL chain %0d: length %0d, balanced chains of %0d flops have %0d or %0d", chain, length[chain], flops, flops / 4, (flops + 3) / 4);
          failed++;
        end
      end
      if (members != 0 && total != flops) begin
        $display("SCAN FAIL level %0d: chains hold %0d flops of %0d", group, total, flops);
        failed++;
      end
    end

    $display("scan checks: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan: %0d failures", failed);
    $finish;
  end

endmodule
