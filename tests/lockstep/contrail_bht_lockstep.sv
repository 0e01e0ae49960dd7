// Lockstep wrapper: stands in for contrail_bht under the design's own bench
// (make lockstep, tools/checks.mk). It drives the working tree's RTL, whose top
// a build copy renames contrail_bht_work, and release 3.1's RTL (commit
// 0ca3839), every module of which a build copy renames with the prefix
// release_3_1_, with the same inputs. Its outputs come from the working tree's
// copy. At every rising and falling clock edge from the first edge after the
// bench's first reset (rst_n seen low), every bit of every output port of the
// two copies is compared with !==, so an X or Z on one side only is a
// mismatch. The first mismatches are reported with $error; the count of
// compared cycles is printed when the run ends.
module contrail_bht #(
  parameter int NUM_OFFSETS = 32
) (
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

  timeunit 1ns;
  timeprecision 1ps;

  // the first mismatches are reported one by one, the rest only counted
  localparam int REPORTED = 10;
  localparam int PORT_BITS = $bits(cfg_tready) + $bits(smp_out_tdata) + $bits(smp_out_tvalid) + $bits(smp_out_tuser)
                             + $bits(rec_tdata) + $bits(rec_tvalid) + $bits(sb_out) + $bits(scan_out);

  // OUTPUTS OF BOTH COPIES
  logic         work_cfg_tready,     release_cfg_tready;
  logic [23:0]  work_smp_out_tdata,  release_smp_out_tdata;
  logic         work_smp_out_tvalid, release_smp_out_tvalid;
  logic         work_smp_out_tuser,  release_smp_out_tuser;
  logic [127:0] work_rec_tdata,      release_rec_tdata;
  logic         work_rec_tvalid,     release_rec_tvalid;
  logic [195:0] work_sb_out,         release_sb_out;
  logic [7:0]   work_scan_out,       release_scan_out;

  // WORKING TREE
  contrail_bht_work #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_work (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_in_tdata   (smp_in_tdata),
    .smp_in_tvalid  (smp_in_tvalid),
    .smp_in_tuser   (smp_in_tuser),
    .cfg_tdata      (cfg_tdata),
    .cfg_tvalid     (cfg_tvalid),
    .cfg_tlast      (cfg_tlast),
    .cfg_tready     (work_cfg_tready),
    .smp_out_tdata  (work_smp_out_tdata),
    .smp_out_tvalid (work_smp_out_tvalid),
    .smp_out_tuser  (work_smp_out_tuser),
    .rec_tdata      (work_rec_tdata),
    .rec_tvalid     (work_rec_tvalid),
    .rec_tready     (rec_tready),
    .sb_in          (sb_in),
    .sb_out         (work_sb_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (work_scan_out)
  );

  // RELEASE 3.1
  release_3_1_contrail_bht #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_in_tdata   (smp_in_tdata),
    .smp_in_tvalid  (smp_in_tvalid),
    .smp_in_tuser   (smp_in_tuser),
    .cfg_tdata      (cfg_tdata),
    .cfg_tvalid     (cfg_tvalid),
    .cfg_tlast      (cfg_tlast),
    .cfg_tready     (release_cfg_tready),
    .smp_out_tdata  (release_smp_out_tdata),
    .smp_out_tvalid (release_smp_out_tvalid),
    .smp_out_tuser  (release_smp_out_tuser),
    .rec_tdata      (release_rec_tdata),
    .rec_tvalid     (release_rec_tvalid),
    .rec_tready     (rec_tready),
    .sb_in          (sb_in),
    .sb_out         (release_sb_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  // the bench sees the working tree's copy only
  assign cfg_tready     = work_cfg_tready;
  assign smp_out_tdata  = work_smp_out_tdata;
  assign smp_out_tvalid = work_smp_out_tvalid;
  assign smp_out_tuser  = work_smp_out_tuser;
  assign rec_tdata      = work_rec_tdata;
  assign rec_tvalid     = work_rec_tvalid;
  assign sb_out         = work_sb_out;
  assign scan_out       = work_scan_out;

  // COMPARISON
  // Cycle N is the bench's cycle N: its inputs apply after the falling edge
  // that opens it and are taken at the rising edge that closes it. The bench's
  // first cycle opens at the falling edge at one period, so the rising edge at
  // half a period closes cycle -1 (checked against the bench's own cycle
  // numbers on the planted difference). The falling edge shows the outputs
  // that the last rising edge left, with the last cycle's inputs, and the
  // rising edge the same outputs with this cycle's inputs (no output is
  // combinational from an input at present). Cycles before the first reset
  // are numbered but not compared.
  string  test_name;
  bit     reset_applied;
  longint cycle;
  longint first_cycle;
  longint rising_compared;
  longint falling_compared;
  longint mismatches;
  longint mismatch_edges;
  longint first_mismatch_cycle;
  string  first_mismatch_port;
  int     port_mismatches [string];

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    cycle = -2;
  end

  // the bench's first reset: rst_n driven low, whatever it held before
  always @(rst_n)
    if (rst_n === 1'b0)
      reset_applied = 1'b1;

`define CONTRAIL_LOCKSTEP_PORT(port) \
  if (work_``port !== release_``port) begin \
    mismatches++; \
    port_mismatches[`"port`"]++; \
    differs = 1'b1; \
    if (mismatches == 1) begin \
      first_mismatch_cycle = at_cycle; \
      first_mismatch_port = `"port`"; \
    end \
    if (mismatches <= REPORTED) \
      $error("LOCKSTEP MISMATCH %s: %s at cycle %0d, %s edge: working tree %h, release 3.1 %h", \
             test_name, `"port`", at_cycle, edge_name, work_``port, release_``port); \
  end

  function automatic void compare(string edge_name, longint at_cycle);
    bit differs;
    differs = 1'b0;
    if (rising_compared + falling_compared == 0)
      first_cycle = at_cycle;
    `CONTRAIL_LOCKSTEP_PORT(cfg_tready)
    `CONTRAIL_LOCKSTEP_PORT(smp_out_tdata)
    `CONTRAIL_LOCKSTEP_PORT(smp_out_tvalid)
    `CONTRAIL_LOCKSTEP_PORT(smp_out_tuser)
    `CONTRAIL_LOCKSTEP_PORT(rec_tdata)
    `CONTRAIL_LOCKSTEP_PORT(rec_tvalid)
    `CONTRAIL_LOCKSTEP_PORT(sb_out)
    `CONTRAIL_LOCKSTEP_PORT(scan_out)
    if (differs)
      mismatch_edges++;
  endfunction

`undef CONTRAIL_LOCKSTEP_PORT

  // the falling edge opens cycle N + 1 before its inputs apply
  always @(negedge clk) begin
    if (reset_applied) begin
      compare("falling", cycle + 1);
      falling_compared++;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (reset_applied) begin
      compare("rising", cycle);
      rising_compared++;
    end
  end

  final begin
    string ports;
    if (test_name == "" && !$value$plusargs("test=%s", test_name))
      test_name = "workload";
    ports = "";
    foreach (port_mismatches[port])
      ports = {ports, $sformatf(" %s %0d", port, port_mismatches[port])};
    if (rising_compared + falling_compared == 0)
      $display("LOCKSTEP %s: 0 cycles compared (0 rising and 0 falling edges, 8 output ports, %0d bits), %0d mismatches",
               test_name, PORT_BITS, mismatches);
    else
      $display("LOCKSTEP %s: %0d cycles compared from cycle %0d (%0d rising and %0d falling edges, 8 output ports, %0d bits), %0d mismatches",
               test_name, rising_compared, first_cycle, rising_compared, falling_compared, PORT_BITS, mismatches);
    if (mismatches > 0)
      $display("LOCKSTEP %s: first mismatch at cycle %0d on %s; %0d edges differ; mismatches by port:%s%s",
               test_name, first_mismatch_cycle, first_mismatch_port, mismatch_edges, ports,
               mismatches > REPORTED ? $sformatf("; %0d not reported", mismatches - REPORTED) : "");
    if (rising_compared == 0)
      $error("LOCKSTEP %s: no cycle compared, the bench never applied a reset", test_name);
  end

endmodule
