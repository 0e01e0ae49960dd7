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

// The register bank's words sit behind gates that are open in reset, so a
// word that lost its reset would still take a value at the first edge there,
// only not 0.
module contrail_bht_register_reset_check (
  input wire        clk,
  input wire        rst_n,
  input wire [16:0] threshold,
  input wire [31:0] nco_phase,
  input wire [31:0] nco_frequency,
  input wire [31:0] nco_rate
);

  always @(posedge clk)
    if (rst_n === 1'b0 && {threshold, nco_phase, nco_frequency, nco_rate} !== '0)
      contrail_bht_check_pkg::faults.push_back($sformatf("%m: registers not cleared in reset (NCO frequency %h)", nco_frequency));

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

bind register_bank contrail_bht_register_reset_check register_reset_check (
  .clk(clk),
  .rst_n(rst_n),
  .threshold(threshold),
  .nco_phase(nco_phase),
  .nco_frequency(nco_frequency),
  .nco_rate(nco_rate)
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

// REGISTER GROUP GATES
// Every clock_gate apart from the five unit gates has a checker of its own
// that reads the gate's enable at each edge of the unit's clock that the
// row's words call idle. A gate behind a unit gate only counts the edges that
// the unit gate lets through. These checkers are bound by module name, so the
// mutant check's flattened netlist has none of them, as for the reset
// checkers.
package contrail_bht_group_gate_pkg;

  string gates [$];
  longint idle_cycles [$];

  function automatic int enroll(string name);
    gates.push_back(name);
    idle_cycles.push_back(0);
    return gates.size() - 1;
  endfunction

  // gated stages compared with an ungated copy
  string stages [$];
  longint compared [$];

  function automatic int enroll_stage(string name);
    stages.push_back(name);
    compared.push_back(0);
    return stages.size() - 1;
  endfunction

  // the unit's scope, above its *_gate_checks instance
  function automatic string unit_of(string path);
    string marker;
    marker = "_gate_checks.";
    for (int i = path.len() - marker.len(); i > 0; i--)
      if (path.substr(i, i + marker.len() - 1) == marker)
        for (int j = i; j > 0; j--)
          if (path[j] == ".")
            return path.substr(0, j - 1);
    return path;
  endfunction

endpackage

// A row that can only tell an idle cycle from later ones gets DELAY: idle
// then describes the cycle DELAY edges back, and the enable of that cycle is
// taken from the checker's own pipeline.
module contrail_bht_idle_gate_check #(
  parameter string GATE = "",
  parameter int DELAY = 0
) (
  input wire clk,
  input wire clock_on,
  input wire rst_n,
  input wire scan_en,
  input wire enable,
  input wire idle
);

  int gate;
  string name;
  bit due [DELAY + 1];
  bit open [DELAY + 1];
  int steady;
  bit reset_seen;                        // the bench's first reset has been applied

  initial begin
    name = {contrail_bht_group_gate_pkg::unit_of($sformatf("%m")), ".", GATE};
    gate = contrail_bht_group_gate_pkg::enroll(name);
    steady = 0;
    foreach (due[i]) begin
      due[i] = 1'b0;
      open[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int i = DELAY; i > 0; i--) begin
      due[i] = due[i - 1];
      open[i] = open[i - 1];
    end
    due[0] = clock_on === 1'b1 && rst_n === 1'b1 && scan_en === 1'b0;
    open[0] = enable !== 1'b0;
    steady = (rst_n === 1'b1) ? steady + 1 : 0;
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
    if (reset_seen && due[DELAY] && steady > DELAY && idle === 1'b1) begin
      contrail_bht_group_gate_pkg::idle_cycles[gate]++;
      if (open[DELAY])
        contrail_bht_check_pkg::faults.push_back(DELAY == 0
          ? $sformatf("clock gate %s open in an idle cycle", name)
          : $sformatf("clock gate %s open in an idle cycle, %0d cycle%s earlier", name, DELAY, DELAY > 1 ? "s" : ""));
    end
  end

endmodule

// GATED STAGES
// The stage gates of the combiner, the pilot tracker's CORDIC and the history
// capture get a second check beside the idle one. Shadow registers load the
// stage's D at every edge of the unit's clock, as the ungated stage did, and
// whenever the stage's valid flag is high its registers must equal them. The
// D words are the RTL's own expressions, written into the bind, so a change of
// a stage's arithmetic needs the same change there.
module contrail_bht_stage_gate_check #(
  parameter string GATE = "",
  parameter int WIDTH = 1
) (
  input wire             clk,
  input wire             clock_on,
  input wire             rst_n,
  input wire             scan_en,
  input wire             enable,
  input wire             idle,
  input wire             valid,
  input wire [WIDTH-1:0] next,
  input wire [WIDTH-1:0] held
);

  int stage;
  string name;
  logic [WIDTH-1:0] shadow;
  bit reset_seen;

  initial begin
    name = {contrail_bht_group_gate_pkg::unit_of($sformatf("%m")), ".", GATE};
    stage = contrail_bht_group_gate_pkg::enroll_stage(name);
    shadow = '0;
    reset_seen = 1'b0;
  end

  contrail_bht_idle_gate_check #(.GATE(GATE)) idle_check (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable), .idle(idle)
  );

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
    if (reset_seen && rst_n === 1'b1 && scan_en === 1'b0 && valid === 1'b1) begin
      contrail_bht_group_gate_pkg::compared[stage]++;
      if (held !== shadow)
        contrail_bht_check_pkg::faults.push_back($sformatf("gated register stale: %s registers hold %h, an ungated copy %h",
                                                           name, held, shadow));
    end
    if (rst_n !== 1'b1)
      shadow = '0;
    else if (clock_on === 1'b1)
      shadow = next;
  end

endmodule

// ANGLE ESTIMATOR
module contrail_bht_angle_gate_checks (
  input wire       clk,
  input wire       rst_n,
  input wire       scan_en,
  input wire       dwell_start,
  input wire       peak_done,
  input wire       estimate_valid,
  input wire       estimate_aborted,
  input wire       frequency_load,
  input wire [4:0] enable                // iteration, angle, multiplicand, frequency, window
);

  int iteration_left;                    // iteration cycles after this one
  bit iteration_previous;
  bit segment_previous;
  bit estimate_done;

  wire search_load = peak_done & ~dwell_start;
  wire iterating = search_load | (iteration_left > 0);

  always @(posedge clk)
    if (rst_n !== 1'b1) begin
      iteration_left <= 0;
      iteration_previous <= 1'b0;
      segment_previous <= 1'b0;
      estimate_done <= 1'b1;
    end else begin
      iteration_left <= dwell_start ? 0 : search_load ? 15 : (iteration_left > 0) ? iteration_left - 1 : 0;
      iteration_previous <= iterating & ~dwell_start;
      segment_previous <= (iteration_left == 8) & ~dwell_start;
      if (frequency_load)
        estimate_done <= 1'b0;
      else if (estimate_valid & ~estimate_aborted)
        estimate_done <= 1'b1;
    end

  contrail_bht_idle_gate_check #(.GATE("u_iteration_gate")) iteration (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[0]),
    .idle(~iterating)
  );

  contrail_bht_idle_gate_check #(.GATE("u_angle_gate")) angle (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[1]),
    .idle(~iteration_previous)
  );

  contrail_bht_idle_gate_check #(.GATE("u_multiplicand_gate")) multiplicand (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[2]),
    .idle(~segment_previous)
  );

  contrail_bht_idle_gate_check #(.GATE("u_frequency_gate")) frequency (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[3]),
    .idle((estimate_done | estimate_valid & ~estimate_aborted) & ~frequency_load)
  );

  contrail_bht_idle_gate_check #(.GATE("u_window_gate")) window (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[4]),
    .idle(~dwell_start)
  );

