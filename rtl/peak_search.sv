// Peak of the differential metric over the offsets, with its vectors turned into the right half-plane.
module peak_search #(
  parameter int NUM_OFFSETS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dwell_start,
  input  logic        final_valid,
  input  logic [5:0]  final_offset,
  input  logic [31:0] final_difference,
  input  logic [31:0] final_segment,
  output logic        peak_done,
  output logic [16:0] peak_metric,
  output logic [5:0]  peak_offset,
  output logic [15:0] difference_x,
  output logic [15:0] difference_y,
  output logic [1:0]  difference_turn,
  output logic [15:0] segment_x,
  output logic [15:0] segment_y,
  output logic [1:0]  segment_turn
);

  localparam logic [5:0] LAST_OFFSET = 6'(NUM_OFFSETS - 1);

  // D and S stay within 19,548 in magnitude, so every magnitude below fits 15 bits
  // and the turned vectors fit 16-bit signed words.
  logic signed [15:0] difference_in_phase;
  logic signed [15:0] difference_quadrature;
  logic signed [15:0] segment_in_phase;
  logic signed [15:0] segment_quadrature;
  logic [15:0]        difference_in_phase_magnitude;
  logic [15:0]        difference_quadrature_magnitude;
  logic [15:0]        segment_in_phase_magnitude;
  logic [15:0]        segment_quadrature_magnitude;
  logic [16:0]        metric;
  logic               better;
  logic               peak_load;
  logic               peak_clk;

  assign difference_in_phase = final_difference[15:0];
  assign difference_quadrature = final_difference[31:16];
  assign segment_in_phase = final_segment[15:0];
  assign segment_quadrature = final_segment[31:16];

  // METRIC
  assign difference_in_phase_magnitude = difference_in_phase[15] ? -difference_in_phase : difference_in_phase;
  assign difference_quadrature_magnitude = difference_quadrature[15] ? -difference_quadrature : difference_quadrature;
  assign segment_in_phase_magnitude = segment_in_phase[15] ? -segment_in_phase : segment_in_phase;
  assign segment_quadrature_magnitude = segment_quadrature[15] ? -segment_quadrature : segment_quadrature;

  // The metric takes each magnitude as the ones' complement of a negative
  // component plus a carry, so that both negations fold into one adder
  // instead of two incrementers in front of it.
  assign metric = {1'b0, difference_in_phase ^ {16{difference_in_phase[15]}}}
                + {1'b0, difference_quadrature ^ {16{difference_quadrature[15]}}}
                + {16'd0, difference_in_phase[15]} + {16'd0, difference_quadrature[15]};

  // offsets arrive in increasing order, so a strict compare keeps the lowest on a tie
  assign better = (final_offset == 6'd0) | (metric > peak_metric);

  // BEST OFFSET
  // The CORDIC's quarter turn is applied here: a vector in the left half-plane
  // turns by -90 degrees (turn 01) or +90 degrees (turn 11), using the
  // magnitudes above for the negated component.
  assign peak_load = final_valid & better;

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_metric <= '0;
      peak_offset <= '0;
      difference_x <= '0;
      difference_y <= '0;
      difference_turn <= '0;
      segment_x <= '0;
      segment_y <= '0;
      segment_turn <= '0;
    end else begin
      peak_metric <= metric;
      peak_offset <= final_offset;
      difference_turn <= {difference_quadrature[15], difference_in_phase[15]};
      segment_turn <= {segment_quadrature[15], segment_in_phase[15]};
      if (!difference_in_phase[15]) begin
        difference_x <= difference_in_phase;
        difference_y <= difference_quadrature;
      end else if (!difference_quadrature[15]) begin
        difference_x <= difference_quadrature;
        difference_y <= difference_in_phase_magnitude;
      end else begin
        difference_x <= difference_quadrature_magnitude;
        difference_y <= difference_in_phase;
      end
      if (!segment_in_phase[15]) begin
        segment_x <= segment_in_phase;
        segment_y <= segment_quadrature;
      end else if (!segment_quadrature[15]) begin
        segment_x <= segment_quadrature;
        segment_y <= segment_in_phase_magnitude;
      end else begin
        segment_x <= segment_quadrature_magnitude;
        segment_y <= segment_in_phase;
      end
    end
  end

  // DONE
  // a dwell start in this cycle abandons the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
    end else begin
      peak_done <= final_valid & ~dwell_start & (final_offset == LAST_OFFSET);
    end
  end

endmodule
