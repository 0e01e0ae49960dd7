// Phase, frequency and rate accumulators of the derotator NCO with the pilot correction input.
module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_now,
  input  logic        start_now,
  input  logic        load_now,
  input  logic [31:0] preset_phase,
  input  logic [31:0] preset_frequency,
  input  logic [31:0] preset_rate,
  input  logic [25:0] correction,
  input  logic        correction_valid,
  input  logic [3:0]  correction_tag,
  input  logic [3:0]  dwell_tag,
  output logic [9:0]  table_address
);

  logic [31:0] phase;
  logic [51:0] frequency;
  logic [31:0] rate;
  logic [31:0] correction_word;
  logic [31:0] hold_sum;
  logic [31:0] start_sum;
  logic [31:0] step_sum;
  logic        rate_clk;

  // CORRECTION
  // a correction from an earlier dwell fails the tag compare and adds nothing
  assign correction_word = (correction_valid && correction_tag == dwell_tag) ? {correction, 6'd0} : 32'd0;

  // PHASE SUMS
  // all three sums are formed ahead, so that the late smp_in decode only selects one;
  // the start sum drops the correction of a dwell start arriving in its landing cycle
  assign hold_sum = phase + correction_word;
  assign start_sum = phase + frequency[51:20];
  assign step_sum = phase + frequency[51:20] + correction_word;

  // PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load_now) begin
      phase <= preset_phase;
    end else if (!step_now) begin
      phase <= hold_sum;
    end else if (start_now) begin
      phase <= start_sum;
    end else begin
      phase <= step_sum;
    end
  end

  assign table_address = phase[31:22];

  // FREQUENCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if (load_now) begin
      frequency <= {preset_frequency, 20'd0};
    end else if (step_now) begin
      frequency <= frequency + {{20{rate[31]}}, rate};
    end
  end

  // RATE
  // The enable is the late smp_in decode, so this gate has little setup margin.
  // The accumulators above stay ungated to keep the correction loop short.
  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load_now | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= preset_rate;
    end
  end

endmodule