endmodule

bind angle_estimator contrail_bht_angle_gate_checks angle_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .dwell_start(dwell_start),
  .peak_done(peak_done),
  .estimate_valid(estimate_valid),
  .estimate_aborted(estimate_aborted),
  .frequency_load(frequency_load),
  .enable({u_window_gate.enable, u_frequency_gate.enable, u_multiplicand_gate.enable, u_angle_gate.enable,
           u_iteration_gate.enable})
);

// CONFIGURATION PARSER
module contrail_bht_parser_gate_checks (
  input wire       clk,
  input wire       rst_n,
  input wire       scan_en,
  input wire       cfg_tvalid,
  input wire       cfg_tready,
  input wire       pop,
  input wire [1:0] phase,
  input wire       register_write_valid,
  input wire [3:0] error_count,
  input wire       host_write_valid,
  input wire       host_write_grant,
  input wire [6:0] enable                // slot 0, slot 1, count, register, entry, data low, data high
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] ENTRIES = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  bit [3:0] error_count_previous;
  bit host_write_valid_previous;

  always @(posedge clk) begin
    error_count_previous <= error_count;
    host_write_valid_previous <= host_write_valid;
  end

  wire handshake = cfg_tvalid & cfg_tready;

  contrail_bht_idle_gate_check #(.GATE("u_slot0_gate")) slot0 (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[0]),
    .idle(~handshake & ~pop)
  );

  contrail_bht_idle_gate_check #(.GATE("u_slot1_gate")) slot1 (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[1]),
    .idle(~handshake)
  );

  contrail_bht_idle_gate_check #(.GATE("u_count_gate")) count (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[2]),
    .idle(~pop | (phase == DISCARD))
  );

  // a saturated error count no longer shows a bad register index
  contrail_bht_idle_gate_check #(.GATE("u_register_gate"), .DELAY(1)) register_words (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[3]),
    .idle(~register_write_valid & (error_count == error_count_previous) & (error_count_previous != 4'd15))
  );

  contrail_bht_idle_gate_check #(.GATE("u_entry_gate")) entry (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[4]),
    .idle(~host_write_grant & ~(pop & (phase == HEADER)))
  );

  contrail_bht_idle_gate_check #(.GATE("u_data_low_gate")) data_low (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[5]),
    .idle(host_write_valid & ~host_write_grant | (phase != ENTRIES))
  );

  contrail_bht_idle_gate_check #(.GATE("u_data_high_gate"), .DELAY(1)) data_high (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[6]),
    .idle(~(host_write_valid & ~host_write_valid_previous))
  );

endmodule

bind config_parser contrail_bht_parser_gate_checks parser_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .cfg_tvalid(cfg_tvalid),
  .cfg_tready(cfg_tready),
  .pop(pop),
  .phase(phase),
  .register_write_valid(register_write_valid),
  .error_count(error_count),
  .host_write_valid(host_write_valid),
  .host_write_grant(host_write_grant),
  .enable({u_data_high_gate.enable, u_data_low_gate.enable, u_entry_gate.enable, u_register_gate.enable,
           u_count_gate.enable, u_slot1_gate.enable, u_slot0_gate.enable})
);

// CORRELATOR ARRAY
// The tap gates see a sample in the broadcast register only if the unit
// gate let its edge through, so the loaded flag follows that gate.
module contrail_bht_array_gate_checks #(
  parameter int WIDTH = 32,
  parameter int GROUPS = 4
) (
  input wire              clk,
  input wire              rst_n,
  input wire              scan_en,
  input wire              clock_on,
  input wire              dwell_start,
  input wire              derotated_valid,
  input wire [GROUPS-1:0] broadcast_valid,
  input wire [WIDTH-1:0]  tap_valid,
  input wire [GROUPS-1:0] tap_enable,
  input wire [31:0]       accumulator_enable
);

  bit sample_loaded;

  initial
    if (WIDTH != 32)
      $error("%m: accumulator gate checkers are bound for 32 offsets, the array has %0d", WIDTH);

  always @(posedge clk)
    if (rst_n !== 1'b1)
      sample_loaded <= 1'b0;
    else if (clock_on)
      sample_loaded <= derotated_valid;

  for (genvar group = 0; group < GROUPS; group++) begin : g_tap
    contrail_bht_idle_gate_check #(.GATE($sformatf("g_broadcast[%0d].u_tap_gate", group))) tap (
      .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(tap_enable[group]),
      .idle(~sample_loaded & ~dwell_start)
    );
  end

  for (genvar offset = 0; offset < 32 && offset < WIDTH; offset++) begin : g_accumulator
    contrail_bht_idle_gate_check #(.GATE($sformatf("g_offset[%0d].u_accumulator_gate", offset))) accumulator (
      .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(accumulator_enable[offset]),
      .idle(~(broadcast_valid[offset / 8] & tap_valid[offset]))
    );
  end

endmodule

