// Plan entry predictor: next-entry presets, dwell state update and propagation, state and gain RAM access.
module predictor #(
  parameter int NUM_OFFSETS = 48,
  parameter int PLAN_DEPTH  = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register bank
  input  logic        track_enable,
  input  logic        track_start,
  input  logic [$clog2(PLAN_DEPTH):0] plan_length,
  input  logic [31:0] nco_phase,
  input  logic [31:0] nco_frequency,
  input  logic [31:0] nco_rate,

  // host writes
  input  logic        host_write_valid,
  input  logic        host_write_gain,
  input  logic [$clog2(PLAN_DEPTH)-1:0] host_write_entry,
  input  logic [63:0] host_write_data,
  output logic        host_write_grant,

  // dwell events
  input  logic        start_now,
  input  logic        dwell_start,
  input  logic        dwell_start_tracked,
  input  logic        estimate_valid,
  input  logic        estimate_locked,
  input  logic [5:0]  estimate_offset,
  input  logic [31:0] estimate_frequency,
  input  logic [31:0] estimate_phase,

  // next dwell words
  output logic        next_tracked,
  output logic [31:0] next_phase,
  output logic [31:0] next_frequency,
  output logic [31:0] next_rate,
  output logic [11:0] next_window_start,
  output logic [7:0]  next_sosf_index,
  output logic [2:0]  next_pilot_format,
  output logic [9:0]  next_pilot_gain,
  output logic [$clog2(PLAN_DEPTH)-1:0] dwell_entry,

  // state RAM
  output logic        state_enable,
  output logic        state_write,
  output logic [$clog2(PLAN_DEPTH)-1:0] state_address,
  output logic [63:0] state_write_data,
  input  logic [63:0] state_read_data,

  // gain RAM
  output logic        gain_enable,
  output logic        gain_write,
  output logic [$clog2(PLAN_DEPTH)-1:0] gain_address,
  output logic [63:0] gain_write_data,
  input  logic [63:0] gain_read_data
);

  localparam logic [6:0] HALF_OFFSETS = 7'(NUM_OFFSETS / 2);
  localparam int ENTRY_BITS  = $clog2(PLAN_DEPTH);
  localparam int LENGTH_BITS = ENTRY_BITS + 1;

  logic        gated_clk;
  logic        active;
  logic        tracked_start;

  logic [ENTRY_BITS-1:0]  next_entry;
  logic [ENTRY_BITS-1:0]  current_entry;
  logic                   divide_active;
  logic [2:0]             divide_step;
  logic [LENGTH_BITS-1:0] remainder;
  logic [LENGTH_BITS+7:0] divisor;
  logic [LENGTH_BITS-1:0] remainder_high;
  logic [LENGTH_BITS-1:0] remainder_low;
  logic                   preset_pending;
  logic                   read_request;  // preset read at the next edge
  logic                   read_hold;     // no write granted
  logic                   capture_due;   // capture edge at the end of the next cycle
  logic                   divide_done;
  logic                   divide_load;
  logic                   next_load;
  logic                   divide_clk;
  logic                   next_clk;
  logic                   current_clk;

  logic        writeback_valid;
  logic        writeback_due;
  logic        writeback_grant;
  logic [63:0] writeback_data;
  logic        host_state_grant;
  logic        host_gain_grant;
  logic [ENTRY_BITS-1:0] pipeline_entry;
  logic        pipeline_cancel;
  logic        estimate_taken;

  logic        preset_stale;
  logic        state_hit;
  logic        gain_hit;
  logic        state_load;
  logic        gain_load;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_stage3;
  logic        read_in_flight;
  logic        state_keep;
  logic        gain_keep;
  logic [63:0] state_capture;
  logic [63:0] gain_capture;
  logic [63:0] preset_state;
  logic [63:0] preset_gain;
  logic        preset_changed;
  logic        preset_state_clk;
  logic        preset_gain_clk;

  logic [106:0] preset_words;
  logic [106:0] shadow_words;
  logic [106:0] dwell_words;
  logic         transfer_wanted;
  logic         transfer_pending;
  logic         shadow_stale;
  logic         dwell_busy;
  logic         shadow_load;
  logic         dwell_load;
  logic         shadow_clk;
  logic         dwell_clk;

  logic        current_cancel;
  logic        host_hit_previous;
  logic        host_state_current;
  logic        host_state_next;
  logic        host_state_pipeline;
  logic        pipeline_busy;
  logic        pipeline_clk;
  logic        writeback_clk;

  logic                s1_valid;
  logic                s1_update;
  logic signed [15:0]  s1_phase;
  logic signed [19:0]  s1_frequency;
  logic signed [6:0]   s1_timing_error;
  logic                phase_carry;
  logic                frequency_carry;

  logic                s2_valid;
  logic                s2_update;
  logic [15:0]         s2_phase_step;
  logic [23:0]         s2_doppler_step;
  logic [6:0]          s2_timing_step;
  logic                s2_phase_carry;
  logic                s2_doppler_carry;
  logic                s2_timing_carry;
  logic signed [25:0]  phase_product;
  logic signed [33:0]  doppler_product;
  logic signed [16:0]  timing_product;

  logic                s3_valid;
  logic [15:0]         s3_phase;
  logic [23:0]         s3_doppler;
  logic [11:0]         s3_window;
  logic [20:0]         s3_rate_step;
  logic                s3_rate_carry;
  logic                rate_clk;
  logic [11:0]         gap_operand;
  logic signed [24:0]  gap_product;
  logic [15:0]         phase_step;
  logic [23:0]         doppler_step;
  logic [24:0]         doppler_sum;
  logic [23:0]         doppler_updated;
  logic [13:0]         window_sum;
  logic [11:0]         window_updated;

  logic                s4_valid;
  logic [15:0]         s4_phase;
  logic [23:0]         s4_doppler;
  logic [11:0]         s4_window;
  logic [11:0]         s4_phase_advance;
  logic [24:0]         doppler_next_sum;
  logic [23:0]         doppler_next;

  logic [15:0]         dwell_phase;
  logic [23:0]         dwell_doppler;
  logic [11:0]         dwell_rate;
  logic [11:0]         dwell_window;
  logic [9:0]          dwell_phase_gain;
  logic [9:0]          dwell_doppler_gain;
  logic [9:0]          dwell_timing_gain;
  logic [12:0]         dwell_gap;

  assign tracked_start = dwell_start & dwell_start_tracked;

  // CLOCK GATE
  // Every register below changes only in a cycle that one of these terms covers.
  // The gate is open in reset so that the registers clear at the first edge in a
  // simulation that starts in reset, where the reset has no falling edge.
  assign active = dwell_start | estimate_valid | host_write_valid | track_start
                | read_hold | divide_active | read_stage1 | read_stage2 | preset_changed
                | shadow_stale | transfer_pending | host_hit_previous | pipeline_busy | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // NEXT ENTRY
  // Remainder of (entry + 1) by the plan length, two quotient bits per cycle from
  // the length shifted by 9 down to 0. The first step subtracts only where a
  // shorter length was written while a high entry stood (511 with a length of 1).
  function automatic logic [LENGTH_BITS-1:0] reduce(input logic [LENGTH_BITS-1:0] value,
                                                    input logic [LENGTH_BITS+8:0] multiple);
    if ((multiple[LENGTH_BITS+8:LENGTH_BITS] == '0) && (value >= multiple[LENGTH_BITS-1:0])) begin
      reduce = value - multiple[LENGTH_BITS-1:0];
    end else begin
      reduce = value;
    end
  endfunction

  assign remainder_high = reduce(remainder, {divisor, 1'b0});
  assign remainder_low  = reduce(remainder_high, {1'b0, divisor});

  // The divide ends in step 4 unless a start restarts it in that cycle.
  assign divide_done = divide_active & (divide_step == 3'd4) & ~track_start & ~tracked_start;
  assign divide_load = ~track_start & (tracked_start | divide_active);
  assign next_load   = track_start | divide_done;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_active  <= 1'b0;
      preset_pending <= 1'b0;
    end else begin
      preset_pending <= read_request;

      if (track_start | divide_done) begin
        divide_active <= 1'b0;
      end else if (tracked_start) begin
        divide_active <= 1'b1;
      end
    end
  end

  clock_gate u_divide_gate (
    .clk         (gated_clk),
    .enable      (divide_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_step <= 3'd0;
      remainder   <= '0;
      divisor     <= '0;
    end else if (tracked_start) begin
      divide_step <= 3'd0;
      remainder   <= {1'b0, next_entry} + LENGTH_BITS'(1);
      divisor     <= {plan_length, 8'd0};
    end else begin
      divide_step <= divide_step + 3'd1;
      remainder   <= remainder_low;
      divisor     <= divisor >> 2;
    end
  end

  clock_gate u_next_gate (
    .clk         (gated_clk),
    .enable      (next_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_entry <= '0;
    end else if (track_start) begin
      next_entry <= '0;
    end else begin
      next_entry <= remainder_low[ENTRY_BITS-1:0];
    end
  end

  clock_gate u_current_gate (
    .clk         (gated_clk),
    .enable      (tracked_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_entry <= '0;
    end else begin
      current_entry <= next_entry;
    end
  end

  // RAM ARBITRATION
  // preset read first, then the write-back, then the host
  assign writeback_due    = writeback_valid & ~pipeline_cancel;
  assign writeback_grant  = writeback_due & ~read_hold;
  assign host_state_grant = host_write_valid & ~host_write_gain & ~read_hold & ~writeback_due;
  assign host_gain_grant  = host_write_valid & host_write_gain & ~read_hold;
  assign host_write_grant = host_state_grant | host_gain_grant;

  assign state_enable     = preset_pending | writeback_grant | host_state_grant;
  assign state_write      = ~preset_pending;
  assign state_address    = preset_pending ? next_entry : (writeback_due ? pipeline_entry : host_write_entry);
  assign state_write_data = writeback_due ? writeback_data : host_write_data;

  assign gain_enable     = preset_pending | host_gain_grant;
  assign gain_write      = ~preset_pending;
  assign gain_address    = preset_pending ? next_entry : host_write_entry;
  assign gain_write_data = host_write_data;

  // PRESET REGISTERS
  // A write to the next entry updates the preset at its RAM edge. A read loads two
  // cycles after its RAM edge, three with two-cycle reads, so a write that hits the
  // entry meanwhile drops the read. A write granted in the cycle of a tracked start
  // at the port lands at the edge where the dwell takes its words, so it counts as
  // after the start and goes to the RAM only.
  assign preset_stale = track_start | start_now & next_tracked | tracked_start | divide_active | preset_pending;
  assign state_hit    = ~preset_stale & (writeback_grant & (pipeline_entry == next_entry)
                                       | host_state_grant & (host_write_entry == next_entry));
  assign gain_hit     = ~preset_stale & host_gain_grant & (host_write_entry == next_entry);
  assign state_load   = read_stage2 & state_keep & ~state_hit;
  assign gain_load    = read_stage2 & gain_keep & ~gain_hit;

  // TRACKING
  // Every start is tracked once the enable is set, the first after a reset
  // included: a start while the enable's read is in flight is a stale start.
  assign next_tracked = track_enable;

  // RAM READS
  // A 512-word macro takes longer than a cycle to read, so the constraints give
  // the paths from it to its capture register two cycles. The words are captured
  // only at the second edge after the read, and the RAMs take no access at the
  // edge between. A read asked for at that edge, by a tracking start just after
  // the divide's read, waits a cycle and then replaces that read's words.
  if (PLAN_DEPTH > 256) begin : g_two_cycle
    logic read_wait;
    logic read_deferred;
    logic state_capture_clk;
    logic gain_capture_clk;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_wait     <= 1'b0;
        read_deferred <= 1'b0;
      end else begin
        read_wait     <= preset_pending;
        read_deferred <= next_load & preset_pending;
      end
    end

    assign read_request = next_load & ~preset_pending | read_deferred;
    assign read_hold    = preset_pending | read_wait;
    assign capture_due  = read_wait;

    clock_gate u_state_capture_gate (
      .clk         (gated_clk),
      .enable      (read_stage1 | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_capture_clk)
    );

    always_ff @(posedge state_capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        state_capture <= 64'd0;
      end else begin
        state_capture <= state_read_data;
      end
    end

    clock_gate u_gain_capture_gate (
      .clk         (gated_clk),
      .enable      (read_stage1 | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gain_capture_clk)
    );

    always_ff @(posedge gain_capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_capture <= 64'd0;
      end else begin
        gain_capture <= gain_read_data;
      end
    end
  end else begin : g_one_cycle
    assign read_request = next_load;
    assign read_hold    = preset_pending;
    assign capture_due  = preset_pending;

    // RAM outputs captured at the macro pins
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        state_capture <= 64'd0;
        gain_capture  <= 64'd0;
      end else begin
        state_capture <= state_read_data;
        gain_capture  <= gain_read_data;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1    <= 1'b0;
      read_stage2    <= 1'b0;
      state_keep     <= 1'b0;
      gain_keep      <= 1'b0;
      preset_changed <= 1'b0;
    end else begin
      read_stage1 <= capture_due;
      read_stage2 <= read_stage1;

      if (preset_pending) begin
        state_keep <= 1'b1;
        gain_keep  <= 1'b1;
      end else begin
        if (state_hit) begin
          state_keep <= 1'b0;
        end
        if (gain_hit) begin
          gain_keep <= 1'b0;
        end
      end

      preset_changed <= state_hit | gain_hit | state_load | gain_load;
    end
  end

  // The read is in flight from its RAM edge until its words reach the shadow
  // registers. This stage runs on the free clock, since the gate may close
  // after read_stage2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage3 <= 1'b0;
    end else begin
      read_stage3 <= read_stage2;
    end
  end

  assign read_in_flight = read_hold | read_stage1 | read_stage2 | read_stage3;

  clock_gate u_preset_state_gate (
    .clk         (gated_clk),
    .enable      (state_hit | state_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (preset_state_clk)
  );

  always_ff @(posedge preset_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_state <= 64'd0;
    end else if (state_hit) begin
      preset_state <= state_write_data;
    end else begin
      preset_state <= state_capture;
    end
  end

  clock_gate u_preset_gain_gate (
    .clk         (gated_clk),
    .enable      (gain_hit | gain_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (preset_gain_clk)
  );

  always_ff @(posedge preset_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_gain <= 64'd0;
    end else if (gain_hit) begin
      preset_gain <= host_write_data;
    end else begin
      preset_gain <= gain_capture;
    end
  end

  // DWELL WORDS
  // The shadow follows the preset one cycle late, so at the dwell start pulse it
  // still holds what the datapath captured. It moves to the dwell words once the
  // update of the previous dwell no longer reads them.
  assign preset_words    = {preset_gain[63:51], preset_gain[29:0], preset_state};
  assign transfer_wanted = tracked_start | transfer_pending;
  assign dwell_busy      = estimate_valid | s1_valid | s2_valid | s3_valid;

  assign shadow_load     = ~transfer_wanted & (preset_changed | shadow_stale);
  assign dwell_load      = transfer_wanted & ~dwell_busy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_pending <= 1'b0;
      shadow_stale     <= 1'b0;
    end else begin
      transfer_pending <= transfer_wanted & dwell_busy;
      shadow_stale     <= transfer_wanted;
    end
  end

  clock_gate u_shadow_gate (
    .clk         (gated_clk),
    .enable      (shadow_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_words <= 107'd0;
    end else begin
      shadow_words <= preset_words;
    end
  end

  clock_gate u_dwell_gate (
    .clk         (gated_clk),
    .enable      (dwell_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_words <= 107'd0;
    end else begin
      dwell_words <= shadow_words;
    end
  end

  assign dwell_phase        = dwell_words[15:0];
  assign dwell_doppler      = dwell_words[39:16];
  assign dwell_rate         = dwell_words[51:40];
  assign dwell_window       = dwell_words[63:52];
  assign dwell_phase_gain   = dwell_words[73:64];
  assign dwell_doppler_gain = dwell_words[83:74];
  assign dwell_timing_gain  = dwell_words[93:84];
  assign dwell_gap          = dwell_words[106:94];

  // WRITE-BACK CANCEL
  // A host state write that lands from the datapath's capture edge on counts as
  // after the dwell start, so the one of the cycle before the pulse is remembered.
  assign host_state_current  = host_state_grant & (host_write_entry == current_entry);
  assign host_state_next     = host_state_grant & (host_write_entry == next_entry);
  assign host_state_pipeline = host_state_grant & (host_write_entry == pipeline_entry);
  assign pipeline_busy       = s1_valid | s2_valid | s3_valid | s4_valid | writeback_valid;

  // An estimate within five cycles of its own tracked start ends a short dwell.
  // It is dropped, since the pipeline holds one entry index and can still hold
  // the update before it. The busy term matters only where a tracking enable
  // has ended the divide early.
  assign estimate_taken = estimate_valid & ~divide_active & ~pipeline_busy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_hit_previous <= 1'b0;
      current_cancel    <= 1'b0;
      pipeline_cancel   <= 1'b0;
    end else begin
      host_hit_previous <= host_state_next;

      // a restart of the same entry keeps the cancel of the dwell it restarts,
      // and a start while the next entry's read is in flight runs on words of
      // an earlier entry, so its write-back is cancelled
      if (tracked_start) begin
        current_cancel <= host_hit_previous | host_state_next | (divide_active & current_cancel)
                          | read_in_flight;
      end else if (host_state_current) begin
        current_cancel <= 1'b1;
      end

      if (estimate_taken) begin
        pipeline_cancel <= current_cancel | host_state_current;
      end else if (pipeline_busy & host_state_pipeline) begin
        pipeline_cancel <= 1'b1;
      end
    end
  end

  clock_gate u_pipeline_gate (
    .clk         (gated_clk),
    .enable      (estimate_taken | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_entry <= '0;
    end else begin
      pipeline_entry <= current_entry;
    end
  end

  // STAGE 1: ROUNDED RESIDUALS
  // Rounding is half away from zero. The frequency residual is a 27-bit value
  // sign-extended to 32 (below 2^26 in magnitude by its definition), so the
  // rounded residual is kept in 20 bits and the Doppler product is narrower.
  assign phase_carry     = estimate_phase[15] & (~estimate_phase[31] | (|estimate_phase[14:0]));
  assign frequency_carry = estimate_frequency[7] & (~estimate_frequency[31] | (|estimate_frequency[6:0]));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid        <= 1'b0;
      s1_update       <= 1'b0;
      s1_phase        <= 16'sd0;
      s1_frequency    <= 20'sd0;
      s1_timing_error <= 7'sd0;
    end else begin
      s1_valid        <= estimate_taken;
      s1_update       <= estimate_locked;
      s1_phase        <= estimate_phase[31:16] + {15'd0, phase_carry};
      s1_frequency    <= estimate_frequency[27:8] + {19'd0, frequency_carry};
      s1_timing_error <= {1'b0, estimate_offset} - HALF_OFFSETS;
    end
  end

  // STAGE 2: GAIN PRODUCTS
  // Each product is kept as its bits above the rounding shift and a carry that
  // rounds half away from zero, which the next stage adds in as a carry-in. The
  // product widths hold every product of these operands exactly.
  assign phase_product   = $signed({1'b0, dwell_phase_gain}) * s1_phase;
  assign doppler_product = $signed({1'b0, dwell_doppler_gain}) * s1_frequency;
  assign timing_product  = $signed({1'b0, dwell_timing_gain}) * s1_timing_error;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid         <= 1'b0;
      s2_update        <= 1'b0;
      s2_phase_step    <= 16'd0;
      s2_doppler_step  <= 24'd0;
      s2_timing_step   <= 7'd0;
      s2_phase_carry   <= 1'b0;
      s2_doppler_carry <= 1'b0;
      s2_timing_carry  <= 1'b0;
    end else begin
      s2_valid         <= s1_valid;
      s2_update        <= s1_update;
      s2_phase_step    <= phase_product[25:10];
      s2_doppler_step  <= doppler_product[33:10];
      s2_timing_step   <= timing_product[16:10];
      s2_phase_carry   <= phase_product[9] & (~s1_phase[15] | (|phase_product[8:0]));
      s2_doppler_carry <= doppler_product[9] & (~s1_frequency[19] | (|doppler_product[8:0]));
      s2_timing_carry  <= timing_product[9] & (~s1_timing_error[6] | (|timing_product[8:0]));
    end
  end

  // STAGE 3: UPDATE
  // A dwell without update adds zero, which leaves phase and Doppler as they are.
  assign phase_step      = {16{s2_update}} & s2_phase_step;
  assign doppler_step    = {24{s2_update}} & s2_doppler_step;
  assign doppler_sum     = {dwell_doppler[23], dwell_doppler} + {doppler_step[23], doppler_step} + {24'd0, s2_update & s2_doppler_carry};
  assign doppler_updated = (doppler_sum[24] != doppler_sum[23]) ? {doppler_sum[24], {23{~doppler_sum[24]}}} : doppler_sum[23:0];
  assign window_sum      = {2'b00, dwell_window} + {{7{s2_timing_step[6]}}, s2_timing_step} + {13'd0, s2_timing_carry};

  // window start held to 2 through 4095
  always_comb begin
    if (window_sum[13] | (window_sum[12:1] == 12'd0)) begin
      window_updated = 12'd2;
    end else if (window_sum[12]) begin
      window_updated = 12'd4095;
    end else begin
      window_updated = window_sum[11:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s3_phase      <= 16'd0;
      s3_doppler    <= 24'd0;
      s3_window     <= 12'd0;
    end else begin
      s3_valid      <= s2_valid;
      s3_phase      <= dwell_phase + phase_step + {15'd0, s2_update & s2_phase_carry};
      s3_doppler    <= doppler_updated;
      s3_window     <= s2_update ? window_updated : dwell_window;
    end
  end

  // GAP PRODUCT
  // One multiplier serves the rate step and, while s3_valid is high, the phase
  // advance, whose low 12 bits ignore the operand's sign and gap bit 12. The rate
  // step holds in those cycles, which is exact because the dwell words do not
  // change from the estimate to the end of stage 3.
  assign gap_operand = s3_valid ? s3_doppler[11:0] : dwell_rate;
  assign gap_product = $signed(gap_operand) * $signed({1'b0, dwell_gap});

  clock_gate u_rate_gate (
    .clk         (gated_clk),
    .enable      (~s3_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_rate_step  <= 21'd0;
      s3_rate_carry <= 1'b0;
    end else begin
      s3_rate_step  <= gap_product[24:4];
      s3_rate_carry <= gap_product[3] & (~dwell_rate[11] | (|gap_product[2:0]));
    end
  end

  // STAGE 4: PROPAGATION
  // only the low 12 bits of Doppler times gap reach the 16-bit phase after the shift by 4
  assign doppler_next_sum = {s3_doppler[23], s3_doppler} + {{4{s3_rate_step[20]}}, s3_rate_step} + {24'd0, s3_rate_carry};
  assign doppler_next     = (doppler_next_sum[24] != doppler_next_sum[23]) ? {doppler_next_sum[24], {23{~doppler_next_sum[24]}}} : doppler_next_sum[23:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid         <= 1'b0;
      s4_phase         <= 16'd0;
      s4_doppler       <= 24'd0;
      s4_window        <= 12'd0;
      s4_phase_advance <= 12'd0;
    end else begin
      s4_valid         <= s3_valid;
      s4_phase         <= s3_phase;
      s4_doppler       <= doppler_next;
      s4_window        <= s3_window;
      s4_phase_advance <= gap_product[11:0];
    end
  end

  // WRITE-BACK
  // The rate is taken from the dwell words, which cannot change from the
  // estimate to the end of stage 3, so it is the one stage 4 would carry.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else if (s4_valid) begin
      writeback_valid <= 1'b1;
    end else if (writeback_grant | pipeline_cancel) begin
      writeback_valid <= 1'b0;
    end
  end

  clock_gate u_writeback_gate (
    .clk         (gated_clk),
    .enable      (s4_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_data <= 64'd0;
    end else begin
      writeback_data <= {s4_window, dwell_rate, s4_doppler, s4_phase + {s4_phase_advance, 4'd0}};
    end
  end

  // NEXT DWELL WORDS
  assign next_phase        = next_tracked ? {preset_state[15:0], 16'd0} : nco_phase;
  assign next_frequency    = next_tracked ? {preset_state[39:16], 8'd0} : nco_frequency;
  assign next_rate         = next_tracked ? {{8{preset_state[51]}}, preset_state[51:40], 12'd0} : nco_rate;
  assign next_window_start = preset_state[63:52];
  assign next_sosf_index   = preset_gain[47:40];
  assign next_pilot_format = preset_gain[50:48];
  assign next_pilot_gain   = preset_gain[39:30];
  assign dwell_entry       = current_entry;

endmodule
