// SOSF reference chips with segment flags, issued at the search window's on-time samples.
module sosf_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        dwell_start,
  input  logic [15:0] sample_index,
  input  logic        dwell_tracked,
  input  logic [11:0] dwell_window_start,
  input  logic [7:0]  dwell_sosf_index,
  output logic        reference_valid,
  output logic        reference_negate,
  output logic        reference_first,
  output logic        reference_last,
  output logic [1:0]  reference_rotation
);

  localparam logic [8:0] LAST_SYMBOL = 9'd269;
  localparam logic [4:0] LAST_POSITION = 5'd26;

  logic       running;
  logic       odd_sample;
  logic [8:0] symbol;
  logic [8:0] scrambler;
  logic [4:0] position;
  logic       window_begins;
  logic       chip_now;
  logic       symbol_load;
  logic       symbol_clk;
  logic       chip_bit;
  logic [2:0] window_count;
  logic [2:0] window_position;
  logic [5:0] entry;
  logic [5:0] entry_product_stage;
  logic [5:0] entry_sum_stage;

  // CHIP TIMING
  // offset 0 takes a chip on every second sample from the window start
  assign window_begins = dwell_tracked & (sample_index == {4'd0, dwell_window_start});
  assign chip_now = sample_valid & (running ? ~odd_sample : window_begins);

  // CHIP VALUE
  // Walsh-Hadamard row bit, descrambled. The chip (1 - 2b) j^(s mod 2) equals
  // (1 - 2b') j^s with b' = b xor s[1]; the j^s part is taken out of the samples.
  assign chip_bit = (^(dwell_sosf_index & symbol[7:0])) ^ scrambler[0];

  // SAMPLE ROTATION
  // sample m of the window is turned by (-j)^floor(m / 2), so that offset k sees
  // its chips' j^-s as one fixed turn, j^(k[2:1]), put back at the dump
  assign window_position = window_begins ? 3'd0 : window_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (sample_valid) begin
      window_count <= window_position + 3'd1;
    end
  end

  // SYMBOL STATE
  assign symbol_load = dwell_start | chip_now;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      symbol <= '0;
      scrambler <= 9'h1ff;
      position <= '0;
    end else if (dwell_start) begin
      running <= 1'b0;
      symbol <= '0;
      scrambler <= 9'h1ff;
      position <= '0;
    end else begin
      running <= (symbol != LAST_SYMBOL);
      symbol <= symbol + 9'd1;
      scrambler <= {scrambler[0] ^ scrambler[4], scrambler[8:1]};
      position <= (position == LAST_POSITION) ? 5'd0 : position + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_sample <= 1'b0;
    end else if (dwell_start) begin
      odd_sample <= 1'b0;
    end else if (chip_now) begin
      odd_sample <= 1'b1;
    end else if (sample_valid) begin
      odd_sample <= 1'b0;
    end
  end

  // ALIGNMENT WITH THE DEROTATED SAMPLE
  // three stages, as many as the complex multiplier has; a dwell start flushes them
  assign entry = {chip_now, chip_now & (chip_bit ^ symbol[1]), chip_now & (position == 5'd0),
                  chip_now & (position == LAST_POSITION), window_position[2:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_product_stage <= '0;
      entry_sum_stage <= '0;
      reference_valid <= 1'b0;
      reference_negate <= 1'b0;
      reference_first <= 1'b0;
      reference_last <= 1'b0;
      reference_rotation <= '0;
    end else if (dwell_start) begin
      entry_product_stage <= '0;
      entry_sum_stage <= '0;
      reference_valid <= 1'b0;
      reference_negate <= 1'b0;
      reference_first <= 1'b0;
      reference_last <= 1'b0;
      reference_rotation <= '0;
    end else begin
      entry_product_stage <= entry;
      entry_sum_stage <= entry_product_stage;
      {reference_valid, reference_negate, reference_first, reference_last, reference_rotation} <= entry_sum_stage;
    end
  end

endmodule