bind correlator_array contrail_bht_array_gate_checks #(.WIDTH(NUM_OFFSETS), .GROUPS(GROUPS)) array_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .clock_on(u_clock_gate.enable | u_clock_gate.test_enable),
  .dwell_start(dwell_start),
  .derotated_valid(derotated_valid),
  .broadcast_valid(broadcast_valid),
  .tap_valid(tap_valid),
  .tap_enable({g_broadcast[3].u_tap_gate.enable, g_broadcast[2].u_tap_gate.enable,
               g_broadcast[1].u_tap_gate.enable, g_broadcast[0].u_tap_gate.enable}),
  .accumulator_enable({g_offset[31].u_accumulator_gate.enable, g_offset[30].u_accumulator_gate.enable,
                       g_offset[29].u_accumulator_gate.enable, g_offset[28].u_accumulator_gate.enable,
                       g_offset[27].u_accumulator_gate.enable, g_offset[26].u_accumulator_gate.enable,
                       g_offset[25].u_accumulator_gate.enable, g_offset[24].u_accumulator_gate.enable,
                       g_offset[23].u_accumulator_gate.enable, g_offset[22].u_accumulator_gate.enable,
                       g_offset[21].u_accumulator_gate.enable, g_offset[20].u_accumulator_gate.enable,
                       g_offset[19].u_accumulator_gate.enable, g_offset[18].u_accumulator_gate.enable,
                       g_offset[17].u_accumulator_gate.enable, g_offset[16].u_accumulator_gate.enable,
                       g_offset[15].u_accumulator_gate.enable, g_offset[14].u_accumulator_gate.enable,
                       g_offset[13].u_accumulator_gate.enable, g_offset[12].u_accumulator_gate.enable,
                       g_offset[11].u_accumulator_gate.enable, g_offset[10].u_accumulator_gate.enable,
                       g_offset[9].u_accumulator_gate.enable, g_offset[8].u_accumulator_gate.enable,
                       g_offset[7].u_accumulator_gate.enable, g_offset[6].u_accumulator_gate.enable,
                       g_offset[5].u_accumulator_gate.enable, g_offset[4].u_accumulator_gate.enable,
                       g_offset[3].u_accumulator_gate.enable, g_offset[2].u_accumulator_gate.enable,
                       g_offset[1].u_accumulator_gate.enable, g_offset[0].u_accumulator_gate.enable})
);

// DEROTATOR AND NCO
module contrail_bht_derotator_gate_checks (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire smp_out_tvalid,
  input wire enable
);

  contrail_bht_idle_gate_check #(.GATE("u_output_gate"), .DELAY(1)) output_word (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable),
    .idle(~smp_out_tvalid)
  );

endmodule

bind derotator contrail_bht_derotator_gate_checks derotator_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .smp_out_tvalid(smp_out_tvalid),
  .enable(u_output_gate.enable)
);

// sample 1 is the first valid sample after a dwell start
module contrail_bht_nco_gate_checks (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire step_now,
  input wire start_now,
  input wire enable
);

  bit after_start;

  always @(posedge clk)
    if (rst_n !== 1'b1)
      after_start <= 1'b0;
    else if (step_now)
      after_start <= start_now;

  contrail_bht_idle_gate_check #(.GATE("u_rate_gate")) rate (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable),
    .idle(~(step_now & ~start_now & after_start))
  );

endmodule

bind nco contrail_bht_nco_gate_checks nco_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .step_now(step_now),
  .start_now(start_now),
  .enable(u_rate_gate.enable)
);

// DIFFERENTIAL COMBINER
// The checker follows each dump down the five stages in its own registers,
// from dump_request and the dwell starts that drop it on the way.
module contrail_bht_combiner_gate_checks (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         dwell_start,
  input wire         dump_request,
  input wire [4:0]   enable,               // dump, read, product, rounded, update
  input wire [4:0]   valid,
  input wire [9:0]   dump_next,
  input wire [9:0]   dump_held,
  input wire [107:0] read_next,
  input wire [107:0] read_held,
  input wire [134:0] product_next,
  input wire [134:0] product_held,
  input wire [105:0] rounded_next,
  input wire [105:0] rounded_held,
  input wire [73:0]  update_next,
  input wire [73:0]  update_held
);

  bit [3:0] holding;                       // dump, read, product, rounded stage

  always @(posedge clk)
    if (rst_n !== 1'b1)
      holding <= '0;
    else
      holding <= {holding[2:0], dump_request} & {4{~dwell_start}};

  contrail_bht_stage_gate_check #(.GATE("u_dump_gate"), .WIDTH(10)) dump (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[0]),
    .idle(~dump_request), .valid(valid[0]), .next(dump_next), .held(dump_held)
  );

  contrail_bht_stage_gate_check #(.GATE("u_read_gate"), .WIDTH(108)) read (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[1]),
    .idle(~holding[0]), .valid(valid[1]), .next(read_next), .held(read_held)
  );

  contrail_bht_stage_gate_check #(.GATE("u_product_gate"), .WIDTH(135)) product (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[2]),
    .idle(~holding[1]), .valid(valid[2]), .next(product_next), .held(product_held)
  );

  contrail_bht_stage_gate_check #(.GATE("u_rounded_gate"), .WIDTH(106)) rounded (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[3]),
    .idle(~holding[2]), .valid(valid[3]), .next(rounded_next), .held(rounded_held)
  );

  contrail_bht_stage_gate_check #(.GATE("u_update_gate"), .WIDTH(74)) update (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[4]),
    .idle(~holding[3]), .valid(valid[4]), .next(update_next), .held(update_held)
  );

endmodule

// The pre-adds and products are widened as the RTL's assignments widen them.
bind differential_combiner contrail_bht_combiner_gate_checks combiner_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .dwell_start(dwell_start),
  .dump_request(dump_request),
  .enable({u_update_gate.enable, u_rounded_gate.enable, u_product_gate.enable, u_read_gate.enable,
           u_dump_gate.enable}),
  .valid({update_valid, rounded_valid, product_valid, read_valid, dump_valid}),
  .dump_next({dump_offset, segment}),
  .dump_held({dump_stage_offset, dump_stage_segment}),
  .read_next({dump_stage_offset, dump_stage_segment, dump_sum,
              {dump_sum[15], dump_sum[15:0]} + {dump_sum[31], dump_sum[31:16]},
              {dump_sum[31], dump_sum[31:16]} - {dump_sum[15], dump_sum[15:0]},
              segment_read_data}),
  .read_held({read_offset, read_segment, read_current, current_sum, current_difference, previous_word}),
  .product_next({read_offset, read_segment, read_current,
                 31'(current_in_phase) * 31'(previous_difference),
                 31'(previous_quadrature) * 31'(current_sum),
                 31'(previous_in_phase) * 31'(current_difference)}),
  .product_held({product_offset, product_segment, product_current, common_product, real_product, imaginary_product}),
  .rounded_next({product_offset, product_segment, product_current, round_product(real_sum),
                 round_product(imaginary_sum), difference_read_data}),
  .rounded_held({rounded_offset, rounded_segment, rounded_current, rounded_in_phase, rounded_quadrature,
                 difference_word}),
  .update_next({rounded_segment, rounded_offset, rounded_current,
                (rounded_segment == 4'd1) ? {rounded_quadrature, rounded_in_phase}
                                          : {difference_word[31:16] + rounded_quadrature,
                                             difference_word[15:0] + rounded_in_phase}}),
  .update_held({update_segment, final_offset, final_segment, difference_write_data})
);

