// Single-port 64-bit SRAM macro of 256 or 512 words, enable held off during scan shift.
module sram_1p_x64 #(
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [63:0]              write_data,
  output logic [63:0]              read_data
);

  logic memory_enable;

  assign memory_enable = enable & ~scan_en;

  // DLY tied high as the macro requires, BIST inputs tied off, all bits written
  if (DEPTH > 256) begin : g_512
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (9'd0),
      .A_BIST_DIN  (64'd0),
      .A_BIST_BM   (64'd0)
    );
  end else begin : g_256
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (64'd0),
      .A_BIST_BM   (64'd0)
    );
  end

endmodule
