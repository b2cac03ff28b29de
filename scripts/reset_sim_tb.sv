`timescale 1ns/1ps

module reset_sim_tb;

  import ocu_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int READY_CYCLES = 4;
  // past the summary sweep of 256 cycles that follows every reset
  localparam int IDLE_CYCLES = 320;

  logic clk = 1'b0;
  logic rst_n;

  // idle inputs: no transfer offered, every receiver ready
  logic [1:0]          cluster_id = 2'd1;
  logic                cc_req_valid = 1'b0;
  logic [REQ_BITS-1:0] cc_req_data = '0;
  logic                cc_vrd_ready = 1'b1;
  logic                cmd_valid = 1'b0;
  logic [CMD_BITS-1:0] cmd_data = '0;
  logic                fe_ready = 1'b1;
  logic [3:0]          dr_valid = '0;
  logic [DR_BITS-1:0]  dr_data = '0;
  logic                qr_ready = 1'b1;
  logic                scan_en = 1'b0;
  logic [19:0]         scan_in = '0;

  wire                 cc_req_ready;
  wire                 cc_vrd_valid;
  wire [VRD_BITS-1:0]  cc_vrd_data;
  wire                 cmd_ready;
  wire                 fe_valid;
  wire [FE_BITS-1:0]   fe_data;
  wire [3:0]           dr_ready;
  wire                 qr_valid;
  wire [QR_BITS-1:0]   qr_data;
  wire [19:0]          scan_out;

  ocu_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cluster_id   (cluster_id),
    .cc_req_valid (cc_req_valid),
    .cc_req_ready (cc_req_ready),
    .cc_req_data  (cc_req_data),
    .cc_vrd_valid (cc_vrd_valid),
    .cc_vrd_ready (cc_vrd_ready),
    .cc_vrd_data  (cc_vrd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .fe_valid     (fe_valid),
    .fe_ready     (fe_ready),
    .fe_data      (fe_data),
    .dr0_valid    (dr_valid[0]),
    .dr0_ready    (dr_ready[0]),
    .dr0_data     (dr_data),
    .dr1_valid    (dr_valid[1]),
    .dr1_ready    (dr_ready[1]),
    .dr1_data     (dr_data),
    .dr2_valid    (dr_valid[2]),
    .dr2_ready    (dr_ready[2]),
    .dr2_data     (dr_data),
    .dr3_valid    (dr_valid[3]),
    .dr3_ready    (dr_ready[3]),
    .dr3_data     (dr_data),
    .qr_valid     (qr_valid),
    .qr_ready     (qr_ready),
    .qr_data      (qr_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  // Every valid and ready output is a control output. Of the other outputs only scan_out is
  // defined after reset; the data outputs are defined only while their valid is high.
  localparam int CONTROLS = 9;
  wire [CONTROLS-1:0] control = {cc_req_ready, cc_vrd_valid, cmd_ready, fe_valid, dr_ready, qr_valid};
  string control_name [CONTROLS] = '{"qr_valid", "dr0_ready", "dr1_ready", "dr2_ready", "dr3_ready",
                                     "fe_valid", "cmd_ready", "cc_vrd_valid", "cc_req_ready"};
  // the readies that must rise within four cycles of the reset's end
  wire [5:0] ready = {cc_req_ready, cmd_ready, dr_ready};
  string ready_name [6] = '{"dr0_ready", "dr1_ready", "dr2_ready", "dr3_ready", "cmd_ready", "cc_req_ready"};

  int failures = 0;
  bit in_reset_reported [CONTROLS];
  bit unknown_reported [CONTROLS];
  bit scan_reported [20];

  task automatic check_known(input int cycle);
    for (int i = 0; i < CONTROLS; i++)
      if ($isunknown(control[i])) begin
        failures++;
        if (!unknown_reported[i])
          $display("RESET FAIL %s is %b in cycle %0d after the reset", control_name[i], control[i], cycle);
        unknown_reported[i] = 1'b1;
      end
    for (int i = 0; i < 20; i++)
      if ($isunknown(scan_out[i])) begin
        failures++;
        if (!scan_reported[i])
          $display("RESET FAIL scan_out[%0d] is %b in cycle %0d after the reset", i, scan_out[i], cycle);
        scan_reported[i] = 1'b1;
      end
  endtask

  function automatic int unknown_bits(input logic [127:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

  bit [5:0] risen = '0;

  initial begin

    // a reset of the minimum length from power-up, with every register unknown
    rst_n = 1'b0;

    // valid and ready outputs are low from the cycle after the first edge that samples the reset
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++)
        if (control[i] !== 1'b0) begin
          failures++;
          if (!in_reset_reported[i])
            $display("RESET FAIL %s is %b in reset cycle %0d, not low", control_name[i], control[i], cycle);
          in_reset_reported[i] = 1'b1;
        end
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        $display("reset released at %0t", $time);
      end
    end

    // idle inputs after the reset: no control output unknown, and the readies rise in time
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_known(cycle);
      risen |= ready;
      if (cycle == READY_CYCLES)
        for (int i = 0; i < 6; i++)
          if (risen[i] !== 1'b1) begin
            failures++;
            $display("RESET FAIL %s has not risen %0d cycles after the reset", ready_name[i], READY_CYCLES);
          end
    end

    $display("reset: data bits unknown after %0d idle cycles, defined only with their valid: cc_vrd_data %0d of %0d, fe_data %0d of %0d, qr_data %0d of %0d",
      IDLE_CYCLES, unknown_bits(128'(cc_vrd_data), VRD_BITS), VRD_BITS, unknown_bits(128'(fe_data), FE_BITS), FE_BITS,
      unknown_bits(128'(qr_data), QR_BITS), QR_BITS);
    $display("reset checks: %0d control outputs and 20 scan outputs over %0d cycles, %0d failures", CONTROLS, IDLE_CYCLES, failures);
    if (failures != 0)
      $fatal(1, "reset: %0d failures", failures);
    $display("RESET PASS");
    $finish;
  end

endmodule