// HISTORY PORT
module contrail_bht_history_gate_checks #(
  parameter int PLAN_DEPTH = 256
) (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        dwell_record_valid,
  input wire        readback_start,
  input wire        readback_busy,
  input wire        readback_valid,
  input wire [(PLAN_DEPTH > 256) ? 4 : 3:0] read_flight,
  input wire        phase_enable,
  input wire        timing_enable,
  input wire        history_write,
  input wire [$clog2(PLAN_DEPTH):0] fill,
  input wire [63:0] phase_read_data,
  input wire [63:0] timing_read_data,
  input wire [63:0] phase_capture,
  input wire [63:0] timing_capture,
  input wire [7:0]  enable               // scan, address, write data, fill, phase word, timing word,
                                         // phase capture, timing capture
);

  localparam int ENTRY_BITS = $clog2(PLAN_DEPTH);
  localparam int READ_EDGES = (PLAN_DEPTH > 256) ? 2 : 1;

  bit [1:0] valid_previous;
  bit [1:0] busy_previous;
  bit [1:0] phase_read_previous;
  bit [1:0] timing_read_previous;

  always @(posedge clk) begin
    valid_previous <= {valid_previous[0], readback_valid};
    busy_previous <= {busy_previous[0], readback_busy};
  end

  // A RAM read is an enable without a write. Its word is at the RAM's
  // outputs from the edge that ends it, so both words are taken in the cycle
  // after the read. A 512-word read takes both in the second cycle after it.
  always @(posedge clk)
    if (rst_n !== 1'b1) begin
      phase_read_previous <= '0;
      timing_read_previous <= '0;
    end else begin
      phase_read_previous <= {phase_read_previous[0], phase_enable & ~history_write};
      timing_read_previous <= {timing_read_previous[0], timing_enable & ~history_write};
    end

  contrail_bht_idle_gate_check #(.GATE("u_scan_gate")) scan (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[0]),
    .idle(~readback_start & ~readback_busy | (read_flight != '0) | readback_valid | dwell_record_valid)
  );

  contrail_bht_idle_gate_check #(.GATE("u_address_gate"), .DELAY(1)) address (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[1]),
    .idle(~phase_enable)
  );

  contrail_bht_idle_gate_check #(.GATE("u_write_data_gate"), .DELAY(1)) write_data (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[2]),
    .idle(~history_write)
  );

  contrail_bht_idle_gate_check #(.GATE("u_fill_gate")) fill_count (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[3]),
    .idle(~dwell_record_valid | fill[ENTRY_BITS])
  );

  contrail_bht_idle_gate_check #(.GATE("u_phase_word_gate"), .DELAY(2)) phase_word (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[4]),
    .idle(~(readback_valid & ~valid_previous[0]) | valid_previous[1] | ~busy_previous[1])
  );

  contrail_bht_idle_gate_check #(.GATE("u_timing_word_gate"), .DELAY(1)) timing_word (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[5]),
    .idle(~(readback_valid & ~valid_previous[0]) | valid_previous[0] | ~busy_previous[0])
  );

  // the readback words load from the captures with the last two flight stages
  contrail_bht_stage_gate_check #(.GATE("u_phase_capture_gate"), .WIDTH(64)) phase_capture_word (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[6]),
    .idle(~phase_read_previous[READ_EDGES - 1]), .valid(read_flight[READ_EDGES + 1]), .next(phase_read_data),
    .held(phase_capture)
  );

  contrail_bht_stage_gate_check #(.GATE("u_timing_capture_gate"), .WIDTH(64)) timing_capture_word (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[7]),
    .idle(~timing_read_previous[READ_EDGES - 1]), .valid(read_flight[READ_EDGES + 1]), .next(timing_read_data),
    .held(timing_capture)
  );

endmodule

bind history_port contrail_bht_history_gate_checks #(.PLAN_DEPTH(PLAN_DEPTH)) history_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .dwell_record_valid(dwell_record_valid),
  .readback_start(readback_start),
  .readback_busy(readback_busy),
  .readback_valid(readback_valid),
  .read_flight(read_flight),
  .phase_enable(phase_enable),
  .timing_enable(timing_enable),
  .history_write(history_write),
  .fill(fill),
  .phase_read_data(phase_read_data),
  .timing_read_data(timing_read_data),
  .phase_capture(phase_capture),
  .timing_capture(timing_capture),
  .enable({u_timing_capture_gate.enable, u_phase_capture_gate.enable, u_timing_word_gate.enable,
           u_phase_word_gate.enable, u_fill_gate.enable, u_write_data_gate.enable, u_address_gate.enable,
           u_scan_gate.enable})
);

// PEAK SEARCH
module contrail_bht_peak_gate_checks (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        final_valid,
  input wire [5:0]  final_offset,
  input wire [31:0] final_difference,
  input wire [16:0] peak_metric,
  input wire        enable
);

  bit [15:0] in_phase;
  bit [15:0] quadrature;
  bit [16:0] metric;

  always_comb begin
    in_phase = final_difference[15] ? -final_difference[15:0] : final_difference[15:0];
    quadrature = final_difference[31] ? -final_difference[31:16] : final_difference[31:16];
    metric = {1'b0, in_phase} + {1'b0, quadrature};
  end

  contrail_bht_idle_gate_check #(.GATE("u_peak_gate")) peak (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable),
    .idle(~final_valid | (final_offset != 6'd0) & (metric <= peak_metric))
  );

endmodule

bind peak_search contrail_bht_peak_gate_checks peak_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .final_valid(final_valid),
  .final_offset(final_offset),
  .final_difference(final_difference),
  .peak_metric(peak_metric),
  .enable(u_peak_gate.enable)
);

