// Derotator: NCO, sine table and complex multiplier, with the mid-die and smp_out registers.
module derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_now,
  input  logic        start_now,
  input  logic        load_now,
  input  logic        sample_valid,
  input  logic        dwell_start,
  input  logic [9:0]  sample_in_phase,
  input  logic [9:0]  sample_quadrature,
  input  logic [3:0]  dwell_tag,
  input  logic [31:0] dwell_phase,
  input  logic [31:0] dwell_frequency,
  input  logic [31:0] dwell_rate,
  input  logic [25:0] correction,
  input  logic        correction_valid,
  input  logic [3:0]  correction_tag,
  output logic        derotated_valid,
  output logic [11:0] derotated_in_phase,
  output logic [11:0] derotated_quadrature,
  output logic [23:0] smp_out_tdata,
  output logic        smp_out_tvalid,
  output logic        smp_out_tuser
);

  logic [9:0]  table_address;
  logic [11:0] sine;
  logic [11:0] cosine;
  logic [1:0]  product_flags;
  logic [1:0]  sum_flags;
  logic        derotated_start;
  logic        middle_valid;
  logic        middle_start;
  logic [23:0] middle_data;
  logic        output_clk;

  // NCO AND LOOKUP
  nco u_nco (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .step_now         (step_now),
    .start_now        (start_now),
    .load_now         (load_now),
    .preset_phase     (dwell_phase),
    .preset_frequency (dwell_frequency),
    .preset_rate      (dwell_rate),
    .correction       (correction),
    .correction_valid (correction_valid),
    .correction_tag   (correction_tag),
    .dwell_tag        (dwell_tag),
    .table_address    (table_address)
  );

  sine_table u_sine_table (
    .clk     (clk),
    .rst_n   (rst_n),
    .address (table_address),
    .sine    (sine),
    .cosine  (cosine)
  );

  // MULTIPLY
  complex_multiplier u_complex_multiplier (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_in_phase   (sample_in_phase),
    .sample_quadrature (sample_quadrature),
    .cosine            (cosine),
    .sine              (sine),
    .result_in_phase   (derotated_in_phase),
    .result_quadrature (derotated_quadrature)
  );

  // FLAGS ALONG THE MULTIPLIER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_flags <= '0;
      sum_flags <= '0;
      derotated_valid <= 1'b0;
      derotated_start <= 1'b0;
    end else begin
      product_flags <= {dwell_start, sample_valid};
      sum_flags <= product_flags;
      derotated_valid <= sum_flags[0];
      derotated_start <= sum_flags[1];
    end
  end

  // MID-DIE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_start <= 1'b0;
      middle_data <= '0;
    end else begin
      middle_valid <= derotated_valid;
      middle_start <= derotated_start;
      middle_data <= {derotated_quadrature, derotated_in_phase};
    end
  end

  // OUTPUT REGISTER
  // data and tuser hold their last values between samples
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (middle_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_out_tvalid <= 1'b0;
    end else begin
      smp_out_tvalid <= middle_valid;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_out_tuser <= 1'b0;
      smp_out_tdata <= '0;
    end else begin
      smp_out_tuser <= middle_start;
      smp_out_tdata <= middle_data;
    end
  end

endmodule
