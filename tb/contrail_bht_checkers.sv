// CLOCK GATES
// Bound into every clock gate cell, which the RTL and the flattened netlist
// that the mutant check simulates both keep under its instance name. Only the
// five unit gates (u_clock_gate of the correlator array, predictor, pilot
// tracker, record output and register bank) take part here; the gates of the
// register groups behind them have checkers of their own.
module contrail_bht_gate_checker (
  input wire CLK,
  input wire GATE,
  input wire SCE
);

  localparam string unit_gates [5] = '{"u_correlator_array", "u_predictor", "u_pilot_tracker", "u_record_output", "u_register_bank"};

  int gate;
  bit unit_gate;

  initial begin
    unit_gate = 1'b0;
    foreach (unit_gates[index])
      if (contrail_bht_check_pkg::contains($sformatf("%m"), {unit_gates[index], ".u_clock_gate.u_cell"}))
        unit_gate = 1'b1;
    gate = unit_gate ? contrail_bht_check_pkg::gate_of($sformatf("%m")) : -1;
    if (unit_gate && gate < 0)
      contrail_bht_check_pkg::bound_other++;
    else if (unit_gate)
      contrail_bht_check_pkg::bound[gate]++;
  end

  // GATE before the edge is what the latch holds through the high phase
  always @(posedge CLK) begin
    if (gate >= 0 && GATE === 1'b1 && SCE !== 1'b1) begin
      contrail_bht_check_pkg::open_edges[gate]++;
      if (contrail_bht_check_pkg::closed_due[gate])
        contrail_bht_check_pkg::faults.push_back($sformatf("clock gate %m open in an idle cycle"));
    end
    if (GATE !== 1'b1 && contrail_bht_check_pkg::open_due)
      contrail_bht_check_pkg::faults.push_back($sformatf("clock gate %m closed in reset"));
  end

endmodule

bind sg13g2_slgcp_1 contrail_bht_gate_checker gate_checker (
  .CLK(CLK),
  .GATE(GATE),
  .SCE(SCE)
);

// RESET VALUES
// Reset clears these registers without a clock edge, so they are 0 at every
// edge while the unit's reset is low.
module contrail_bht_array_reset_check #(
  parameter int WIDTH = 32
) (
  input wire             clk,
  input wire             rst_n,
  input wire [WIDTH-1:0] tap_valid,
  input wire [WIDTH-1:0] tap_first,
  input wire [WIDTH-1:0] tap_last,
  input wire [WIDTH-1:0] tap_negate,
  input wire [WIDTH-1:0] dump_select
);

  initial contrail_bht_check_pkg::bound_reset[contrail_bht_check_pkg::RESET_ARRAY]++;

  always @(posedge clk)
    if (rst_n === 1'b0 && {tap_valid, tap_first, tap_last, tap_negate, dump_select} !== '0)
      contrail_bht_check_pkg::faults.push_back($sformatf("%m: chip flags not cleared in reset (valid %h)", tap_valid));

endmodule

module contrail_bht_pilot_reset_check (
  input wire        clk,
  input wire        rst_n,
  input wire        late_valid,
  input wire [9:0]  late_x_tenth,
  input wire [19:0] late_y,
  input wire [31:0] late_angle,
  input wire        error_valid,
  input wire [15:0] error,
  input wire        correction_valid,
  input wire [25:0] correction
);

  initial contrail_bht_check_pkg::bound_reset[contrail_bht_check_pkg::RESET_PILOT]++;

  always @(posedge clk)
    if (rst_n === 1'b0 && {late_valid, late_x_tenth, late_y, late_angle, error_valid, error, correction_valid, correction} !== '0)
      contrail_bht_check_pkg::faults.push_back($sformatf("%m: phase error stages not cleared in reset (late x %h)", late_x_tenth));

endmodule

bind correlator_array contrail_bht_array_reset_check #(.WIDTH(NUM_OFFSETS)) array_reset_check (
  .clk(clk),
  .rst_n(rst_n),
  .tap_valid(tap_valid),
  .tap_first(tap_first),
  .tap_last(tap_last),
  .tap_negate(tap_negate),
  .dump_select(dump_select)
);

bind pilot_tracker contrail_bht_pilot_reset_check pilot_reset_check (
  .clk(clk),
  .rst_n(rst_n),
  .late_valid(late_valid),
  .late_x_tenth(late_x_tenth),
  .late_y(late_y),
  .late_angle(late_angle),
  .error_valid(error_valid),
  .error(error),
  .correction_valid(correction_valid),
  .correction(correction)
);

// BUILD MARKERS
// Only the RTL has the clock_gate wrappers, so their count tells an RTL build
// from a netlist.
module contrail_bht_rtl_marker;
  initial contrail_bht_check_pkg::rtl_gates++;
endmodule

module contrail_bht_checker_marker;
  initial contrail_bht_check_pkg::checker_compiled = 1'b1;
endmodule

bind clock_gate contrail_bht_rtl_marker rtl_marker ();
bind contrail_bht_tb contrail_bht_checker_marker checker_marker ();
