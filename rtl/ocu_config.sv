module ocu_config
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  config_write_valid,
  input  logic [3:0]            config_address,
  input  logic [1:0]            config_value,
  input  logic                  summary_clear_valid,
  output logic                  cull_enable,
  output logic                  compare_greater,
  output logic [EPOCH_BITS-1:0] epoch
);

  logic control_write;

  assign control_write = config_write_valid & (config_address == REG_CULL_CONTROL);

  // cull control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cull_enable <= 1'b1;
      compare_greater <= 1'b0;
    end else if (control_write) begin
      cull_enable <= config_value[0];
      compare_greater <= config_value[1];
    end
  end

  // summary epoch, also the slices' cfg_epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (summary_clear_valid) begin
      epoch <= epoch + 1'b1;
    end
  end

endmodule