// PILOT TRACKER
module contrail_bht_pilot_gate_checks (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        clock_on,
  input wire        dwell_start,
  input wire        sample_valid,
  input wire [15:0] sample_index,
  input wire        estimate_valid,
  input wire        estimate_armed,
  input wire        armed,
  input wire        waiting_first,
  input wire [13:0] first_index,
  input wire        pilot_now,
  input wire [5:0]  symbol,
  input wire [5:0]  last_symbol,
  input wire [2:0]  enable,              // first, countdown, sum
  input wire [5:0]  stage_enable,        // turn, early, middle, late, error, correction
  input wire [5:0]  stage_valid,
  input wire [43:0] turn_next,
  input wire [43:0] turn_held,
  input wire [75:0] early_next,
  input wire [75:0] early_held,
  input wire [75:0] middle_next,
  input wire [75:0] middle_held,
  input wire [65:0] late_next,
  input wire [65:0] late_held,
  input wire [16:0] error_next,
  input wire [16:0] error_held,
  input wire [26:0] correction_next,
  input wire [26:0] correction_held
);

  bit [2:0] pilot_previous;
  bit [8:0] field_flight;

  always @(posedge clk)
    pilot_previous <= (rst_n === 1'b1) ? {pilot_previous[1:0], pilot_now} : 3'd0;

  // A field's result is followed from the on-time sample of its last pilot
  // symbol through the three alignment stages and the field sums to the
  // CORDIC stages. A dwell start drops it only at the correction output,
  // after the last gate.
  always @(posedge clk)
    if (rst_n !== 1'b1)
      field_flight <= '0;
    else if (clock_on)
      field_flight <= {field_flight[7:0], pilot_now & (symbol == last_symbol)};

  wire arm = estimate_valid & estimate_armed;

  contrail_bht_idle_gate_check #(.GATE("u_first_gate")) first (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[0]),
    .idle(~(arm & ~dwell_start))
  );

  contrail_bht_idle_gate_check #(.GATE("u_countdown_gate")) countdown (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[1]),
    .idle(arm | dwell_start | ~armed | ~sample_valid | waiting_first & (sample_index != {2'd0, first_index}))
  );

  contrail_bht_idle_gate_check #(.GATE("u_sum_gate")) sum (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[2]),
    .idle(~pilot_previous[2])
  );

  contrail_bht_stage_gate_check #(.GATE("u_turn_gate"), .WIDTH(44)) turn (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(stage_enable[0]),
    .idle(~field_flight[3]), .valid(stage_valid[0]), .next(turn_next), .held(turn_held)
  );

  contrail_bht_stage_gate_check #(.GATE("u_early_gate"), .WIDTH(76)) early (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(stage_enable[1]),
    .idle(~field_flight[4]), .valid(stage_valid[1]), .next(early_next), .held(early_held)
  );

  contrail_bht_stage_gate_check #(.GATE("u_middle_gate"), .WIDTH(76)) middle (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(stage_enable[2]),
    .idle(~field_flight[5]), .valid(stage_valid[2]), .next(middle_next), .held(middle_held)
  );

  contrail_bht_stage_gate_check #(.GATE("u_late_gate"), .WIDTH(66)) late (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(stage_enable[3]),
    .idle(~field_flight[6]), .valid(stage_valid[3]), .next(late_next), .held(late_held)
  );

  contrail_bht_stage_gate_check #(.GATE("u_error_gate"), .WIDTH(17)) error (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(stage_enable[4]),
    .idle(~field_flight[7]), .valid(stage_valid[4]), .next(error_next), .held(error_held)
  );

  contrail_bht_stage_gate_check #(.GATE("u_correction_gate"), .WIDTH(27)) correction (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(stage_enable[5]),
    .idle(~field_flight[8]), .valid(stage_valid[5]), .next(correction_next), .held(correction_held)
  );

endmodule

bind pilot_tracker contrail_bht_pilot_gate_checks pilot_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .clock_on(u_clock_gate.enable | u_clock_gate.test_enable),
  .dwell_start(dwell_start),
  .sample_valid(sample_valid),
  .sample_index(sample_index),
  .estimate_valid(estimate_valid),
  .estimate_armed(estimate_armed),
  .armed(armed),
  .waiting_first(waiting_first),
  .first_index(first_index),
  .pilot_now(pilot_now),
  .symbol(symbol),
  .last_symbol(last_symbol),
  .enable({u_sum_gate.enable, u_countdown_gate.enable, u_first_gate.enable}),
  .stage_enable({u_correction_gate.enable, u_error_gate.enable, u_late_gate.enable, u_middle_gate.enable,
                 u_early_gate.enable, u_turn_gate.enable}),
  .stage_valid({correction_valid, error_valid, late_valid, middle_valid, early_valid, turn_valid}),
  .turn_next({field_tag, turn, first_positive, first_x, first_y}),
  .turn_held({turn_tag, turn_stage, turn_positive, turn_x, turn_y}),
  .early_next({turn_tag, second_positive, second_x, second_y, turn_angle + arctangent(0, turn_positive)}),
  .early_held({early_tag, early_positive, early_x, early_y, early_angle}),
  .middle_next({early_tag, third_positive, third_x, third_y,
                early_angle + arctangent(1, early_positive[2]) + arctangent(2, early_positive[1])
                + arctangent(3, early_positive[0])}),
  .middle_held({middle_tag, middle_positive, middle_x, middle_y, middle_angle}),
  .late_next({middle_tag, fourth_positive, fourth_x_tenth, fourth_y,
              middle_angle + arctangent(4, middle_positive[2]) + arctangent(5, middle_positive[1])
              + arctangent(6, middle_positive[0])}),
  .late_held({late_tag, late_positive, late_x_tenth, late_y, late_angle}),
  .error_next({late_tag, 16'((error_base + arctangent(11, last_positive)) >> 16)}),
  .error_held({error_tag, error}),
  .correction_next({error_tag, 26'(error * gain)}),
  .correction_held({correction_tag, correction})
);

// PREDICTOR
// Spans after a tracked dwell start or an estimate are counted in cycles of
// the free-running clock. An estimate 1 to 5 cycles after a tracked start ends
// a short dwell and is dropped, unless a tracking enable has ended those five
// cycles, so only the estimates taken count for the update pipeline.
module contrail_bht_predictor_gate_checks #(
  parameter int PLAN_DEPTH = 256
) (
  input wire       clk,
  input wire       rst_n,
  input wire       scan_en,
  input wire       clock_on,
  input wire       track_start,
  input wire       dwell_start,
  input wire       dwell_start_tracked,
  input wire       estimate_valid,
  input wire [$clog2(PLAN_DEPTH)-1:0] next_entry,
  input wire       state_enable,
  input wire       state_write,
  input wire [$clog2(PLAN_DEPTH)-1:0] state_address,
  input wire       gain_enable,
  input wire       gain_write,
  input wire [$clog2(PLAN_DEPTH)-1:0] gain_address,
  input wire       transfer_wanted,
  input wire       preset_changed,
  input wire [9:0] enable                // current, divide, next, preset state, preset gain, shadow,
                                         // dwell, pipeline, write-back, rate
);

  bit [5:1] tracked_previous;
  bit [5:1] short_window;
  bit [4:1] estimate_previous;
  bit [3:1] state_read_previous;
  bit [3:1] gain_read_previous;
  int estimate_age;
  bit transfer_owed;
  bit transfer_previous;

  // a 512-word read reaches the preset registers an edge later
  localparam int PRESET_EDGE = (PLAN_DEPTH > 256) ? 3 : 2;

  wire tracked_start = dwell_start & dwell_start_tracked;
  wire estimate_taken = estimate_valid & (short_window == '0);
  wire state_read = state_enable & ~state_write;
  wire gain_read = gain_enable & ~gain_write;
  wire transfer_free = ~estimate_valid & (estimate_age >= 4);
  wire dwell_due = (tracked_start | transfer_owed) & transfer_free;

  always @(posedge clk)
    if (rst_n !== 1'b1) begin
      tracked_previous <= '0;
      short_window <= '0;
      estimate_previous <= '0;
      state_read_previous <= '0;
      gain_read_previous <= '0;
      estimate_age <= 1000;
      transfer_owed <= 1'b0;
      transfer_previous <= 1'b0;
    end else begin
      tracked_previous <= {tracked_previous[4:1], tracked_start};
      short_window <= track_start ? '0 : {short_window[4:1], tracked_start};
      estimate_previous <= {estimate_previous[3:1], estimate_taken};
      state_read_previous <= {state_read_previous[2:1], state_read};
      gain_read_previous <= {gain_read_previous[2:1], gain_read};
      estimate_age <= estimate_taken ? 1 : (estimate_age < 1000) ? estimate_age + 1 : estimate_age;
      transfer_owed <= (tracked_start | transfer_owed) & ~dwell_due;
      if (clock_on)
        transfer_previous <= transfer_wanted;
    end

  contrail_bht_idle_gate_check #(.GATE("u_current_gate")) current (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[0]),
    .idle(~tracked_start)
  );

  contrail_bht_idle_gate_check #(.GATE("u_divide_gate")) divide (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[1]),
    .idle(~tracked_start & (tracked_previous == '0))
  );

  contrail_bht_idle_gate_check #(.GATE("u_next_gate")) next (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[2]),
    .idle(~track_start & ~(tracked_previous[5] & ~tracked_start))
  );

  contrail_bht_idle_gate_check #(.GATE("u_preset_state_gate")) preset_state (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[3]),
    .idle(~(state_enable & state_write & (state_address == next_entry)) & ~state_read_previous[PRESET_EDGE])
  );

  contrail_bht_idle_gate_check #(.GATE("u_preset_gain_gate")) preset_gain (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[4]),
    .idle(~(gain_enable & gain_write & (gain_address == next_entry)) & ~gain_read_previous[PRESET_EDGE])
  );

  // The idle column leaves out the cycle after a wanted transfer, in which
  // the enable column reloads the shadow words from the preset registers.
  contrail_bht_idle_gate_check #(.GATE("u_shadow_gate")) shadow (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[5]),
    .idle(transfer_wanted | ~preset_changed & ~transfer_previous)
  );

  contrail_bht_idle_gate_check #(.GATE("u_dwell_gate")) dwell (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[6]),
    .idle(~dwell_due)
  );

  contrail_bht_idle_gate_check #(.GATE("u_pipeline_gate")) pipeline (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[7]),
    .idle(~estimate_taken)
  );

  contrail_bht_idle_gate_check #(.GATE("u_writeback_gate")) writeback (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[8]),
    .idle(~estimate_previous[4])
  );

  contrail_bht_idle_gate_check #(.GATE("u_rate_gate")) rate (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[9]),
    .idle(estimate_previous[3])
  );

