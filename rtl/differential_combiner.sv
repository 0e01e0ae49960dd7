// Segment sums to RAM and the differential accumulation of each offset across segments.
module differential_combiner #(
  parameter int NUM_OFFSETS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dwell_start,
  input  logic        dump_request,
  input  logic [5:0]  dump_offset,
  input  logic [31:0] dump_sum,
  output logic        segment_write_enable,
  output logic [7:0]  segment_write_address,
  output logic [31:0] segment_write_data,
  output logic        segment_read_enable,
  output logic [7:0]  segment_read_address,
  input  logic [31:0] segment_read_data,
  output logic        difference_read_enable,
  output logic [5:0]  difference_read_offset,
  input  logic [31:0] difference_read_data,
  output logic        difference_write_enable,
  output logic [5:0]  difference_write_offset,
  output logic [31:0] difference_write_data,
  output logic        final_valid,
  output logic [5:0]  final_offset,
  output logic [31:0] final_difference,
  output logic [31:0] final_segment
);

  localparam logic [5:0] LAST_OFFSET = 6'(NUM_OFFSETS - 1);
  localparam logic [3:0] LAST_SEGMENT = 4'd9;

  // Segment sums stay within 19,548 in magnitude, so a product term stays within
  // 1458 and nine of them within 13,122: the saturation of the specification never
  // acts on Q or on D. The same bound keeps each product of a sum or difference of
  // components and a component within 31 bits.
  logic [3:0]         segment;
  logic               dump_valid;
  logic [5:0]         dump_stage_offset;
  logic [3:0]         dump_stage_segment;
  logic               read_valid;
  logic [5:0]         read_offset;
  logic [3:0]         read_segment;
  logic [31:0]        read_current;
  logic [31:0]        previous_word;
  logic signed [15:0] current_in_phase;
  logic signed [15:0] previous_in_phase;
  logic signed [15:0] previous_quadrature;
  logic               product_valid;
  logic [5:0]         product_offset;
  logic [3:0]         product_segment;
  logic [31:0]        product_current;
  logic signed [16:0] current_sum;
  logic signed [16:0] current_difference;
  logic signed [16:0] previous_difference;
  logic signed [30:0] common_product;
  logic signed [30:0] real_product;
  logic signed [30:0] imaginary_product;
  logic signed [31:0] real_sum;
  logic signed [31:0] imaginary_sum;
  logic               rounded_valid;
  logic [5:0]         rounded_offset;
  logic [3:0]         rounded_segment;
  logic [31:0]        rounded_current;
  logic signed [15:0] rounded_in_phase;
  logic signed [15:0] rounded_quadrature;
  logic [31:0]        difference_word;
  logic               update_valid;
  logic [3:0]         update_segment;
  logic               dump_clk;
  logic               read_clk;
  logic               product_clk;
  logic               rounded_clk;
  logic               update_clk;

  // round a product sum by 2^19, ties away from zero
  function automatic logic signed [15:0] round_product(input logic signed [31:0] value);
    logic round_up;
    round_up = value[18] & (~value[31] | (|value[17:0]));
    round_product = {{3{value[31]}}, value[31:19]} + {15'd0, round_up};
  endfunction

  // SEGMENT COUNT
  // dumps arrive in offset order, so the last offset closes a segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
    end else if (dwell_start) begin
      segment <= '0;
    end else if (dump_request && dump_offset == LAST_OFFSET) begin
      segment <= segment + 4'd1;
    end
  end

  // PREVIOUS SEGMENT READ
  // issued in the cycle the offset is selected, one cycle ahead of its sum
  assign segment_read_enable = dump_request & (segment != 4'd0);
  assign segment_read_address = {segment[1:0] - 2'd1, dump_offset};

  // DUMP STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= dump_request & ~dwell_start;
    end
  end

  // STAGE CLOCK GATES
  // Each stage's data registers load only when the stage before holds a dump,
  // and nothing reads them while their own valid flag is low. The gates are
  // open in reset, as the unit gates are.
  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_request | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (dump_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (read_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (product_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (rounded_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_stage_offset <= '0;
      dump_stage_segment <= '0;
    end else begin
      dump_stage_offset <= dump_offset;
      dump_stage_segment <= segment;
    end
  end

  assign segment_write_enable = dump_valid;
  assign segment_write_address = {dump_stage_segment[1:0], dump_stage_offset};
  assign segment_write_data = dump_sum;

  // READ CAPTURE
  // RAM data go straight into registers. The current word's pre-adds are
  // formed here from dump_sum, a cycle ahead of the multipliers, because the
  // RAM word arrives too late for logic in front of its register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= dump_valid & ~dwell_start;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset <= '0;
      read_segment <= '0;
      read_current <= '0;
      current_sum <= '0;
      current_difference <= '0;
      previous_word <= '0;
    end else begin
      read_offset <= dump_stage_offset;
      read_segment <= dump_stage_segment;
      read_current <= dump_sum;
      current_sum <= signed'(dump_sum[15:0]) + signed'(dump_sum[31:16]);
      current_difference <= signed'(dump_sum[31:16]) - signed'(dump_sum[15:0]);
      previous_word <= segment_read_data;
    end
  end

  // DIFFERENCE READ
  // timed so that D arrives with the rounded product
  assign difference_read_enable = read_valid & (read_segment > 4'd1);
  assign difference_read_offset = read_offset;

  // PRODUCTS
  // S(k, j) times the conjugate of S(k, j - 1) with three multipliers:
  // aI (bI - bQ) + bQ (aI + aQ) and aI (bI - bQ) + bI (aQ - aI), so that only
  // one pre-add falls on the RAM word
  assign current_in_phase = read_current[15:0];
  assign previous_in_phase = previous_word[15:0];
  assign previous_quadrature = previous_word[31:16];
  assign previous_difference = previous_in_phase - previous_quadrature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_valid & ~dwell_start;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_offset <= '0;
      product_segment <= '0;
      product_current <= '0;
      common_product <= '0;
      real_product <= '0;
      imaginary_product <= '0;
    end else begin
      product_offset <= read_offset;
      product_segment <= read_segment;
      product_current <= read_current;
      common_product <= current_in_phase * previous_difference;
      real_product <= previous_quadrature * current_sum;
      imaginary_product <= previous_in_phase * current_difference;
    end
  end

  // ROUNDED PRODUCT
  assign real_sum = 32'(common_product) + 32'(real_product);
  assign imaginary_sum = 32'(common_product) + 32'(imaginary_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= product_valid & ~dwell_start;
    end
  end

  always_ff @(posedge rounded_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_offset <= '0;
      rounded_segment <= '0;
      rounded_current <= '0;
      rounded_in_phase <= '0;
      rounded_quadrature <= '0;
      difference_word <= '0;
    end else begin
      rounded_offset <= product_offset;
      rounded_segment <= product_segment;
      rounded_current <= product_current;
      rounded_in_phase <= round_product(real_sum);
      rounded_quadrature <= round_product(imaginary_sum);
      difference_word <= difference_read_data;
    end
  end

  // DIFFERENCE UPDATE
  // segment 1 starts D, later segments add to it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= rounded_valid & ~dwell_start;
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_segment <= '0;
      final_offset <= '0;
      final_segment <= '0;
      difference_write_data <= '0;
    end else begin
      update_segment <= rounded_segment;
      final_offset <= rounded_offset;
      final_segment <= rounded_current;
      if (rounded_segment == 4'd1) begin
        difference_write_data <= {rounded_quadrature, rounded_in_phase};
      end else begin
        difference_write_data[15:0] <= difference_word[15:0] + rounded_in_phase;
        difference_write_data[31:16] <= difference_word[31:16] + rounded_quadrature;
      end
    end
  end

  assign difference_write_enable = update_valid & (update_segment != 4'd0);
  assign difference_write_offset = final_offset;
  assign final_valid = update_valid & (update_segment == LAST_SEGMENT);
  assign final_difference = difference_write_data;

endmodule
