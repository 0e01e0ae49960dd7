// Iterative CORDIC for the frequency and phase residuals of the peak, and the dwell estimate.
module angle_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dwell_start,
  input  logic        dwell_tracked,
  input  logic [11:0] dwell_window_start,
  input  logic [2:0]  dwell_pilot_format,
  input  logic [16:0] threshold,
  input  logic        pilot_enable,
  input  logic        peak_done,
  input  logic [16:0] peak_metric,
  input  logic [5:0]  peak_offset,
  input  logic [15:0] difference_x,
  input  logic [15:0] difference_y,
  input  logic [1:0]  difference_turn,
  input  logic [15:0] segment_x,
  input  logic [15:0] segment_y,
  input  logic [1:0]  segment_turn,
  output logic        estimate_valid,
  output logic        estimate_aborted,
  output logic        estimate_locked,
  output logic        estimate_armed,
  output logic [5:0]  estimate_offset,
  output logic [11:0] estimate_window_start,
  output logic [16:0] estimate_metric,
  output logic [31:0] estimate_frequency,
  output logic [31:0] estimate_phase
);

  localparam logic [2:0] LAST_STEP = 3'd7;

  // 19418 / 2^20 is 1/54; a negative product rounds its tie away from zero
  localparam logic signed [31:0] HALF_UP = 32'sd524288;
  localparam logic signed [31:0] HALF_DOWN = 32'sd524287;

  logic               busy;
  logic               second_vector;
  logic [2:0]         step;
  logic               load_difference;
  logic               load_segment;
  logic               iterating;
  logic               iteration_clk;
  logic [2:0]         shift_step;
  logic signed [19:0] source_x;
  logic signed [19:0] source_y;
  logic [1:0]         source_turn;
  logic signed [19:0] middle_x;
  logic signed [19:0] middle_y;
  logic signed [19:0] next_x;
  logic signed [19:0] next_y;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic               even_positive;
  logic               odd_positive;
  logic               angle_valid;
  logic               angle_first;
  logic               angle_second_vector;
  logic [2:0]         angle_step;
  logic               angle_even_positive;
  logic               angle_odd_positive;
  logic [1:0]         angle_turn;
  logic [31:0]        angle_base;
  logic [31:0]        angle;
  logic               angle_clk;
  logic               frequency_load;
  logic               frequency_running;
  logic [2:0]         frequency_step;
  logic [2:0]         digit_index;
  logic               digit_double;
  logic               digit_negative;
  logic               digit_zero;
  logic signed [31:0] multiplicand;
  logic signed [31:0] frequency_angle;
  logic               multiplicand_clk;
  logic signed [33:0] digit_operand;
  logic signed [31:0] partial_in;
  logic signed [33:0] partial_sum;
  logic signed [31:0] frequency_sum;
  logic               frequency_clk;
  logic               done;
  logic               search_pending;
  logic [11:0]        search_window_start;
  logic               window_clk;
  logic               locked;

  // angle table: round(2^32 * atan(2^-i) / (2 * pi))
  function automatic logic [31:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0: arctangent = 32'd536870912;
      4'd1: arctangent = 32'd316933406;
      4'd2: arctangent = 32'd167458907;
      4'd3: arctangent = 32'd85004756;
      4'd4: arctangent = 32'd42667331;
      4'd5: arctangent = 32'd21354465;
      4'd6: arctangent = 32'd10679838;
      4'd7: arctangent = 32'd5340245;
      4'd8: arctangent = 32'd2670163;
      4'd9: arctangent = 32'd1335087;
      4'd10: arctangent = 32'd667544;
      4'd11: arctangent = 32'd333772;
      4'd12: arctangent = 32'd166886;
      4'd13: arctangent = 32'd83443;
      4'd14: arctangent = 32'd41722;
      4'd15: arctangent = 32'd20861;
    endcase
  endfunction

  function automatic logic [31:0] signed_arctangent(input logic [3:0] index, input logic positive);
    signed_arctangent = positive ? arctangent(index) : -arctangent(index);
  endfunction

  // SEQUENCE
  // D(kp) is loaded in the cycle the peak is final, S(kp, 9) eight cycles later;
  // each cycle runs iterations 2 * step and 2 * step + 1
  assign load_difference = peak_done & ~dwell_start;
  assign load_segment = busy & second_vector & (step == 3'd0);
  assign iterating = load_difference | busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      second_vector <= 1'b0;
      step <= '0;
    end else if (dwell_start) begin
      busy <= 1'b0;
      second_vector <= 1'b0;
      step <= '0;
    end else if (load_difference) begin
      busy <= 1'b1;
      second_vector <= 1'b0;
      step <= 3'd1;
    end else if (busy) begin
      step <= step + 3'd1;
      if (step == LAST_STEP) begin
        busy <= ~second_vector;
        second_vector <= 1'b1;
      end
    end
  end

  // ITERATIONS
  // x and y start at four times the turned vector
  assign shift_step = load_difference ? 3'd0 : step;

  always_comb begin
    if (load_difference) begin
      source_x = {{2{difference_x[15]}}, difference_x, 2'b00};
      source_y = {{2{difference_y[15]}}, difference_y, 2'b00};
      source_turn = difference_turn;
    end else if (load_segment) begin
      source_x = {{2{segment_x[15]}}, segment_x, 2'b00};
      source_y = {{2{segment_y[15]}}, segment_y, 2'b00};
      source_turn = segment_turn;
    end else begin
      source_x = x;
      source_y = y;
      source_turn = difference_turn;
    end
  end

  assign even_positive = ~source_y[19];
  assign middle_x = even_positive ? source_x + (source_y >>> {shift_step, 1'b0}) : source_x - (source_y >>> {shift_step, 1'b0});
  assign middle_y = even_positive ? source_y - (source_x >>> {shift_step, 1'b0}) : source_y + (source_x >>> {shift_step, 1'b0});

  assign odd_positive = ~middle_y[19];
  assign next_x = odd_positive ? middle_x + (middle_y >>> {shift_step, 1'b1}) : middle_x - (middle_y >>> {shift_step, 1'b1});
  assign next_y = odd_positive ? middle_y - (middle_x >>> {shift_step, 1'b1}) : middle_y + (middle_x >>> {shift_step, 1'b1});

  clock_gate u_iteration_gate (
    .clk         (clk),
    .enable      (iterating | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (iteration_clk)
  );

  always_ff @(posedge iteration_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
    end else begin
      x <= next_x;
      y <= next_y;
    end
  end

  // ANGLE
  // The angle sum runs one cycle behind the iterations, from their registered
  // directions, to keep the 32-bit adder off the iteration path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
      angle_first <= 1'b0;
      angle_second_vector <= 1'b0;
      angle_step <= '0;
      angle_even_positive <= 1'b0;
      angle_odd_positive <= 1'b0;
      angle_turn <= '0;
    end else begin
      angle_valid <= iterating & ~dwell_start;
      angle_first <= load_difference | load_segment;
      angle_second_vector <= busy & second_vector;
      angle_step <= shift_step;
      angle_even_positive <= even_positive;
      angle_odd_positive <= odd_positive;
      angle_turn <= source_turn;
    end
  end

  // the quarter turn starts the angle at +90 or -90 degrees
  always_comb begin
    if (!angle_first) begin
      angle_base = angle;
    end else if (!angle_turn[0]) begin
      angle_base = 32'h0000_0000;
    end else if (!angle_turn[1]) begin
      angle_base = 32'h4000_0000;
    end else begin
      angle_base = 32'hc000_0000;
    end
  end

  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (angle_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else begin
      angle <= angle_base + signed_arctangent({angle_step, 1'b0}, angle_even_positive)
             + signed_arctangent({angle_step, 1'b1}, angle_odd_positive);
    end
  end

  // FREQUENCY RESIDUAL
  // angle holds z_D in the cycle the second vector's first directions arrive
  assign frequency_load = angle_valid & angle_first & angle_second_vector;

  // The product z_D * 19418 is built over eight cycles, one radix-4 digit of
  // the scale a cycle, lowest first, starting from the rounding constant. Each
  // cycle drops the two bits that no later digit can change, so frequency_sum
  // holds (z_D * 19418 + half) >>> 16 in the cycle the estimate is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_running <= 1'b0;
      frequency_step <= '0;
    end else if (frequency_load) begin
      frequency_running <= 1'b1;
      frequency_step <= 3'd1;
    end else if (frequency_running) begin
      frequency_running <= (frequency_step != LAST_STEP);
      frequency_step <= frequency_step + 3'd1;
    end
  end

  // digits of 19418, lowest first: -2, -1, 2, -1, 0, -1, 1, 1
  assign digit_index = frequency_load ? 3'd0 : frequency_step;

  always_comb begin
    digit_double = 1'b0;
    digit_negative = 1'b0;
    digit_zero = 1'b0;
    case (digit_index)
      3'd0: begin
        digit_double = 1'b1;
        digit_negative = 1'b1;
      end
      3'd1: digit_negative = 1'b1;
      3'd2: digit_double = 1'b1;
      3'd3: digit_negative = 1'b1;
      3'd4: digit_zero = 1'b1;
      3'd5: digit_negative = 1'b1;
      default: ;
    endcase
  end

  assign multiplicand = frequency_load ? signed'(angle) : frequency_angle;
  assign partial_in = frequency_load ? (angle[31] ? HALF_DOWN : HALF_UP) : frequency_sum;

  always_comb begin
    if (digit_zero) begin
      digit_operand = '0;
    end else if (digit_double) begin
      digit_operand = {multiplicand[31], multiplicand, 1'b0};
    end else begin
      digit_operand = {{2{multiplicand[31]}}, multiplicand};
    end
  end

  assign partial_sum = {{2{partial_in[31]}}, partial_in} + (digit_operand ^ {34{digit_negative}})
                     + {33'd0, digit_negative};

  clock_gate u_multiplicand_gate (
    .clk         (clk),
    .enable      (frequency_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiplicand_clk)
  );

  always_ff @(posedge multiplicand_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_angle <= '0;
    end else begin
      frequency_angle <= signed'(angle);
    end
  end

  clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (frequency_load | frequency_running | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_sum <= '0;
    end else begin
      frequency_sum <= partial_sum[33:2];
    end
  end

  // ESTIMATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= angle_valid & ~dwell_start & angle_second_vector & (angle_step == LAST_STEP);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_pending <= 1'b0;
    end else if (dwell_start) begin
      search_pending <= dwell_tracked;
    end else if (done) begin
      search_pending <= 1'b0;
    end
  end

  // search_window_start keeps W of the searched dwell until the next dwell start
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (dwell_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_window_start <= '0;
    end else begin
      search_window_start <= dwell_window_start;
    end
  end

  // A dwell start while a search is owed ends it with an aborted estimate in the
  // same cycle, even one whose CORDIC finishes in that cycle.
  assign estimate_aborted = dwell_start & search_pending;
  assign estimate_valid = done | estimate_aborted;
  assign locked = peak_metric > threshold;
  assign estimate_locked = ~estimate_aborted & locked;
  assign estimate_armed = estimate_locked & pilot_enable & (dwell_pilot_format != 3'd0);
  assign estimate_offset = estimate_aborted ? 6'd0 : peak_offset;
  assign estimate_window_start = search_window_start;
  assign estimate_metric = estimate_aborted ? 17'd0 : peak_metric;
  assign estimate_frequency = estimate_aborted ? 32'd0 : {{5{frequency_sum[30]}}, frequency_sum[30:4]};
  assign estimate_phase = estimate_aborted ? 32'd0 : {angle[31:29] - 3'd1, angle[28:0]};

endmodule