endmodule

bind predictor contrail_bht_predictor_gate_checks #(.PLAN_DEPTH(PLAN_DEPTH)) predictor_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .clock_on(u_clock_gate.enable | u_clock_gate.test_enable),
  .track_start(track_start),
  .dwell_start(dwell_start),
  .dwell_start_tracked(dwell_start_tracked),
  .estimate_valid(estimate_valid),
  .next_entry(next_entry),
  .state_enable(state_enable),
  .state_write(state_write),
  .state_address(state_address),
  .gain_enable(gain_enable),
  .gain_write(gain_write),
  .gain_address(gain_address),
  .transfer_wanted(transfer_wanted),
  .preset_changed(preset_changed),
  .enable({u_rate_gate.enable, u_writeback_gate.enable, u_pipeline_gate.enable, u_dwell_gate.enable,
           u_shadow_gate.enable, u_preset_gain_gate.enable, u_preset_state_gate.enable, u_next_gate.enable,
           u_divide_gate.enable, u_current_gate.enable})
);

// RAM READS AND CAPTURES
// A 512-word read at edge E is captured at E + 2, and its macro takes no
// access at E + 1. One checker sits in each sram_1p_x64 and judges each edge
// half a cycle later, when the capture gates' checkers have noted whether
// their register loaded at it. contrail_bht captures every read at E + 1. Its
// predictor captures load at every edge of the unit's clock and have no gate
// to check.
package contrail_bht_read_check_pkg;

  localparam int MACROS = 4;
  localparam string rams [MACROS] = '{"u_state_ram", "u_gain_ram", "u_history_phase_ram", "u_history_timing_ram"};
  localparam string captures [MACROS] = '{"u_state_capture_gate", "u_gain_capture_gate", "u_phase_capture_gate",
                                          "u_timing_capture_gate"};

  int ram_bound [MACROS];
  int capture_bound [MACROS];
  int depth [MACROS];
  int capture_gate [MACROS] = '{-1, -1, -1, -1};      // index among the register group gates, or -1
  realtime clock_time [MACROS];                       // last rising edge of the capture gate's clock
  realtime load_time [MACROS];                        // last edge that passed the capture gate
  longint reads [MACROS];
  longint between [MACROS];                           // reads whose next edge was checked for an access

  function automatic int macro_of(string path, string names [MACROS]);
    foreach (names[macro])
      if (contrail_bht_check_pkg::contains(path, {".", names[macro], "."}))
        return macro;
    return -1;
  endfunction

endpackage

module contrail_bht_capture_gate_mark (
  input wire clk,
  input wire enable,
  input wire test_enable
);

  int macro;
  string name;
  string suffix = ".capture_gate_mark";

  // the predictor's capture gates come with the two-cycle reads and need an
  // idle checker of their own beside the group gates
  initial begin
    macro = contrail_bht_read_check_pkg::macro_of($sformatf("%m"), contrail_bht_read_check_pkg::captures);
    if (macro >= 0) begin
      contrail_bht_read_check_pkg::capture_bound[macro]++;
      name = $sformatf("%m");
      name = name.substr(0, name.len() - 1 - suffix.len());
      if (macro < 2)
        contrail_bht_read_check_pkg::capture_gate[macro] = contrail_bht_group_gate_pkg::enroll(name);
    end
  end

  always @(posedge clk)
    if (macro >= 0) begin
      contrail_bht_read_check_pkg::clock_time[macro] = $realtime;
      if (enable !== 1'b0 || test_enable !== 1'b0)
        contrail_bht_read_check_pkg::load_time[macro] = $realtime;
    end

endmodule

bind clock_gate contrail_bht_capture_gate_mark capture_gate_mark (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable)
);

