module pilot_error_carry (
  input logic        rst_n,
  input logic        dwell_start,
  input logic [3:0]  dwell_tag,
  input logic [2:0]  dwell_pilot_format,
  input logic [9:0]  dwell_pilot_gain,
  input logic        sample_valid,
  input logic [15:0] sample_index,
  input logic [11:0] derotated_in_phase,
  input logic [11:0] derotated_quadrature,
  input logic        estimate_valid,
  input logic        estimate_armed,
  input logic [5:0]  estimate_offset,
  input logic [11:0] estimate_window_start
);

  logic        clk;
  logic [25:0] correction;
  logic        correction_valid;
  logic [3:0]  correction_tag;
  logic [31:0] term_nine;
  logic [31:0] error_sum;
  logic [31:0] mutant_sum;

  // one clock phase per solver step
  formal_clock u_clock (.clk(clk));

  pilot_tracker u_tracker (
    .scan_en (1'b0),
    .*
  );

  // ARCTANGENT TERMS
  // the table of the pilot tracker
  function automatic logic [31:0] term(input int index, input logic positive);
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
    return positive ? magnitude : -magnitude;
  endfunction

  // REACHABLE STAGE ANGLES
  // Low 16 bits only. The early angle is a quarter turn plus or minus A[0],
  // so its low 29 bits are 0; each later stage adds three signed terms, or
  // still holds 0 from reset.
  function automatic logic middle_reachable(input logic [15:0] low);
    logic [31:0] sum;
    middle_reachable = (low == 16'd0);
    for (int signs = 0; signs < 8; signs++) begin
      sum = term(1, signs[2]) + term(2, signs[1]) + term(3, signs[0]);
      if (low == sum[15:0])
        middle_reachable = 1'b1;
    end
  endfunction

  function automatic logic late_reachable(input logic [15:0] low);
    logic [31:0] sum;
    late_reachable = (low == 16'd0);
    for (int middle = 0; middle < 9; middle++)
      for (int signs = 0; signs < 8; signs++) begin
        sum = term(4, signs[2]) + term(5, signs[1]) + term(6, signs[0]);
        if (middle < 8)
          sum = sum + term(1, middle[2]) + term(2, middle[1]) + term(3, middle[0]);
        if (low == sum[15:0])
          late_reachable = 1'b1;
      end
  endfunction

  // RESET
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // PHASE ERROR
  // error takes bits 31:16 of error_sum. The mutant inverts bit 0 of the A[9]
  // term, which is odd in both signs, so it takes 1 off the sum.
  assign term_nine  = term(9, u_tracker.late_positive[0]);
  assign error_sum  = u_tracker.error_base + term(11, u_tracker.last_positive);
  assign mutant_sum = error_sum - term_nine + (term_nine ^ 32'd1);

  always_comb
    if (started) begin
      assert (u_tracker.early_angle[28:0] == 29'd0);
      assert (middle_reachable(u_tracker.middle_angle[15:0]));
      assert (late_reachable(u_tracker.late_angle[15:0]));
      assert (mutant_sum[31:16] == error_sum[31:16]);
    end

endmodule
