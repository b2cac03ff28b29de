module ocu_cull_fanout
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  first_reset_n,
  input  logic                  cc_req_valid,
  output logic                  cc_req_ready,
  input  logic [REQ_BITS-1:0]   cc_req_data,
  input  logic                  cull_enable,
  input  logic                  compare_greater,
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic                  verdict_room,
  input  logic [3:0]            cull_credit,
  output logic                  cull_valid,
  output logic [CULL_BITS-1:0]  cull_data,
  output logic [VRD_BITS-VRD_TAG_LSB-1:0] request_tag,
  output logic                  request_cull_enable
);

  localparam int CREDIT_BITS = $clog2(CULL_FIFO_DEPTH + 1);

  logic       slice0_credit;
  logic       slice1_credit;
  logic       slice2_credit;
  logic       slice3_credit;
  logic [3:0] credit_return;
  logic [3:0] credit_ok;

  // north request register, stamped with the configuration of the accepting cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cull_valid <= 1'b0;
    end else begin
      cull_valid <= cc_req_valid & cc_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    cull_data <= {epoch, compare_greater, cc_req_data[REQ_TAG_LSB-1:0]};
    request_tag <= cc_req_data[REQ_TAG_LSB +: VRD_BITS-VRD_TAG_LSB];
    request_cull_enable <= cull_enable;
  end

  // credit returns land on a flop before any logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice0_credit <= 1'b0;
      slice1_credit <= 1'b0;
      slice2_credit <= 1'b0;
      slice3_credit <= 1'b0;
    end else begin
      slice0_credit <= cull_credit[0];
      slice1_credit <= cull_credit[1];
      slice2_credit <= cull_credit[2];
      slice3_credit <= cull_credit[3];
    end
  end

  assign credit_return = {slice3_credit, slice2_credit, slice1_credit, slice0_credit};

  // set once this block has seen its reset: flops power up at any value, and the assertions below
  // hold only from the first reset on. It feeds nothing but assertions, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // credit counters, one entry of each slice's request fifo per credit
  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic [CREDIT_BITS-1:0] credits;
    logic [CREDIT_BITS-1:0] credits_next;

    assign credits_next = credits - CREDIT_BITS'(cull_valid) + CREDIT_BITS'(credit_return[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_BITS'(CULL_FIFO_DEPTH);
      end else begin
        credits <= credits_next;
      end
    end

    // keep one credit for a request that may be accepted in this cycle
    assign credit_ok[k] = credits_next > CREDIT_BITS'(cc_req_ready);

    // a slice returns no more credits than it was given, checked from the first reset on: the
    // reset pipe's flops power up at any value, so the state before the first reset is unknown
    always_ff @(posedge clk) begin
      if (rst_n === 1'b1 && reset_seen) begin
        credit_count: assert (credits <= CREDIT_BITS'(CULL_FIFO_DEPTH));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cc_req_ready <= 1'b0;
    end else begin
      cc_req_ready <= first_reset_n & verdict_room & (&credit_ok);
    end
  end

endmodule
