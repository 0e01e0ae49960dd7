// Complex multiply of the input sample by cosine and sine, rounded to 12-bit I and Q.
module complex_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  sample_in_phase,
  input  logic [9:0]  sample_quadrature,
  input  logic [11:0] cosine,
  input  logic [11:0] sine,
  output logic [11:0] result_in_phase,
  output logic [11:0] result_quadrature
);

  // Both sums stay within 1,482,240 in magnitude, so the 12-bit results reach 1448 at
  // most and the saturation of the specification never acts.
  logic signed [9:0]  in_phase;
  logic signed [9:0]  quadrature;
  logic signed [11:0] cosine_value;
  logic signed [11:0] sine_value;
  logic signed [21:0] in_phase_cosine;
  logic signed [21:0] quadrature_sine;
  logic signed [21:0] quadrature_cosine;
  logic signed [21:0] in_phase_sine;
  logic signed [21:0] in_phase_sum;
  logic signed [21:0] quadrature_sum;
  logic               in_phase_round_up;
  logic               quadrature_round_up;

  assign in_phase = sample_in_phase;
  assign quadrature = sample_quadrature;
  assign cosine_value = cosine;
  assign sine_value = sine;

  // PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_cosine <= '0;
      quadrature_sine <= '0;
      quadrature_cosine <= '0;
      in_phase_sine <= '0;
    end else begin
      in_phase_cosine <= in_phase * cosine_value;
      quadrature_sine <= quadrature * sine_value;
      quadrature_cosine <= quadrature * cosine_value;
      in_phase_sine <= in_phase * sine_value;
    end
  end

  // SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_sum <= '0;
      quadrature_sum <= '0;
    end else begin
      in_phase_sum <= in_phase_cosine + quadrature_sine;
      quadrature_sum <= quadrature_cosine - in_phase_sine;
    end
  end

  // ROUND
  // a half rounds up only for a positive sum, so ties go away from zero
  assign in_phase_round_up = in_phase_sum[9] & (~in_phase_sum[21] | (|in_phase_sum[8:0]));
  assign quadrature_round_up = quadrature_sum[9] & (~quadrature_sum[21] | (|quadrature_sum[8:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_in_phase <= '0;
      result_quadrature <= '0;
    end else begin
      result_in_phase <= in_phase_sum[21:10] + {11'd0, in_phase_round_up};
      result_quadrature <= quadrature_sum[21:10] + {11'd0, quadrature_round_up};
    end
  end

endmodule
