// Contrail-BHT-512, the tracker with 512-entry plans and a history of 512 dwells.
module contrail_bht_512 (
  input  logic           clk,
  input  logic           rst_n,

  // samples in
  input  logic [19:0]    smp_in_tdata,
  input  logic           smp_in_tvalid,
  input  logic           smp_in_tuser,

  // configuration
  input  logic [31:0]    cfg_tdata,
  input  logic           cfg_tvalid,
  input  logic           cfg_tlast,
  output logic           cfg_tready,

  // samples out
  output logic [23:0]    smp_out_tdata,
  output logic           smp_out_tvalid,
  output logic           smp_out_tuser,

  // records
  output logic [127:0]   rec_tdata,
  output logic           rec_tvalid,
  input  logic           rec_tready,

  // soft-bit pass-through
  input  logic [195:0]   sb_in,
  output logic [195:0]   sb_out,

  // scan
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  contrail_bht #(
    .PLAN_DEPTH (512)
  ) u_core (
    .*
  );

endmodule
