// Pilot field correlation at the locked offset, phase error, loop gain and NCO correction.
module pilot_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dwell_start,
  input  logic [3:0]  dwell_tag,
  input  logic [2:0]  dwell_pilot_format,
  input  logic [9:0]  dwell_pilot_gain,
  input  logic        sample_valid,
  input  logic [15:0] sample_index,
  input  logic [11:0] derotated_in_phase,
  input  logic [11:0] derotated_quadrature,
  input  logic        estimate_valid,
  input  logic        estimate_armed,
  input  logic [5:0]  estimate_offset,
  input  logic [11:0] estimate_window_start,
  output logic [25:0] correction,
  output logic        correction_valid,
  output logic [3:0]  correction_tag
);

  // A field sums at most 36 samples of at most 1448, so the 18-bit sums and their
  // quarter never reach the saturation of the specification.
  logic               enable;
  logic               gated_clk;
  logic               arm;
  logic               armed;
  logic [3:0]         armed_tag;
  logic               waiting_first;
  logic [13:0]        first_index;
  logic [5:0]         symbol;
  logic [12:0]        countdown;
  logic [13:0]        lead;
  logic [12:0]        gap;
  logic [5:0]         last_symbol;
  logic               pilot_now;
  logic               first_load;
  logic               first_clk;
  logic               countdown_load;
  logic               countdown_clk;
  logic               sum_clk;
  logic [2:0]         event_product;
  logic [2:0]         event_sum;
  logic [2:0]         event_derotated;
  logic signed [17:0] sum_in_phase;
  logic signed [17:0] sum_quadrature;
  logic               field_valid;
  logic [3:0]         field_tag;
  logic signed [15:0] rounded_in_phase;
  logic signed [15:0] rounded_quadrature;
  logic signed [19:0] scaled_in_phase;
  logic signed [19:0] scaled_quadrature;
  logic signed [19:0] turned_x;
  logic signed [19:0] turned_y;
  logic [1:0]         turn;
  logic               first_positive;
  logic signed [19:0] first_x;
  logic signed [19:0] first_y;
  logic               turn_valid;
  logic [3:0]         turn_tag;
  logic [1:0]         turn_stage;
  logic               turn_positive;
  logic signed [19:0] turn_x;
  logic signed [19:0] turn_y;
  logic [2:0]         second_positive;
  logic signed [19:0] second_x;
  logic signed [19:0] second_y;
  logic [31:0]        turn_angle;
  logic               early_valid;
  logic [3:0]         early_tag;
  logic [2:0]         early_positive;
  logic signed [19:0] early_x;
  logic signed [19:0] early_y;
  logic [31:0]        early_angle;
  logic [2:0]         third_positive;
  logic signed [19:0] third_x;
  logic signed [19:0] third_y;
  logic               middle_valid;
  logic [3:0]         middle_tag;
  logic [2:0]         middle_positive;
  logic signed [19:0] middle_x;
  logic signed [19:0] middle_y;
  logic [31:0]        middle_angle;
  logic [2:0]         fourth_positive;
  logic signed [9:0]  fourth_x_tenth;
  logic signed [19:0] fourth_y;
  logic               late_valid;
  logic [3:0]         late_tag;
  logic [2:0]         late_positive;
  logic signed [9:0]  late_x_tenth;
  logic signed [19:0] late_y;
  logic [31:0]        late_angle;
  logic               tenth_positive;
  logic               last_positive;
  logic [31:0]        error_base;
  logic               error_valid;
  logic [3:0]         error_tag;
  logic signed [15:0] error;
  logic signed [10:0] gain;
  logic               turn_clk;
  logic               early_clk;
  logic               middle_clk;
  logic               late_clk;
  logic               error_clk;
  logic               correction_clk;

  // angle table: round(2^32 * atan(2^-i) / (2 * pi))
  function automatic logic [31:0] arctangent(input int index, input logic positive);
    logic [31:0] magnitude;
    case (index)
      0: magnitude = 32'd536870912;
      1: magnitude = 32'd316933406;
      2: magnitude = 32'd167458907;
      3: magnitude = 32'd85004756;
      4: magnitude = 32'd42667331;
      5: magnitude = 32'd21354465;
      6: magnitude = 32'd10679838;
      7: magnitude = 32'd5340245;
      8: magnitude = 32'd2670163;
      9: magnitude = 32'd1335087;
      10: magnitude = 32'd667544;
      default: magnitude = 32'd333772;
    endcase
    arctangent = positive ? magnitude : -magnitude;
  endfunction

  // one vectoring iteration, x and y
  function automatic logic signed [19:0] iterate_x(input logic signed [19:0] x, input logic signed [19:0] y, input int shift);
    iterate_x = y[19] ? x - (y >>> shift) : x + (y >>> shift);
  endfunction

  function automatic logic signed [19:0] iterate_y(input logic signed [19:0] x, input logic signed [19:0] y, input int shift);
    iterate_y = y[19] ? y + (x >>> shift) : y - (x >>> shift);
  endfunction

  // three iterations from the given shift: directions, x, y
  function automatic logic [42:0] iterate_three(input logic signed [19:0] x, input logic signed [19:0] y, input int shift);
    logic signed [19:0] next_x;
    logic signed [19:0] next_y;
    logic [2:0]         positive;
    next_x = x;
    next_y = y;
    for (int index = 0; index < 3; index++) begin
      positive[2-index] = ~next_y[19];
      {next_x, next_y} = {iterate_x(next_x, next_y, shift + index), iterate_y(next_x, next_y, shift + index)};
    end
    iterate_three = {positive, next_x, next_y};
  endfunction

  // the same for iterations 7 to 9, keeping only x / 2^10 for iteration 10
  function automatic logic [32:0] iterate_three_last(input logic signed [19:0] x, input logic signed [19:0] y);
    logic signed [19:0] next_x;
    logic signed [19:0] next_y;
    logic [2:0]         positive;
    next_x = x;
    next_y = y;
    for (int index = 0; index < 3; index++) begin
      positive[2-index] = ~next_y[19];
      {next_x, next_y} = {iterate_x(next_x, next_y, 7 + index), iterate_y(next_x, next_y, 7 + index)};
    end
    iterate_three_last = {positive, next_x[19:10], next_y};
  endfunction

  // round a field sum by 4, ties away from zero
  function automatic logic signed [15:0] round_quarter(input logic signed [17:0] value);
    round_quarter = value[17:2] + {15'd0, value[1] & (~value[17] | value[0])};
  endfunction

  // FORMAT
  // lead: samples from the SOSF start to the first field, 1440 + 2 Dp;
  // gap: samples skipped between fields, 2 Dp + 1
  always_comb begin
    case (dwell_pilot_format)
      3'd1: begin
        lead = 14'd4320;
        gap = 13'd2881;
        last_symbol = 6'd35;
      end
      3'd2: begin
        lead = 14'd2880;
        gap = 13'd1441;
        last_symbol = 6'd35;
      end
      3'd3: begin
        lead = 14'd7200;
        gap = 13'd5761;
        last_symbol = 6'd35;
      end
      3'd4: begin
        lead = 14'd4320;
        gap = 13'd2881;
        last_symbol = 6'd17;
      end
      3'd5: begin
        lead = 14'd2880;
        gap = 13'd1441;
        last_symbol = 6'd17;
      end
      3'd6: begin
        lead = 14'd2160;
        gap = 13'd721;
        last_symbol = 6'd17;
      end
      default: begin
        lead = 14'd1800;
        gap = 13'd361;
        last_symbol = 6'd8;
      end
    endcase
  end

  // CLOCK GATE
  // also on in reset, so that a simulation starting in reset clears the gated registers
  assign arm = estimate_valid & estimate_armed;
  assign enable = ~rst_n | armed | arm | (|event_product) | (|event_sum) | (|event_derotated) | field_valid
                | turn_valid | early_valid | middle_valid | late_valid | error_valid | correction_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // FIELD TIMING
  // Runs on the registered input sample. The first field is found by its sample
  // index, later ones by counting valid samples from the end of the field before.
  assign pilot_now = armed & sample_valid & ~dwell_start
                   & (waiting_first ? (sample_index == {2'd0, first_index}) : (countdown == 13'd0));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      waiting_first <= 1'b0;
      symbol <= '0;
    end else if (dwell_start) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      waiting_first <= 1'b1;
      symbol <= '0;
    end else if (pilot_now) begin
      waiting_first <= 1'b0;
      symbol <= (symbol == last_symbol) ? 6'd0 : symbol + 6'd1;
    end
  end

  // first field index and tag, on an arm
  assign first_load = arm & ~dwell_start;

  clock_gate u_first_gate (
    .clk         (gated_clk),
    .enable      (first_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_tag <= '0;
      first_index <= '0;
    end else begin
      armed_tag <= dwell_tag;
      first_index <= {2'd0, estimate_window_start} + {8'd0, estimate_offset} + lead;
    end
  end

  // countdown to the next field, on a pilot sample or a later valid sample
  assign countdown_load = ~arm & (pilot_now | (armed & sample_valid & ~waiting_first & ~dwell_start));

  clock_gate u_countdown_gate (
    .clk         (gated_clk),
    .enable      (countdown_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (countdown_clk)
  );

  always_ff @(posedge countdown_clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown <= '0;
    end else if (pilot_now) begin
      countdown <= (symbol == last_symbol) ? gap : 13'd1;
    end else begin
      countdown <= countdown - 13'd1;
    end
  end

  // ALIGNMENT WITH THE DEROTATED SAMPLE
  // The first and last symbol flags are read only with the pilot flag, and
  // are kept low without it so that they do not hold the unit gate open.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_product <= '0;
      event_sum <= '0;
      event_derotated <= '0;
    end else begin
      event_product <= {pilot_now, pilot_now & (symbol == 6'd0), pilot_now & (symbol == last_symbol)};
      event_sum <= event_product;
      event_derotated <= event_sum;
    end
  end

  // FIELD SUM
  clock_gate u_sum_gate (
    .clk         (gated_clk),
    .enable      (event_derotated[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_tag <= '0;
    end else begin
      field_valid <= event_derotated[2] & event_derotated[0];
      field_tag <= armed_tag;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_in_phase <= '0;
      sum_quadrature <= '0;
    end else if (event_derotated[1]) begin
      sum_in_phase <= 18'(signed'(derotated_in_phase));
      sum_quadrature <= 18'(signed'(derotated_quadrature));
    end else begin
      sum_in_phase <= sum_in_phase + 18'(signed'(derotated_in_phase));
      sum_quadrature <= sum_quadrature + 18'(signed'(derotated_quadrature));
    end
  end

  // PHASE ERROR, STAGE 1
  // round, turn into the right half-plane, iteration 0
  assign rounded_in_phase = round_quarter(sum_in_phase);
  assign rounded_quadrature = round_quarter(sum_quadrature);
  assign scaled_in_phase = {{2{rounded_in_phase[15]}}, rounded_in_phase, 2'b00};
  assign scaled_quadrature = {{2{rounded_quadrature[15]}}, rounded_quadrature, 2'b00};

  always_comb begin
    if (!scaled_in_phase[19]) begin
      turned_x = scaled_in_phase;
      turned_y = scaled_quadrature;
    end else if (!scaled_quadrature[19]) begin
      turned_x = scaled_quadrature;
      turned_y = -scaled_in_phase;
    end else begin
      turned_x = -scaled_quadrature;
      turned_y = scaled_in_phase;
    end
  end

  assign turn = {scaled_quadrature[19], scaled_in_phase[19]};
  assign first_positive = ~turned_y[19];
  assign first_x = iterate_x(turned_x, turned_y, 0);
  assign first_y = iterate_y(turned_x, turned_y, 0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
    end else begin
      turn_valid <= field_valid;
    end
  end

  clock_gate u_turn_gate (
    .clk         (gated_clk),
    .enable      (field_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_tag <= '0;
      turn_stage <= '0;
      turn_positive <= 1'b0;
      turn_x <= '0;
      turn_y <= '0;
    end else begin
      turn_tag <= field_tag;
      turn_stage <= turn;
      turn_positive <= first_positive;
      turn_x <= first_x;
      turn_y <= first_y;
    end
  end

  // PHASE ERROR, STAGE 2
  // iterations 1 to 3; the angle follows one stage behind
  assign {second_positive, second_x, second_y} = iterate_three(turn_x, turn_y, 1);

  always_comb begin
    if (!turn_stage[0]) begin
      turn_angle = 32'h0000_0000;
    end else if (!turn_stage[1]) begin
      turn_angle = 32'h4000_0000;
    end else begin
      turn_angle = 32'hc000_0000;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= turn_valid;
    end
  end

  clock_gate u_early_gate (
    .clk         (gated_clk),
    .enable      (turn_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_tag <= '0;
      early_positive <= '0;
      early_x <= '0;
      early_y <= '0;
      early_angle <= '0;
    end else begin
      early_tag <= turn_tag;
      early_positive <= second_positive;
      early_x <= second_x;
      early_y <= second_y;
      early_angle <= turn_angle + arctangent(0, turn_positive);
    end
  end

  // PHASE ERROR, STAGE 3
  // iterations 4 to 6
  assign {third_positive, third_x, third_y} = iterate_three(early_x, early_y, 4);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= early_valid;
    end
  end

  clock_gate u_middle_gate (
    .clk         (gated_clk),
    .enable      (early_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_tag <= '0;
      middle_positive <= '0;
      middle_x <= '0;
      middle_y <= '0;
      middle_angle <= '0;
    end else begin
      middle_tag <= early_tag;
      middle_positive <= third_positive;
      middle_x <= third_x;
      middle_y <= third_y;
      middle_angle <= early_angle + arctangent(1, early_positive[2]) + arctangent(2, early_positive[1])
                    + arctangent(3, early_positive[0]);
    end
  end

  // PHASE ERROR, STAGE 4
  // iterations 7 to 9
  assign {fourth_positive, fourth_x_tenth, fourth_y} = iterate_three_last(middle_x, middle_y);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= middle_valid;
    end
  end

  clock_gate u_late_gate (
    .clk         (gated_clk),
    .enable      (middle_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_tag <= '0;
      late_positive <= '0;
      late_x_tenth <= '0;
      late_y <= '0;
      late_angle <= '0;
    end else begin
      late_tag <= middle_tag;
      late_positive <= fourth_positive;
      late_x_tenth <= fourth_x_tenth;
      late_y <= fourth_y;
      late_angle <= middle_angle + arctangent(4, middle_positive[2]) + arctangent(5, middle_positive[1])
                  + arctangent(6, middle_positive[0]);
    end
  end

  // PHASE ERROR, STAGE 5
  // Iteration 10 gives the last direction. Both angle sums for it are formed
  // ahead and one is chosen, with the 45 degree offset of the pilot symbols removed.
  assign tenth_positive = ~late_y[19];
  assign last_positive = late_y[19] ? (late_y + 20'(late_x_tenth) >= 20'sd0) : (late_y - 20'(late_x_tenth) >= 20'sd0);

  assign error_base = late_angle + arctangent(7, late_positive[2]) + arctangent(8, late_positive[1])
                    + arctangent(9, late_positive[0]) + arctangent(10, tenth_positive) - 32'h2000_0000;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= late_valid;
    end
  end

  clock_gate u_error_gate (
    .clk         (gated_clk),
    .enable      (late_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_tag <= '0;
      error <= '0;
    end else begin
      error_tag <= late_tag;
      if (last_positive) begin
        error <= 16'((error_base + arctangent(11, 1'b1)) >> 16);
      end else begin
        error <= 16'((error_base + arctangent(11, 1'b0)) >> 16);
      end
    end
  end

  // LOOP GAIN
  // a dwell start clears the output; a correction of an older dwell also fails the tag
  assign gain = {1'b0, dwell_pilot_gain};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= error_valid & ~dwell_start;
    end
  end

  clock_gate u_correction_gate (
    .clk         (gated_clk),
    .enable      (error_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (correction_clk)
  );

  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_tag <= '0;
      correction <= '0;
    end else begin
      correction_tag <= error_tag;
      correction <= 26'(error * gain);
    end
  end

endmodule
