// Transposed correlator over the search offsets, one segment dump per valid sample.
module correlator_array #(
  parameter int NUM_OFFSETS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dwell_start,
  input  logic        derotated_valid,
  input  logic [11:0] derotated_in_phase,
  input  logic [11:0] derotated_quadrature,
  input  logic        reference_valid,
  input  logic        reference_negate,
  input  logic        reference_first,
  input  logic        reference_last,
  input  logic [1:0]  reference_rotation,
  output logic        dump_request,
  output logic [5:0]  dump_offset,
  output logic [31:0] dump_sum
);

  localparam int GROUPS = (NUM_OFFSETS + 7) / 8;

  // Derotated samples stay within 1448 in magnitude, so a segment of 27 terms stays
  // within 39,096 and neither the 17-bit accumulators nor the 16-bit segment sums
  // can reach the saturation of the specification. Turns by multiples of 90 degrees
  // are exact, so the sums equal those of the specification.
  logic                   enable;
  logic                   gated_clk;
  logic signed [11:0]     turned_in_phase;
  logic signed [11:0]     turned_quadrature;
  logic [GROUPS-1:0]      broadcast_valid;
  logic [GROUPS-1:0]      tap_load;
  logic [GROUPS-1:0]      tap_clk;
  logic signed [11:0]     broadcast_in_phase [GROUPS];
  logic signed [11:0]     broadcast_quadrature [GROUPS];
  logic [NUM_OFFSETS-1:0] tap_valid;
  logic [NUM_OFFSETS-1:0] tap_first;
  logic [NUM_OFFSETS-1:0] tap_last;
  logic [NUM_OFFSETS-1:0] tap_negate;
  logic signed [16:0]     accumulator_in_phase [NUM_OFFSETS];
  logic signed [16:0]     accumulator_quadrature [NUM_OFFSETS];
  logic [NUM_OFFSETS-1:0] dump_select;
  logic signed [16:0]     selected_in_phase;
  logic signed [16:0]     selected_quadrature;
  logic signed [16:0]     dump_in_phase;
  logic signed [16:0]     dump_quadrature;

  // accumulator input: the component or its ones' complement, the carry-in completes the negation
  function automatic logic signed [16:0] term(input logic signed [11:0] component, input logic negate);
    logic signed [16:0] extended;
    extended = {{5{component[11]}}, component};
    term = extended ^ {17{negate}};
  endfunction

  // halve with ties away from zero
  function automatic logic signed [15:0] halve(input logic signed [16:0] value);
    halve = value[16:1] + {15'd0, value[0] & ~value[16]};
  endfunction

  // CLOCK GATE
  // on from the first chip entering offset 0 until the last dump is taken, and in
  // reset, so that a simulation starting in reset clears the gated registers
  assign enable = ~rst_n | reference_valid | (|tap_valid) | (|dump_select);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BROADCAST
  // the sample turned by (-j)^rotation, one register copy for each group of eight offsets
  always_comb begin
    case (reference_rotation)
      2'd0: begin
        turned_in_phase = derotated_in_phase;
        turned_quadrature = derotated_quadrature;
      end
      2'd1: begin
        turned_in_phase = derotated_quadrature;
        turned_quadrature = -derotated_in_phase;
      end
      2'd2: begin
        turned_in_phase = -derotated_in_phase;
        turned_quadrature = -derotated_quadrature;
      end
      default: begin
        turned_in_phase = -derotated_quadrature;
        turned_quadrature = derotated_in_phase;
      end
    endcase
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_broadcast
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        broadcast_valid[group] <= 1'b0;
        broadcast_in_phase[group] <= '0;
        broadcast_quadrature[group] <= '0;
      end else begin
        broadcast_valid[group] <= derotated_valid;
        broadcast_in_phase[group] <= turned_in_phase;
        broadcast_quadrature[group] <= turned_quadrature;
      end
    end

    // tap gate of the group's shifting offsets
    assign tap_load[group] = broadcast_valid[group] | dwell_start;

    clock_gate u_tap_gate (
      .clk         (gated_clk),
      .enable      (tap_load[group] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk[group])
    );
  end

  // OFFSETS
  // Tap k holds the chip of the sample k valid samples before the one in the broadcast
  // register. Tap 0 is loaded on every cycle, the others shift on a valid sample.
  for (genvar offset = 0; offset < NUM_OFFSETS; offset++) begin : g_offset
    localparam int GROUP = offset / 8;
    localparam int TURN = (offset / 2) % 4;
    localparam bit SWAP = TURN % 2;                    // j or -j
    localparam bit NEGATE_IN_PHASE = (TURN == 1) || (TURN == 2);
    localparam bit NEGATE_QUADRATURE = TURN >= 2;

    logic               active;
    logic               restart;
    logic               accumulator_clk;
    logic signed [11:0] source_in_phase;
    logic signed [11:0] source_quadrature;
    logic               negate_in_phase;
    logic               negate_quadrature;

    if (offset == 0) begin : g_entry
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          tap_valid[offset] <= 1'b0;
          tap_negate[offset] <= 1'b0;
          tap_first[offset] <= 1'b0;
          tap_last[offset] <= 1'b0;
        end else if (dwell_start) begin
          tap_valid[offset] <= 1'b0;
          tap_negate[offset] <= 1'b0;
          tap_first[offset] <= 1'b0;
          tap_last[offset] <= 1'b0;
        end else begin
          tap_valid[offset] <= reference_valid;
          tap_negate[offset] <= reference_negate;
          tap_first[offset] <= reference_first;
          tap_last[offset] <= reference_last;
        end
      end
    end else begin : g_shift
      always_ff @(posedge tap_clk[GROUP] or negedge rst_n) begin
        if (!rst_n) begin
          tap_valid[offset] <= 1'b0;
          tap_negate[offset] <= 1'b0;
          tap_first[offset] <= 1'b0;
          tap_last[offset] <= 1'b0;
        end else if (dwell_start) begin
          tap_valid[offset] <= 1'b0;
          tap_negate[offset] <= 1'b0;
          tap_first[offset] <= 1'b0;
          tap_last[offset] <= 1'b0;
        end else begin
          tap_valid[offset] <= tap_valid[offset-1];
          tap_negate[offset] <= tap_negate[offset-1];
          tap_first[offset] <= tap_first[offset-1];
          tap_last[offset] <= tap_last[offset-1];
        end
      end
    end

    // ACCUMULATORS
    // Each offset sums its terms already turned back by j^(k[2:1]), the turn
    // that the broadcast took out, so the dump needs no turn of its own. The
    // halving rounds ties away from zero, so halve(-v) = -halve(v) and the
    // order of turn and halving does not change the segment sum.
    assign source_in_phase = SWAP ? broadcast_quadrature[GROUP] : broadcast_in_phase[GROUP];
    assign source_quadrature = SWAP ? broadcast_in_phase[GROUP] : broadcast_quadrature[GROUP];
    assign negate_in_phase = tap_negate[offset] ^ NEGATE_IN_PHASE;
    assign negate_quadrature = tap_negate[offset] ^ NEGATE_QUADRATURE;

    // The gate opens only on a chip. A segment-start flag always travels with a
    // valid flag, so the first chip of a segment replaces the sum here and no
    // other cycle needs the accumulator clocked. The restart leaves out
    // broadcast_valid, which every clocked cycle has, to keep that register's
    // fanout off the adders.
    assign active = broadcast_valid[GROUP] & tap_valid[offset];
    assign restart = tap_first[offset];

    clock_gate u_accumulator_gate (
      .clk         (gated_clk),
      .enable      (active | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator_in_phase[offset] <= '0;
        accumulator_quadrature[offset] <= '0;
      end else begin
        accumulator_in_phase[offset] <= ({17{~restart}} & accumulator_in_phase[offset])
                                      + term(source_in_phase, negate_in_phase)
                                      + {16'd0, negate_in_phase};
        accumulator_quadrature[offset] <= ({17{~restart}} & accumulator_quadrature[offset])
                                        + term(source_quadrature, negate_quadrature)
                                        + {16'd0, negate_quadrature};
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        dump_select[offset] <= 1'b0;
      end else if (dwell_start) begin
        dump_select[offset] <= 1'b0;
      end else begin
        dump_select[offset] <= active & tap_last[offset];
      end
    end
  end

  // DUMP MUX
  // exactly one offset dumps per valid sample, so an AND-OR tree selects it
  always_comb begin
    selected_in_phase = '0;
    selected_quadrature = '0;
    dump_offset = '0;
    for (int offset = 0; offset < NUM_OFFSETS; offset++) begin
      selected_in_phase = selected_in_phase | ({17{dump_select[offset]}} & accumulator_in_phase[offset]);
      selected_quadrature = selected_quadrature | ({17{dump_select[offset]}} & accumulator_quadrature[offset]);
      dump_offset = dump_offset | ({6{dump_select[offset]}} & 6'(offset));
    end
  end

  assign dump_request = |dump_select;

  // SEGMENT SUM
  // The selected sums are registered whole and halved after the register,
  // because the halving's carry does not fit behind the dump mux.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_in_phase <= '0;
      dump_quadrature <= '0;
    end else begin
      dump_in_phase <= selected_in_phase;
      dump_quadrature <= selected_quadrature;
    end
  end

  assign dump_sum = {halve(dump_quadrature), halve(dump_in_phase)};

endmodule
