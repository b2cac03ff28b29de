module ocu_slice_init
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [EPOCH_BITS-1:0] cfg_epoch,
  output logic [EPOCH_BITS-1:0] epoch,
  output logic                  epoch_change,
  output logic                  sweep_active,
  output logic [7:0]            sweep_word,
  input  logic [3:0][7:0]       lookup_word,
  output logic [3:0]            lookup_swept
);

  // a new epoch restarts the sweep at word 0
  assign epoch_change = cfg_epoch != epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      epoch <= cfg_epoch;
    end
  end

  // sweep of all four banks, one word a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_word <= '0;
    end else if (epoch_change) begin
      sweep_active <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_active) begin
      sweep_active <= ~&sweep_word;
      sweep_word <= sweep_word + 1'b1;
    end
  end

  // words below the sweep pointer have been written
  for (genvar b = 0; b < 4; b++) begin : g_swept
    assign lookup_swept[b] = ~sweep_active | (lookup_word[b] < sweep_word);
  end

endmodule
