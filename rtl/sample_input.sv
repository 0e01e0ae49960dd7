// Input sample register, dwell start detection, sample count and the words of the current dwell.
module sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] smp_in_tdata,
  input  logic        smp_in_tvalid,
  input  logic        smp_in_tuser,
  input  logic        next_tracked,
  input  logic [31:0] next_phase,
  input  logic [31:0] next_frequency,
  input  logic [31:0] next_rate,
  input  logic [11:0] next_window_start,
  input  logic [7:0]  next_sosf_index,
  input  logic [2:0]  next_pilot_format,
  input  logic [9:0]  next_pilot_gain,
  output logic        step_now,
  output logic        start_now,
  output logic        load_now,
  output logic        sample_valid,
  output logic [9:0]  sample_in_phase,
  output logic [9:0]  sample_quadrature,
  output logic [15:0] sample_index,
  output logic        dwell_start,
  output logic [3:0]  dwell_tag,
  output logic        dwell_tracked,
  output logic [31:0] dwell_phase,
  output logic [31:0] dwell_frequency,
  output logic [31:0] dwell_rate,
  output logic [11:0] dwell_window_start,
  output logic [7:0]  dwell_sosf_index,
  output logic [2:0]  dwell_pilot_format,
  output logic [9:0]  dwell_pilot_gain
);

  logic expect_sample_one;
  logic count_clk;
  logic dwell_clk;

  // PORT DECODE
  // smp_in arrives late in the cycle, so these only steer selections at the NCO registers
  assign step_now = smp_in_tvalid;
  assign start_now = smp_in_tvalid & smp_in_tuser;
  assign load_now = smp_in_tvalid & ~smp_in_tuser & expect_sample_one;

  // SAMPLE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      dwell_start <= 1'b0;
      sample_in_phase <= '0;
      sample_quadrature <= '0;
    end else begin
      sample_valid <= smp_in_tvalid;
      dwell_start <= start_now;
      sample_in_phase <= smp_in_tdata[9:0];
      sample_quadrature <= smp_in_tdata[19:10];
    end
  end

  // SAMPLE COUNT
  // These gates take their enables straight from smp_in, which arrives late
  // in the cycle, so they are left with the least setup margin of the unit.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (smp_in_tvalid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      expect_sample_one <= 1'b0;
    end else begin
      expect_sample_one <= smp_in_tuser;
      sample_index <= smp_in_tuser ? 16'd0 : sample_index + {15'd0, ~&sample_index};
    end
  end

  // DWELL WORDS
  // The tag counts starts. A pilot correction is in flight for at most 11
  // cycles, so no number of starts meanwhile gives its tag back.
  clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      (start_now | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_tag <= '0;
      dwell_tracked <= 1'b0;
      dwell_phase <= '0;
      dwell_frequency <= '0;
      dwell_rate <= '0;
      dwell_window_start <= '0;
      dwell_sosf_index <= '0;
      dwell_pilot_format <= '0;
      dwell_pilot_gain <= '0;
    end else begin
      dwell_tag <= dwell_tag + 4'd1;
      dwell_tracked <= next_tracked;
      dwell_phase <= next_phase;
      dwell_frequency <= next_frequency;
      dwell_rate <= next_rate;
      dwell_window_start <= (next_window_start < 12'd2) ? 12'd2 : next_window_start;
      dwell_sosf_index <= next_sosf_index;
      dwell_pilot_format <= next_pilot_format;
      dwell_pilot_gain <= next_pilot_gain;
    end
  end

endmodule
