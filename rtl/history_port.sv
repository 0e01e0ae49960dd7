// Dwell history in two single-port RAMs on one address, with the packet readback.
module history_port #(
  parameter int PLAN_DEPTH = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // dwell record to store, one cycle after its estimate
  input  logic         estimate_valid,
  input  logic         dwell_record_valid,
  input  logic [126:0] dwell_record,

  // readback request
  input  logic         readback_start,
  input  logic [$clog2(PLAN_DEPTH)-1:0] readback_address,
  input  logic [$clog2(PLAN_DEPTH)-1:0] readback_last,
  output logic         readback_busy,

  // readback records to the output
  input  logic         readback_take,
  input  logic         readback_held,
  output logic         readback_valid,
  output logic [126:0] readback_record,

  // history RAMs, shared address
  output logic         phase_enable,
  output logic         timing_enable,
  output logic         history_write,
  output logic [$clog2(PLAN_DEPTH)-1:0] history_address,
  output logic [63:0]  phase_write_data,
  output logic [63:0]  timing_write_data,
  input  logic [63:0]  phase_read_data,
  input  logic [63:0]  timing_read_data
);

  localparam int ENTRY_BITS = $clog2(PLAN_DEPTH);

  // 512-word macros take two cycles to read, and a readback record one more
  localparam int READ_CYCLES = (PLAN_DEPTH > 256) ? 2 : 1;
  localparam int FLIGHT_LAST = READ_CYCLES + 2;

  logic [ENTRY_BITS:0] fill;
  logic        scan_active;
  logic [ENTRY_BITS-1:0] scan_address;
  logic [ENTRY_BITS-1:0] scan_left;
  logic [ENTRY_BITS-1:0] record_address;
  logic [FLIGHT_LAST:0] read_flight;
  logic        scan_step;
  logic        written;
  logic        read_issue;
  logic [63:0] phase_capture;
  logic [63:0] timing_capture;
  logic [63:0] read_bus;
  logic        scan_clk;
  logic        address_load;
  logic        address_clk;
  logic        write_data_load;
  logic        write_data_clk;
  logic        fill_load;
  logic        fill_clk;
  logic        phase_word_clk;
  logic        timing_word_clk;
  logic        phase_capture_clk;
  logic        timing_capture_clk;
  logic [63:0] phase_word;
  logic [62:0] timing_word;

  // READBACK SCAN
  // The scan pauses while a dwell record is written, so that the fill count it
  // tests already holds that record. One read is in flight at a time. With
  // two-cycle reads it also pauses in the cycle of an estimate, since its
  // record would otherwise reach the RAMs at the edge after the read.
  assign written    = fill[ENTRY_BITS] | (scan_address < fill[ENTRY_BITS-1:0]);
  assign scan_step  = scan_active & ~dwell_record_valid & (read_flight == '0) & ~readback_valid
                    & ~((PLAN_DEPTH > 256) & estimate_valid);
  assign read_issue = scan_step & written;

  assign readback_busy = scan_active | (read_flight != '0) | readback_valid | readback_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
    end else if (readback_start) begin
      scan_active <= 1'b1;
    end else if (scan_step & (scan_left == '0)) begin
      scan_active <= 1'b0;
    end
  end

  clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (readback_start | scan_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_address <= '0;
      scan_left    <= '0;
    end else if (readback_start) begin
      scan_address <= readback_address;
      scan_left    <= readback_last;
    end else begin
      scan_address <= scan_address + ENTRY_BITS'(1);
      scan_left    <= scan_left - ENTRY_BITS'(1);
    end
  end

  // RAM REQUEST
  // A record writes both words in one cycle, so that records formed in
  // consecutive cycles each keep both. A history write goes ahead of a readback
  // read in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_enable  <= 1'b0;
      timing_enable <= 1'b0;
      history_write <= 1'b0;
    end else begin
      if (dwell_record_valid) begin
        phase_enable  <= 1'b1;
        timing_enable <= 1'b1;
        history_write <= 1'b1;
      end else begin
        phase_enable  <= read_issue;
        timing_enable <= read_issue;
        history_write <= 1'b0;
      end
    end
  end

  // the history address is the record's sequence number, whose ninth bit a
  // deep plan keeps in record bit 94
  if (PLAN_DEPTH > 256) begin : g_ninth_bit
    assign record_address = {dwell_record[94], dwell_record[15:8]};
  end else begin : g_eight_bits
    assign record_address = dwell_record[15:8];
  end

  // a read is issued only in a cycle without a write
  assign address_load = dwell_record_valid | read_issue;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_address <= '0;
    end else if (dwell_record_valid) begin
      history_address <= record_address;
    end else begin
      history_address <= scan_address;
    end
  end

  // write data of both RAMs
  assign write_data_load = dwell_record_valid;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_write_data  <= 64'd0;
      timing_write_data <= 64'd0;
    end else begin
      phase_write_data  <= dwell_record[126:63];
      timing_write_data <= {1'b1, dwell_record[62:0]};
    end
  end

  // FILL COUNT
  assign fill_load = dwell_record_valid & ~fill[ENTRY_BITS];

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + (ENTRY_BITS + 1)'(1);
    end
  end

  // READ DATA
  // Both capture registers load at the edge that captures the read, two
  // cycles after it is issued (three with two-cycle reads), so that a dwell
  // record written after the read finds no word still to be captured, and
  // hold the words until the readback record takes them.
  clock_gate u_phase_capture_gate (
    .clk         (clk),
    .enable      (read_flight[READ_CYCLES] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_capture_clk)
  );

  always_ff @(posedge phase_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_capture <= 64'd0;
    end else begin
      phase_capture <= phase_read_data;
    end
  end

  clock_gate u_timing_capture_gate (
    .clk         (clk),
    .enable      (read_flight[READ_CYCLES] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (timing_capture_clk)
  );

  always_ff @(posedge timing_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_capture <= 64'd0;
    end else begin
      timing_capture <= timing_read_data;
    end
  end

  // shared read bus: phase word, then timing word
  assign read_bus = read_flight[FLIGHT_LAST] ? timing_capture : phase_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight    <= '0;
      readback_valid <= 1'b0;
    end else begin
      read_flight <= {read_flight[FLIGHT_LAST-1:0], read_issue};
      if (read_flight[FLIGHT_LAST]) begin
        readback_valid <= 1'b1;
      end else if (readback_take) begin
        readback_valid <= 1'b0;
      end
    end
  end

  // READBACK RECORD
  clock_gate u_phase_word_gate (
    .clk         (clk),
    .enable      (read_flight[FLIGHT_LAST-1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_word_clk)
  );

  always_ff @(posedge phase_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_word <= 64'd0;
    end else begin
      phase_word <= read_bus;
    end
  end

  clock_gate u_timing_word_gate (
    .clk         (clk),
    .enable      (read_flight[FLIGHT_LAST] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (timing_word_clk)
  );

  always_ff @(posedge timing_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_word <= 63'd0;
    end else begin
      timing_word <= read_bus[62:0];
    end
  end

  assign readback_record = {timing_word, phase_word};

endmodule
