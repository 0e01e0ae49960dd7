// Dwell history in two single-port RAMs on one address and write bus, with the packet readback.
module history_port (
  input  logic         clk,
  input  logic         rst_n,

  // dwell record to store
  input  logic         dwell_record_valid,
  input  logic [126:0] dwell_record,

  // readback request
  input  logic         readback_start,
  input  logic [7:0]   readback_address,
  input  logic [7:0]   readback_last,
  output logic         readback_busy,

  // readback records to the output
  input  logic         readback_take,
  input  logic         readback_held,
  output logic         readback_valid,
  output logic [126:0] readback_record,

  // history RAMs, shared address and write bus
  output logic         phase_enable,
  output logic         timing_enable,
  output logic         history_write,
  output logic [7:0]   history_address,
  output logic [63:0]  history_write_data,
  input  logic [63:0]  phase_read_data,
  input  logic [63:0]  timing_read_data
);

  logic        timing_due;
  logic [8:0]  fill;
  logic        scan_active;
  logic [7:0]  scan_address;
  logic [7:0]  scan_left;
  logic [3:0]  read_flight;
  logic        scan_step;
  logic        written;
  logic        read_issue;
  logic [63:0] phase_capture;
  logic [63:0] timing_capture;
  logic [63:0] read_bus;

  // READBACK SCAN
  // The scan pauses while a dwell record is written, so that the fill count it
  // tests already holds that record. One read is in flight at a time.
  assign written    = fill[8] | (scan_address < fill[7:0]);
  assign scan_step  = scan_active & ~dwell_record_valid & ~timing_due & (read_flight == 4'd0) & ~readback_valid;
  assign read_issue = scan_step & written;

  assign readback_busy = scan_active | (read_flight != 4'd0) | readback_valid | readback_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active  <= 1'b0;
      scan_address <= 8'd0;
      scan_left    <= 8'd0;
    end else if (readback_start) begin
      scan_active  <= 1'b1;
      scan_address <= readback_address;
      scan_left    <= readback_last;
    end else if (scan_step) begin
      scan_address <= scan_address + 8'd1;
      scan_left    <= scan_left - 8'd1;
      if (scan_left == 8'd0) begin
        scan_active <= 1'b0;
      end
    end
  end

  // RAM REQUEST
  // a history write goes ahead of a readback read in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_enable       <= 1'b0;
      timing_enable      <= 1'b0;
      history_write      <= 1'b0;
      history_address    <= 8'd0;
      history_write_data <= 64'd0;
      timing_due         <= 1'b0;
      fill               <= 9'd0;
    end else begin
      timing_due <= dwell_record_valid;
      if (dwell_record_valid) begin
        phase_enable       <= 1'b1;
        timing_enable      <= 1'b0;
        history_write      <= 1'b1;
        history_address    <= dwell_record[15:8];
        history_write_data <= dwell_record[126:63];
        if (~fill[8]) begin
          fill <= fill + 9'd1;
        end
      end else if (timing_due) begin
        phase_enable       <= 1'b0;
        timing_enable      <= 1'b1;
        history_write      <= 1'b1;
        history_write_data <= {1'b1, dwell_record[62:0]};
      end else begin
        phase_enable    <= read_issue;
        timing_enable   <= read_issue;
        history_write   <= 1'b0;
        if (read_issue) begin
          history_address <= scan_address;
        end
      end
    end
  end

  // READ DATA
  // captured at the macro pins on every cycle, since the outputs hold between reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_capture  <= 64'd0;
      timing_capture <= 64'd0;
    end else begin
      phase_capture  <= phase_read_data;
      timing_capture <= timing_read_data;
    end
  end

  // shared read bus: phase word, then timing word
  assign read_bus = read_flight[3] ? timing_capture : phase_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight     <= 4'd0;
      readback_valid  <= 1'b0;
      readback_record <= 127'd0;
    end else begin
      read_flight <= {read_flight[2:0], read_issue};
      if (read_flight[2]) begin
        readback_record[63:0] <= read_bus;
      end
      if (read_flight[3]) begin
        readback_record[126:64] <= read_bus[62:0];
        readback_valid          <= 1'b1;
      end else if (readback_take) begin
        readback_valid <= 1'b0;
      end
    end
  end

endmodule
