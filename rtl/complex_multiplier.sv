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
  logic signed [10:0] sample_sum;
  logic signed [12:0] cosine_minus_sine;
  logic signed [12:0] negated_sum;
  logic signed [22:0] cosine_product;
  logic signed [22:0] in_phase_product;
  logic signed [22:0] quadrature_product;
  logic signed [21:0] in_phase_sum;
  logic signed [21:0] quadrature_sum;
  logic [11:0]        in_phase_high;
  logic [11:0]        quadrature_high;
  logic               in_phase_round_up;
  logic               quadrature_round_up;

  assign in_phase = sample_in_phase;
  assign quadrature = sample_quadrature;
  assign cosine_value = cosine;
  assign sine_value = sine;

  // PRE-ADDERS
  // Three products instead of four: with k1 = c (xI + xQ), k2 = -xI (c + s) and
  // k3 = xQ (c - s), the sums are xI c + xQ s = k1 - k3 and xQ c - xI s = k1 + k2.
  assign sample_sum = 11'(in_phase) + 11'(quadrature);
  assign cosine_minus_sine = 13'(cosine_value) - 13'(sine_value);
  assign negated_sum = -(13'(cosine_value) + 13'(sine_value));

  // PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_product <= '0;
      in_phase_product <= '0;
      quadrature_product <= '0;
    end else begin
      cosine_product <= cosine_value * sample_sum;
      in_phase_product <= in_phase * negated_sum;
      quadrature_product <= quadrature * cosine_minus_sine;
    end
  end

  // SUMS
  // Only the top 12 bits and the rounding decision are registered.
  // A half rounds up only for a positive sum, so ties go away from zero.
  assign in_phase_sum = 22'(cosine_product - quadrature_product);
  assign quadrature_sum = 22'(cosine_product + in_phase_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_high <= '0;
      quadrature_high <= '0;
      in_phase_round_up <= 1'b0;
      quadrature_round_up <= 1'b0;
    end else begin
      in_phase_high <= in_phase_sum[21:10];
      quadrature_high <= quadrature_sum[21:10];
      in_phase_round_up <= in_phase_sum[9] & (~in_phase_sum[21] | (|in_phase_sum[8:0]));
      quadrature_round_up <= quadrature_sum[9] & (~quadrature_sum[21] | (|quadrature_sum[8:0]));
    end
  end

  // ROUND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_in_phase <= '0;
      result_quadrature <= '0;
    end else begin
      result_in_phase <= in_phase_high + {11'd0, in_phase_round_up};
      result_quadrature <= quadrature_high + {11'd0, quadrature_round_up};
    end
  end

endmodule
