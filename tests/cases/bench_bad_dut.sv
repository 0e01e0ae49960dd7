// Stand-in that passes the soft bits through and does nothing else, which the testbench must reject.
module contrail_bht #(
  parameter int NUM_OFFSETS = 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [19:0]    smp_in_tdata,
  input  logic           smp_in_tvalid,
  input  logic           smp_in_tuser,
  input  logic [31:0]    cfg_tdata,
  input  logic           cfg_tvalid,
  input  logic           cfg_tlast,
  output logic           cfg_tready,
  output logic [23:0]    smp_out_tdata,
  output logic           smp_out_tvalid,
  output logic           smp_out_tuser,
  output logic [127:0]   rec_tdata,
  output logic           rec_tvalid,
  input  logic           rec_tready,
  input  logic [195:0]   sb_in,
  output logic [195:0]   sb_out,
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  logic [195:0] sb_stage;
  logic [1:0] reset_sync;

  always_ff @(posedge clk) begin
    sb_stage <= sb_in;
    sb_out <= sb_stage;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_sync <= 2'b00;
    else
      reset_sync <= {reset_sync[0], 1'b1};
  end

  assign cfg_tready = reset_sync[1];
  assign smp_out_tdata = 24'd0;
  assign smp_out_tvalid = 1'b0;
  assign smp_out_tuser = 1'b0;
  assign rec_tdata = 128'd0;
  assign rec_tvalid = 1'b0;
  assign scan_out = 8'd0;

endmodule
