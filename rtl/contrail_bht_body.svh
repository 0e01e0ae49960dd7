// Units, memories and wiring of the tracker, shared by the contrail_bht and contrail_bht_512 tops.

  localparam int ENTRY_BITS  = $clog2(PLAN_DEPTH);
  localparam int LENGTH_BITS = ENTRY_BITS + 1;

  // the packet and record fields are defined for these two depths only
  if (PLAN_DEPTH != 256 && PLAN_DEPTH != 512) begin : g_depth_check
    $error("PLAN_DEPTH must be 256 or 512");
  end

  logic reset_n;

  // DATAPATH NETS
  logic        step_now;
  logic        start_now;
  logic        load_now;
  logic        sample_valid;
  logic [9:0]  sample_in_phase;
  logic [9:0]  sample_quadrature;
  logic [15:0] sample_index;
  logic        dwell_start;
  logic [3:0]  dwell_tag;
  logic        dwell_tracked;
  logic [31:0] dwell_phase;
  logic [31:0] dwell_frequency;
  logic [31:0] dwell_rate;
  logic [11:0] dwell_window_start;
  logic [7:0]  dwell_sosf_index;
  logic [2:0]  dwell_pilot_format;
  logic [9:0]  dwell_pilot_gain;
  logic        derotated_valid;
  logic [11:0] derotated_in_phase;
  logic [11:0] derotated_quadrature;
  logic [25:0] correction;
  logic        correction_valid;
  logic [3:0]  correction_tag;
  logic        reference_valid;
  logic        reference_negate;
  logic        reference_first;
  logic        reference_last;
  logic [1:0]  reference_rotation;
  logic        dump_request;
  logic [5:0]  dump_offset;
  logic [31:0] dump_sum;
  logic        segment_write_enable;
  logic [7:0]  segment_write_address;
  logic [31:0] segment_write_data;
  logic        segment_read_enable;
  logic [7:0]  segment_read_address;
  logic [31:0] segment_read_data;
  logic        difference_read_enable;
  logic [5:0]  difference_read_offset;
  logic [31:0] difference_read_data;
  logic        difference_write_enable;
  logic [5:0]  difference_write_offset;
  logic [31:0] difference_write_data;
  logic        final_valid;
  logic [5:0]  final_offset;
  logic [31:0] final_difference;
  logic [31:0] final_segment;
  logic        peak_done;
  logic [16:0] peak_metric;
  logic [5:0]  peak_offset;
  logic [15:0] difference_x;
  logic [15:0] difference_y;
  logic [1:0]  difference_turn;
  logic [15:0] segment_x;
  logic [15:0] segment_y;
  logic [1:0]  segment_turn;
  logic        estimate_valid;
  logic        estimate_aborted;
  logic        estimate_locked;
  logic        estimate_armed;
  logic [5:0]  estimate_offset;
  logic [11:0] estimate_window_start;
  logic [16:0] estimate_metric;
  logic [31:0] estimate_frequency;
  logic [31:0] estimate_phase;

  // CONTROL NETS
  logic        next_tracked;
  logic [31:0] next_phase;
  logic [31:0] next_frequency;
  logic [31:0] next_rate;
  logic [11:0] next_window_start;
  logic [7:0]  next_sosf_index;
  logic [2:0]  next_pilot_format;
  logic [9:0]  next_pilot_gain;
  logic        register_write_valid;
  logic [2:0]  register_write_index;
  logic [31:0] register_write_data;
  logic        track_enable;
  logic        pilot_enable;
  logic        track_start;
  logic [LENGTH_BITS-1:0] plan_length;
  logic [16:0] threshold;
  logic [31:0] nco_phase;
  logic [31:0] nco_frequency;
  logic [31:0] nco_rate;
  logic        host_write_valid;
  logic        host_write_gain;
  logic [ENTRY_BITS-1:0] host_write_entry;
  logic [63:0] host_write_data;
  logic        host_write_grant;
  logic        readback_start;
  logic [ENTRY_BITS-1:0] readback_address;
  logic [ENTRY_BITS-1:0] readback_last;
  logic        readback_busy;
  logic [3:0]  error_count;
  logic [ENTRY_BITS-1:0] dwell_entry;
  logic        dwell_record_valid;
  logic [126:0] dwell_record;
  logic        readback_valid;
  logic [126:0] readback_record;
  logic        readback_take;
  logic        readback_held;

  // MEMORY NETS
  logic        state_enable;
  logic        state_write;
  logic [ENTRY_BITS-1:0] state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_read_data;
  logic        gain_enable;
  logic        gain_write;
  logic [ENTRY_BITS-1:0] gain_address;
  logic [63:0] gain_write_data;
  logic [63:0] gain_read_data;
  logic        phase_enable;
  logic        timing_enable;
  logic        history_write;
  logic [ENTRY_BITS-1:0] history_address;
  logic [63:0] phase_write_data;
  logic [63:0] timing_write_data;
  logic [63:0] phase_read_data;
  logic [63:0] timing_read_data;

  // RESET
  reset_synchronizer u_reset_synchronizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (reset_n)
  );

  // SAMPLE INPUT AND DEROTATOR
  sample_input u_sample_input (
    .rst_n (reset_n),
    .*
  );

  derotator u_derotator (
    .rst_n (reset_n),
    .*
  );

  // PILOT TRACKER
  pilot_tracker u_pilot_tracker (
    .rst_n (reset_n),
    .*
  );

  // CORRELATOR
  sosf_reference u_sosf_reference (
    .rst_n (reset_n),
    .*
  );

  correlator_array #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_correlator_array (
    .rst_n (reset_n),
    .*
  );

  differential_combiner #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_differential_combiner (
    .rst_n (reset_n),
    .*
  );

  sram_2p_256x32 u_segment_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (segment_write_enable),
    .a_write      (segment_write_enable),
    .a_address    (segment_write_address),
    .a_write_data (segment_write_data),
    .a_read_data  (),
    .b_enable     (segment_read_enable),
    .b_write      (1'b0),
    .b_address    (segment_read_address),
    .b_write_data (32'd0),
    .b_read_data  (segment_read_data)
  );

  sram_2p_256x32 u_difference_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (difference_read_enable),
    .a_write      (1'b0),
    .a_address    ({2'b00, difference_read_offset}),
    .a_write_data (32'd0),
    .a_read_data  (difference_read_data),
    .b_enable     (difference_write_enable),
    .b_write      (difference_write_enable),
    .b_address    ({2'b00, difference_write_offset}),
    .b_write_data (difference_write_data),
    .b_read_data  ()
  );

  peak_search #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_peak_search (
    .rst_n (reset_n),
    .*
  );

  angle_estimator u_angle_estimator (
    .rst_n (reset_n),
    .*
  );

  // CONFIGURATION AND REGISTERS
  config_parser #(
    .PLAN_DEPTH (PLAN_DEPTH)
  ) u_config_parser (
    .rst_n (reset_n),
    .*
  );

  register_bank #(
    .PLAN_DEPTH (PLAN_DEPTH)
  ) u_register_bank (
    .rst_n (reset_n),
    .*
  );

  // PREDICTOR
  predictor #(
    .NUM_OFFSETS (NUM_OFFSETS),
    .PLAN_DEPTH  (PLAN_DEPTH)
  ) u_predictor (
    .rst_n               (reset_n),
    .dwell_start_tracked (dwell_tracked),
    .*
  );

  sram_1p_x64 #(
    .DEPTH (PLAN_DEPTH)
  ) u_state_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  sram_1p_x64 #(
    .DEPTH (PLAN_DEPTH)
  ) u_gain_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (gain_enable),
    .write      (gain_write),
    .address    (gain_address),
    .write_data (gain_write_data),
    .read_data  (gain_read_data)
  );

  // RECORDS AND HISTORY
  record_output #(
    .PLAN_DEPTH (PLAN_DEPTH)
  ) u_record_output (
    .rst_n (reset_n),
    .*
  );

  history_port #(
    .PLAN_DEPTH (PLAN_DEPTH)
  ) u_history_port (
    .rst_n (reset_n),
    .*
  );

  sram_1p_x64 #(
    .DEPTH (PLAN_DEPTH)
  ) u_history_phase_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (phase_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (phase_write_data),
    .read_data  (phase_read_data)
  );

  sram_1p_x64 #(
    .DEPTH (PLAN_DEPTH)
  ) u_history_timing_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (timing_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (timing_write_data),
    .read_data  (timing_read_data)
  );

  // SOFT-BIT PASS-THROUGH
  softbit_passthrough u_softbit_passthrough (
    .clk    (clk),
    .sb_in  (sb_in),
    .sb_out (sb_out)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = 8'd0;
