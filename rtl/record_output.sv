// Dwell record assembly and the four-record output FIFO, with readback records at low priority.
module record_output #(
  parameter int PLAN_DEPTH = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // estimate of a tracked dwell
  input  logic         estimate_valid,
  input  logic         estimate_aborted,
  input  logic         estimate_locked,
  input  logic         estimate_armed,
  input  logic [5:0]   estimate_offset,
  input  logic [11:0]  estimate_window_start,
  input  logic [16:0]  estimate_metric,
  input  logic [31:0]  estimate_frequency,
  input  logic [31:0]  estimate_phase,
  input  logic [$clog2(PLAN_DEPTH)-1:0] dwell_entry,
  input  logic [3:0]   error_count,

  // dwell record to the history
  output logic         dwell_record_valid,
  output logic [126:0] dwell_record,

  // readback records from the history
  input  logic         readback_valid,
  input  logic [126:0] readback_record,
  output logic         readback_take,
  output logic         readback_held,

  // record stream
  output logic [127:0] rec_tdata,
  output logic         rec_tvalid,
  input  logic         rec_tready
);

  localparam int ENTRY_BITS = $clog2(PLAN_DEPTH);

  logic               gated_clk;
  logic               active;
  logic [ENTRY_BITS-1:0] sequence_number;
  logic [31:0]        frequency_field;
  logic [3:0]         lost_count;
  logic [3:0]         lost_next;
  logic [3:0][127:0]  fifo_data;
  logic [3:0]         fifo_valid;
  logic               pop;
  logic [3:0]         valid_shifted;
  logic               dwell_push;
  logic               push;
  logic [127:0]       push_data;
  logic [3:0]         load_held;
  logic [2:0]         load_shifted;
  logic               record_clk;
  logic [3:0]         entry_load;
  logic [3:0][127:0]  entry_data;
  logic [3:0]         entry_clk;

  // CLOCK GATE
  // Nothing here changes without an estimate, a record to place or a record on the
  // output. The gate is open in reset so that the registers clear at the first edge
  // in a simulation that starts in reset, where the reset has no falling edge.
  assign active = estimate_valid | dwell_record_valid | readback_valid | fifo_valid[0] | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RECORD ASSEMBLY
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_record_valid <= 1'b0;
    end else begin
      dwell_record_valid <= estimate_valid;
    end
  end

  clock_gate u_record_gate (
    .clk         (gated_clk),
    .enable      (estimate_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // A deep plan's ninth entry and sequence bits take the top two bits of the
  // frequency residual, which are copies of its sign.
  if (PLAN_DEPTH > 256) begin : g_ninth_bits
    assign frequency_field = {sequence_number[8], dwell_entry[8], estimate_frequency[29:0]};
  end else begin : g_eight_bits
    assign frequency_field = estimate_frequency;
  end

  // the window start is the only field that an aborted estimate still carries
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_record    <= 127'd0;
      sequence_number <= '0;
    end else begin
      dwell_record    <= {estimate_phase,
                          frequency_field,
                          estimate_metric,
                          estimate_window_start & {12{~estimate_aborted}},
                          estimate_offset,
                          error_count,
                          lost_next,
                          lost_next != 4'd0,
                          estimate_armed,
                          estimate_aborted,
                          estimate_locked,
                          sequence_number[7:0],
                          dwell_entry[7:0]};
      sequence_number <= sequence_number + ENTRY_BITS'(1);
    end
  end

  // FIFO
  // Entry 0 is the output register. A dwell record that finds four records held is
  // dropped. A readback record enters only an empty FIFO with no dwell record
  // waiting, so a dwell record waits behind at most one readback record. Both next
  // states, with and without a handshake, come from registers alone, and the
  // handshake only selects between them.
  assign pop           = fifo_valid[0] & rec_tready;
  assign valid_shifted = {1'b0, fifo_valid[3:1]};
  assign dwell_push    = dwell_record_valid & ~fifo_valid[3];
  assign readback_take = readback_valid & ~dwell_record_valid & ~fifo_valid[0];
  assign push          = dwell_push | readback_take;
  assign push_data     = dwell_record_valid ? {1'b0, dwell_record} : {1'b1, readback_record};

  // first free entry; a full FIFO takes no record, so a handshake never loads entry 3
  assign load_held[0]    = push & ~fifo_valid[0];
  assign load_shifted[0] = push & ~valid_shifted[0];
  for (genvar index = 1; index < 4; index++) begin : g_load_held
    assign load_held[index] = push & fifo_valid[index - 1] & ~fifo_valid[index];
  end
  for (genvar index = 1; index < 3; index++) begin : g_load_shifted
    assign load_shifted[index] = push & valid_shifted[index - 1] & ~valid_shifted[index];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= 4'd0;
    end else if (pop) begin
      fifo_valid <= valid_shifted | {1'b0, load_shifted};
    end else begin
      fifo_valid <= fifo_valid | load_held;
    end
  end

  // ENTRY GATES
  // An entry loads on a push into it, or on a handshake that shifts a valid
  // record down into it. The valid entries are always the lowest ones, so an
  // entry whose upper neighbour is valid can only take that neighbour's record.
  for (genvar index = 0; index < 3; index++) begin : g_entry_load
    assign entry_load[index] = pop ? (load_shifted[index] | fifo_valid[index + 1]) : load_held[index];
    assign entry_data[index] = fifo_valid[index + 1] ? fifo_data[index + 1] : push_data;
  end
  assign entry_load[3] = ~pop & load_held[3];
  assign entry_data[3] = push_data;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic [127:0] record;

    clock_gate u_entry_gate (
      .clk         (gated_clk),
      .enable      (entry_load[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        record <= 128'd0;
      end else begin
        record <= entry_data[index];
      end
    end

    assign fifo_data[index] = record;
  end

  // LOST RECORDS
  // A record assembled in the cycle in which the one before it meets the FIFO
  // takes the count with that record's outcome.
  always_comb begin
    lost_next = lost_count;
    if (dwell_record_valid) begin
      if (~fifo_valid[3]) begin
        lost_next = 4'd0;
      end else if (lost_count != 4'd15) begin
        lost_next = lost_count + 4'd1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= 4'd0;
    end else begin
      lost_count <= lost_next;
    end
  end

  assign rec_tdata     = fifo_data[0];
  assign rec_tvalid    = fifo_valid[0];
  assign readback_held = fifo_valid[0] & fifo_data[0][127];

endmodule