module contrail_bht_read_capture_check #(
  parameter int DEPTH = 256
) (
  input wire clk,
  input wire scan_en,
  input wire memory_enable,
  input wire write
);

  int macro;
  int capture_edge;
  realtime edge_time;
  bit access;
  bit read;
  bit [2:1] read_before;                 // a read 1 or 2 edges back
  int steady;                            // edges since the bench last held the block in reset
  bit reset_seen;                        // the bench's first reset has been applied

  initial begin
    macro = contrail_bht_read_check_pkg::macro_of($sformatf("%m"), contrail_bht_read_check_pkg::rams);
    capture_edge = (DEPTH > 256) ? 2 : 1;
    read_before = '0;
    steady = 0;
    reset_seen = 1'b0;
    if (macro >= 0) begin
      contrail_bht_read_check_pkg::ram_bound[macro]++;
      contrail_bht_read_check_pkg::depth[macro] = DEPTH;
    end
  end

  always @(posedge clk) begin
    edge_time = $realtime;
    access = memory_enable === 1'b1 && scan_en === 1'b0;
    read = access && write !== 1'b1;
    steady = (contrail_bht_check_pkg::open_due || scan_en !== 1'b0) ? 0 : steady + 1;
    if (contrail_bht_check_pkg::open_due)
      reset_seen = 1'b1;
  end

  // each edge is judged at the falling edge after it
  always @(negedge clk) begin
    bit loaded;
    bit clocked;
    int gate;
    if (macro >= 0 && reset_seen && steady > 4) begin
      loaded = contrail_bht_read_check_pkg::load_time[macro] == edge_time;
      clocked = contrail_bht_read_check_pkg::clock_time[macro] == edge_time;
      gate = contrail_bht_read_check_pkg::capture_gate[macro];
      if (read)
        contrail_bht_read_check_pkg::reads[macro]++;
      if (capture_edge == 2 && read_before[1]) begin
        contrail_bht_read_check_pkg::between[macro]++;
        if (access)
          contrail_bht_check_pkg::faults.push_back($sformatf("%m: %s accessed (%s) at the edge between a read and its capture",
                                                             contrail_bht_read_check_pkg::rams[macro], read ? "read" : "write"));
      end
      if (contrail_bht_read_check_pkg::capture_bound[macro] > 0) begin
        if (loaded && !read_before[capture_edge])
          contrail_bht_check_pkg::faults.push_back($sformatf("%m: capture register of %s loaded at an edge that is not the %s after a read",
                                                             contrail_bht_read_check_pkg::rams[macro], capture_edge == 2 ? "second" : "first"));
        if (!loaded && read_before[capture_edge])
          contrail_bht_check_pkg::faults.push_back($sformatf("%m: read of %s not captured at the %s edge after it",
                                                             contrail_bht_read_check_pkg::rams[macro], capture_edge == 2 ? "second" : "first"));
        if (gate >= 0 && clocked && !read_before[capture_edge])
          contrail_bht_group_gate_pkg::idle_cycles[gate]++;
      end
    end
    read_before = (macro >= 0 && reset_seen && steady > 0) ? {read_before[1], read} : '0;
  end

endmodule

bind sram_1p_x64 contrail_bht_read_capture_check #(.DEPTH(DEPTH)) read_capture_check (
  .clk(clk),
  .scan_en(scan_en),
  .memory_enable(memory_enable),
  .write(write)
);

// Printed when the run ends. In an RTL build every wrapper and every capture
// gate of the configuration must carry its checker.
module contrail_bht_read_capture_summary;

  final begin
    string test_name;
    string counts;
    string gate_note;
    int expected;
    bit wrong;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (contrail_bht_check_pkg::rtl_gates == 0) begin
      $display("RESULT %s: no RAM wrapper in this build, reads and captures not checked", test_name);
    end else begin
      counts = "";
      wrong = 1'b0;
      for (int macro = 0; macro < contrail_bht_read_check_pkg::MACROS; macro++) begin
        expected = (macro < 2 && contrail_bht_read_check_pkg::depth[macro] <= 256) ? 0 : 1;
        if (contrail_bht_read_check_pkg::ram_bound[macro] != 1 || contrail_bht_read_check_pkg::capture_bound[macro] != expected)
          wrong = 1'b1;
        gate_note = (expected == 0) ? ", no capture gate" : "";
        counts = {counts, $sformatf(" %s %0d words, %0d reads, %0d edges after a read%s;", contrail_bht_read_check_pkg::rams[macro],
                                    contrail_bht_read_check_pkg::depth[macro], contrail_bht_read_check_pkg::reads[macro],
                                    contrail_bht_read_check_pkg::between[macro], gate_note)};
      end
      $display("RESULT %s: reads and captures checked:%s", test_name, counts);
      // An $error here leaves the exit code of a Verilator build at 0, so
      // the run also prints a BENCH FAIL line.
      if (wrong) begin
        $display("BENCH FAIL %s: read checkers bound %0d, %0d, %0d and %0d times to the wrappers, capture checkers %0d, %0d, %0d and %0d times",
                 test_name, contrail_bht_read_check_pkg::ram_bound[0], contrail_bht_read_check_pkg::ram_bound[1],
                 contrail_bht_read_check_pkg::ram_bound[2], contrail_bht_read_check_pkg::ram_bound[3],
                 contrail_bht_read_check_pkg::capture_bound[0], contrail_bht_read_check_pkg::capture_bound[1],
                 contrail_bht_read_check_pkg::capture_bound[2], contrail_bht_read_check_pkg::capture_bound[3]);
        $error("read and capture checkers missing");
      end
    end
  end

endmodule

bind contrail_bht_tb contrail_bht_read_capture_summary read_capture_summary ();

// RECORD OUTPUT
module contrail_bht_record_gate_checks (
  input wire       clk,
  input wire       rst_n,
  input wire       scan_en,
  input wire       clock_on,
  input wire       estimate_valid,
  input wire       dwell_record_valid,
  input wire       readback_take,
  input wire       rec_tvalid,
  input wire       rec_tready,
  input wire [3:0] fifo_valid,
  input wire       record_enable,
  input wire [3:0] entry_enable
);

  wire handshake = rec_tvalid & rec_tready;
  wire push = dwell_record_valid & ~fifo_valid[3] | readback_take;

  contrail_bht_idle_gate_check #(.GATE("u_record_gate")) record (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(record_enable),
    .idle(~estimate_valid)
  );

  contrail_bht_idle_gate_check #(.GATE("g_entry[0].u_entry_gate")) entry0 (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(entry_enable[0]),
    .idle(rec_tvalid & ~rec_tready | ~rec_tvalid & ~dwell_record_valid & ~readback_take)
  );

  for (genvar index = 1; index < 3; index++) begin : g_middle
    contrail_bht_idle_gate_check #(.GATE($sformatf("g_entry[%0d].u_entry_gate", index))) entry (
      .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(entry_enable[index]),
      .idle(~push & (~handshake | ~fifo_valid[index]))
    );
  end

  contrail_bht_idle_gate_check #(.GATE("g_entry[3].u_entry_gate")) entry3 (
    .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(entry_enable[3]),
    .idle(handshake | ~push | fifo_valid[3] | ~fifo_valid[2])
  );

endmodule

bind record_output contrail_bht_record_gate_checks record_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .clock_on(u_clock_gate.enable | u_clock_gate.test_enable),
  .estimate_valid(estimate_valid),
  .dwell_record_valid(dwell_record_valid),
  .readback_take(readback_take),
  .rec_tvalid(rec_tvalid),
  .rec_tready(rec_tready),
  .fifo_valid(fifo_valid),
  .record_enable(u_record_gate.enable),
  .entry_enable({g_entry[3].u_entry_gate.enable, g_entry[2].u_entry_gate.enable,
                 g_entry[1].u_entry_gate.enable, g_entry[0].u_entry_gate.enable})
);

