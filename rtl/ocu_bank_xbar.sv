module ocu_bank_xbar
  import ocu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             read_enable,
  input  logic [3:0][7:0]        read_word,
  input  logic                   sweep_active,
  input  logic [7:0]             sweep_word,
  input  logic                   epoch_change,
  input  logic                   buffer_high,
  output logic                   stall,
  input  logic                   drain_valid,
  output logic                   drain_ready,
  input  logic [1:0]             drain_bank,
  input  logic [7:0]             drain_word,
  input  logic                   drain_half,
  input  logic                   drain_pair,
  input  logic [63:0]            drain_data,
  output logic                   drain_modify,
  output logic                   drain_done,
  output logic [3:0]             bank_enable,
  output logic [3:0]             bank_write,
  output logic [3:0][7:0]        bank_address,
  output logic [63:0]            bank_write_data,
  input  logic [3:0][63:0]       bank_read_data,
  output logic [CULL_LANES-1:0][31:0] lane_read_data
);

  logic        slot_valid;
  logic        slot_write;
  logic        slot_modify;
  logic [1:0]  slot_bank;
  logic [7:0]  slot_word;
  logic        slot_half;
  logic [63:0] write_data;
  logic [63:0] old_word;
  logic [7:0]  other_word;
  logic        grant;
  logic        stalled;

  // bank ports, a request read before the sweep or the update slot
  assign other_word = sweep_active ? sweep_word : slot_word;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic slot_here;
    assign slot_here = slot_valid & (slot_bank == 2'(b));
    assign bank_enable[b] = sweep_active | read_enable[b] | slot_here;
    assign bank_write[b] = sweep_active | (slot_here & slot_write & ~read_enable[b]);
    assign bank_address[b] = read_enable[b] ? read_word[b] : other_word;
  end

  assign bank_write_data = write_data;

  // read data to the lanes, lane {bank, half}
  for (genvar l = 0; l < CULL_LANES; l++) begin : g_lane
    assign lane_read_data[l] = bank_read_data[l / 2][32 * (l % 2) +: 32];
  end

  // the update slot takes a bank cycle that no request uses
  assign grant = slot_valid & ~read_enable[slot_bank];
  assign drain_ready = ~slot_valid & ~slot_modify;
  assign drain_modify = slot_modify;

  // with the buffer nearly full, every other cycle is taken from the requests
  assign stall = buffer_high & slot_valid & ~stalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      stalled <= stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_modify <= 1'b0;
      drain_done <= 1'b0;
    end else if (epoch_change) begin
      slot_valid <= 1'b0;
      slot_modify <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      slot_valid <= (drain_valid & drain_ready) | slot_modify | (slot_valid & ~grant);
      slot_modify <= grant & ~slot_write;
      drain_done <= grant & slot_write;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid && drain_ready) begin
      slot_write <= drain_pair;
      slot_bank <= drain_bank;
      slot_word <= drain_word;
      slot_half <= drain_half;
    end else if (slot_modify) begin
      slot_write <= 1'b1;
    end
  end

  // write data, neutral for the sweep or the drained word
  assign old_word = bank_read_data[slot_bank];

  always_ff @(posedge clk) begin
    if (!rst_n || epoch_change) begin
      write_data <= {NEUTRAL_SUMMARY, NEUTRAL_SUMMARY};
    end else if (drain_valid && drain_ready && drain_pair) begin
      write_data <= drain_data;
    end else if (slot_modify) begin
      write_data <= slot_half ? {drain_data[63:32], old_word[31:0]} : {old_word[63:32], drain_data[31:0]};
    end
  end

endmodule
