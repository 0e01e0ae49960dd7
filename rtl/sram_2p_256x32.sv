// Two-port 256x32 SRAM macro with port A and port B, enables held off during scan shift.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data
);

  logic a_memory_enable;
  logic b_memory_enable;

  assign a_memory_enable = a_enable & ~scan_en;
  assign b_memory_enable = b_enable & ~scan_en;

  // DLY tied high as the macro requires, BIST inputs tied off, all bits written
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_memory_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_memory_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
