// Configuration registers written by the packet parser.
module register_bank #(
  parameter int PLAN_DEPTH = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register writes
  input  logic        register_write_valid,
  input  logic [2:0]  register_write_index,
  input  logic [31:0] register_write_data,

  // register values
  output logic        track_enable,
  output logic        pilot_enable,
  output logic        track_start,
  output logic [$clog2(PLAN_DEPTH):0] plan_length,
  output logic [16:0] threshold,
  output logic [31:0] nco_phase,
  output logic [31:0] nco_frequency,
  output logic [31:0] nco_rate
);

  localparam logic [2:0] CONTROL       = 3'd0;
  localparam logic [2:0] PLAN_LENGTH   = 3'd1;
  localparam logic [2:0] THRESHOLD     = 3'd2;
  localparam logic [2:0] NCO_PHASE     = 3'd3;
  localparam logic [2:0] NCO_FREQUENCY = 3'd4;

  localparam int LENGTH_BITS = $clog2(PLAN_DEPTH) + 1;

  logic gated_clk;
  logic clock_enable;
  logic length_full;
  logic length_clk;
  logic threshold_clk;
  logic phase_clk;
  logic frequency_clk;
  logic rate_clk;

  // CLOCK GATE
  // Open in reset too, so that these registers clear at the first edge in a
  // simulation that starts in reset, where the reset has no falling edge.
  assign clock_enable = register_write_valid | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // 0 and lengths above the plan depth stand for the depth
  assign length_full = (register_write_data[LENGTH_BITS-1:0] == '0)
                     | (register_write_data[LENGTH_BITS-1] & (|register_write_data[LENGTH_BITS-2:0]));

  // CONTROL
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
      pilot_enable <= 1'b0;
    end else if (register_write_valid & (register_write_index == CONTROL)) begin
      track_enable <= register_write_data[0];
      pilot_enable <= register_write_data[1];
    end
  end

  // PLAN LENGTH
  clock_gate u_length_gate (
    .clk         (gated_clk),
    .enable      (register_write_valid & (register_write_index == PLAN_LENGTH) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_length <= LENGTH_BITS'(1);
    end else begin
      plan_length <= length_full ? LENGTH_BITS'(PLAN_DEPTH) : register_write_data[LENGTH_BITS-1:0];
    end
  end

  // THRESHOLD
  clock_gate u_threshold_gate (
    .clk         (gated_clk),
    .enable      (register_write_valid & (register_write_index == THRESHOLD) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 17'd0;
    end else begin
      threshold <= register_write_data[16:0];
    end
  end

  // NCO WORDS
  clock_gate u_phase_gate (
    .clk         (gated_clk),
    .enable      (register_write_valid & (register_write_index == NCO_PHASE) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= 32'd0;
    end else begin
      nco_phase <= register_write_data;
    end
  end

  clock_gate u_frequency_gate (
    .clk         (gated_clk),
    .enable      (register_write_valid & (register_write_index == NCO_FREQUENCY) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_frequency <= 32'd0;
    end else begin
      nco_frequency <= register_write_data;
    end
  end

  // the parser passes no index above NCO_RATE
  clock_gate u_rate_gate (
    .clk         (gated_clk),
    .enable      (register_write_valid & (register_write_index > NCO_FREQUENCY) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_rate <= 32'd0;
    end else begin
      nco_rate <= register_write_data;
    end
  end

  // TRACKING START
  // free-running clock, so that the pulse clears without a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_start <= 1'b0;
    end else begin
      track_start <= register_write_valid & (register_write_index == CONTROL) & register_write_data[0] & ~track_enable;
    end
  end

endmodule