// REGISTER BANK
module contrail_bht_register_gate_checks (
  input wire       clk,
  input wire       rst_n,
  input wire       scan_en,
  input wire       clock_on,
  input wire       register_write_valid,
  input wire [2:0] register_write_index,
  input wire [4:0] enable                // plan length, threshold, phase, frequency, rate
);

  localparam string names [5] = '{"u_length_gate", "u_threshold_gate", "u_phase_gate", "u_frequency_gate", "u_rate_gate"};

  for (genvar index = 0; index < 5; index++) begin : g_register
    contrail_bht_idle_gate_check #(.GATE(names[index])) register_word (
      .clk(clk), .clock_on(clock_on), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[index]),
      .idle(~(register_write_valid & (register_write_index == index + 1)))
    );
  end

endmodule

bind register_bank contrail_bht_register_gate_checks register_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .clock_on(u_clock_gate.enable | u_clock_gate.test_enable),
  .register_write_valid(register_write_valid),
  .register_write_index(register_write_index),
  .enable({u_rate_gate.enable, u_frequency_gate.enable, u_phase_gate.enable, u_threshold_gate.enable,
           u_length_gate.enable})
);

// SAMPLE INPUT
module contrail_bht_sample_gate_checks (
  input wire       clk,
  input wire       rst_n,
  input wire       scan_en,
  input wire       smp_in_tvalid,
  input wire       smp_in_tuser,
  input wire [1:0] enable                // count, dwell
);

  contrail_bht_idle_gate_check #(.GATE("u_count_gate")) count (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[0]),
    .idle(~smp_in_tvalid)
  );

  contrail_bht_idle_gate_check #(.GATE("u_dwell_gate")) dwell (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable[1]),
    .idle(~(smp_in_tvalid & smp_in_tuser))
  );

endmodule

bind sample_input contrail_bht_sample_gate_checks sample_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .smp_in_tvalid(smp_in_tvalid),
  .smp_in_tuser(smp_in_tuser),
  .enable({u_dwell_gate.enable, u_count_gate.enable})
);

// SOSF REFERENCE
// A chip shows as reference_valid three cycles later unless a dwell start
// flushes it on the way.
module contrail_bht_sosf_gate_checks (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire dwell_start,
  input wire reference_valid,
  input wire enable
);

  bit [2:0] start_previous;

  always @(posedge clk)
    start_previous <= {start_previous[1:0], dwell_start};

  contrail_bht_idle_gate_check #(.GATE("u_symbol_gate"), .DELAY(3)) symbol (
    .clk(clk), .clock_on(1'b1), .rst_n(rst_n), .scan_en(scan_en), .enable(enable),
    .idle(~reference_valid & (start_previous == 3'd0))
  );

endmodule

bind sosf_reference contrail_bht_sosf_gate_checks sosf_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .dwell_start(dwell_start),
  .reference_valid(reference_valid),
  .enable(u_symbol_gate.enable)
);

// SUMMARY
// Printed when the run ends. The workload reaches every unit, so a gate that
// never met an idle cycle there fails it.
module contrail_bht_group_gate_summary;

  // A stage whose valid flag never rose in the run was not compared, which
  // the line says. The history captures see no readback in the workload.
  function automatic void report_stages(string test_name);
    int fewest;
    string never;

    fewest = 0;
    never = "";
    foreach (contrail_bht_group_gate_pkg::compared[stage]) begin
      if (contrail_bht_group_gate_pkg::compared[stage] < contrail_bht_group_gate_pkg::compared[fewest])
        fewest = stage;
      if (contrail_bht_group_gate_pkg::compared[stage] == 0)
        never = {never, " ", contrail_bht_group_gate_pkg::stages[stage]};
      if ($test$plusargs("gate_idle_counts"))
        $display("COMPARED %s: %0d", contrail_bht_group_gate_pkg::stages[stage],
                 contrail_bht_group_gate_pkg::compared[stage]);
    end
    if (contrail_bht_group_gate_pkg::stages.size() == 0)
      $display("RESULT %s: no gated stage compared with an ungated copy", test_name);
    else
      $display("RESULT %s: %0d gated stages compared with an ungated copy while valid, fewest %0d cycles (%s), never compared:%s",
               test_name, contrail_bht_group_gate_pkg::stages.size(), contrail_bht_group_gate_pkg::compared[fewest],
               contrail_bht_group_gate_pkg::stages[fewest], never == "" ? " none" : never);
  endfunction

  final begin
    string test_name;
    int fewest;
    int unchecked;
    int gates;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    gates = contrail_bht_group_gate_pkg::gates.size();
    if (gates == 0) begin
      $display("RESULT %s: no register group gate checker bound, the design is a netlist", test_name);
    end else begin
      fewest = 0;
      unchecked = 0;
      foreach (contrail_bht_group_gate_pkg::idle_cycles[gate]) begin
        if (contrail_bht_group_gate_pkg::idle_cycles[gate] < contrail_bht_group_gate_pkg::idle_cycles[fewest])
          fewest = gate;
        if (contrail_bht_group_gate_pkg::idle_cycles[gate] == 0)
          unchecked++;
        if ($test$plusargs("gate_idle_counts"))
          $display("IDLE %s: %0d", contrail_bht_group_gate_pkg::gates[gate], contrail_bht_group_gate_pkg::idle_cycles[gate]);
      end
      $display("RESULT %s: %0d register group gates checked closed in their idle cycles, fewest %0d idle cycles (%s), %0d gates never idle",
               test_name, gates, contrail_bht_group_gate_pkg::idle_cycles[fewest],
               contrail_bht_group_gate_pkg::gates[fewest], unchecked);
      // An $error here leaves the exit code of a Verilator build at 0, so
      // the run also prints a BENCH FAIL line.
      if (gates != contrail_bht_check_pkg::rtl_gates - 5) begin
        $display("BENCH FAIL %s: %0d register group gate checkers bound for %0d clock gates beside the five unit gates",
                 test_name, gates, contrail_bht_check_pkg::rtl_gates - 5);
        $error("register group gate checkers missing");
      end
      report_stages(test_name);
      if (test_name == "workload" && unchecked > 0) begin
        foreach (contrail_bht_group_gate_pkg::idle_cycles[gate])
          if (contrail_bht_group_gate_pkg::idle_cycles[gate] == 0)
            $display("BENCH FAIL %s: clock gate %s never met an idle cycle", test_name,
                     contrail_bht_group_gate_pkg::gates[gate]);
        $error("%0d register group gates never met an idle cycle in the workload", unchecked);
      end
    end
  end

endmodule

bind contrail_bht_tb contrail_bht_group_gate_summary group_gate_summary ();
