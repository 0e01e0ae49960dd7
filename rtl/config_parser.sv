// Configuration packet parser with a two-word skid buffer behind a registered ready.
module config_parser #(
  parameter int PLAN_DEPTH = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration stream
  input  logic [31:0] cfg_tdata,
  input  logic        cfg_tvalid,
  input  logic        cfg_tlast,
  output logic        cfg_tready,

  // register writes
  output logic        register_write_valid,
  output logic [2:0]  register_write_index,
  output logic [31:0] register_write_data,

  // state and gain RAM writes
  output logic        host_write_valid,
  output logic        host_write_gain,
  output logic [$clog2(PLAN_DEPTH)-1:0] host_write_entry,
  output logic [63:0] host_write_data,
  input  logic        host_write_grant,

  // history readback
  output logic        readback_start,
  output logic [$clog2(PLAN_DEPTH)-1:0] readback_address,
  output logic [$clog2(PLAN_DEPTH)-1:0] readback_last,
  input  logic        readback_busy,

  output logic [3:0]  error_count
);

  localparam logic [7:0] WRITE_REGISTER = 8'h01;
  localparam logic [7:0] WRITE_STATE    = 8'h02;
  localparam logic [7:0] WRITE_GAIN     = 8'h03;
  localparam logic [7:0] READ_HISTORY   = 8'h04;

  localparam logic [1:0] HEADER    = 2'd0;
  localparam logic [1:0] REGISTERS = 2'd1;
  localparam logic [1:0] ENTRIES   = 2'd2;
  localparam logic [1:0] DISCARD   = 2'd3;

  localparam int ENTRY_BITS = $clog2(PLAN_DEPTH);

  // SKID BUFFER
  logic [32:0] slot0;
  logic [32:0] slot1;
  logic        slot0_valid;
  logic        slot1_valid;
  logic        accept;
  logic        pop;
  logic        stall;
  logic        slot0_kept;
  logic        slot0_take;
  logic        slot0_clk;
  logic        slot1_take;
  logic        slot1_clk;

  assign accept = cfg_tvalid & cfg_tready;

  // slot 0 still holds a word after this cycle's pop
  assign slot0_kept = pop ? slot1_valid : slot0_valid;

  assign slot0_take = accept & ~slot0_kept;
  assign slot1_take = accept & slot0_kept;

  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (slot0_take | pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  always_ff @(posedge slot0_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0 <= 33'd0;
    end else if (slot0_take) begin
      slot0 <= {cfg_tlast, cfg_tdata};
    end else begin
      slot0 <= slot1;
    end
  end

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (slot1_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot1_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1 <= 33'd0;
    end else begin
      slot1 <= {cfg_tlast, cfg_tdata};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      cfg_tready  <= 1'b0;
    end else begin
      slot0_valid <= slot0_kept | accept;
      slot1_valid <= ~pop & slot1_valid | accept & slot0_kept;

      // ready only when two more words would still fit
      cfg_tready <= ~slot0_valid | pop & ~slot1_valid;
    end
  end

  // HEADER DECODE
  logic [31:0] word;
  logic        word_last;
  logic [7:0]  command;
  logic [7:0]  length;
  logic        length_good;

  assign word      = slot0[31:0];
  assign word_last = slot0[32];
  assign command   = word[31:24];
  assign length    = word[23:16];

  always_comb begin
    case (command)
      WRITE_REGISTER: length_good = length != 8'd0;
      WRITE_STATE:    length_good = (length != 8'd0) & ~length[0];
      WRITE_GAIN:     length_good = (length != 8'd0) & ~length[0];
      READ_HISTORY:   length_good = (PLAN_DEPTH > 256) ? (length[7:2] == 6'd0) : (length == 8'd0);
      default:        length_good = 1'b0;
    endcase
  end

  // PACKET STATE
  logic [1:0] phase;
  logic [7:0] words_left;
  logic [2:0] register_index;
  logic       index_good;
  logic       high_half;
  logic       final_word;
  logic       error;
  logic       count_load;
  logic       count_clk;

  assign stall = host_write_valid & ~host_write_grant | (phase == HEADER) & (command == READ_HISTORY) & readback_busy;
  assign pop   = slot0_valid & ~stall;

  assign final_word = words_left == 8'd1;

  assign readback_start   = pop & (phase == HEADER) & (command == READ_HISTORY) & length_good;
  // a deep plan's ninth address bits take the two low length bits
  if (PLAN_DEPTH > 256) begin : g_ninth_bits
    assign readback_address = {word[16], word[7:0]};
    assign readback_last    = {word[17], word[15:8]};
  end else begin : g_eight_bits
    assign readback_address = word[7:0];
    assign readback_last    = word[15:8];
  end

  // malformed packet found on this word
  always_comb begin
    error = 1'b0;
    if (pop) begin
      case (phase)
        HEADER: begin
          error = ~length_good | ~word_last & (command == READ_HISTORY) | word_last & (command != READ_HISTORY);
        end
        REGISTERS: begin
          error = ~index_good | word_last & ~final_word | ~word_last & final_word;
        end
        ENTRIES: begin
          error = word_last & ~final_word | ~word_last & final_word;
        end
        default: begin
          error = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= HEADER;
      register_index <= 3'd0;
      index_good     <= 1'b0;
      high_half      <= 1'b0;
    end else if (pop) begin
      case (phase)
        HEADER: begin
          register_index <= word[2:0];
          index_good     <= word[15:0] <= 16'd5;
          high_half      <= 1'b0;
          if (word_last) begin
            phase <= HEADER;
          end else if (~length_good | (command == READ_HISTORY)) begin
            phase <= DISCARD;
          end else if (command == WRITE_REGISTER) begin
            phase <= REGISTERS;
          end else begin
            phase <= ENTRIES;
          end
        end
        REGISTERS: begin
          register_index <= register_index + 3'd1;
          index_good     <= index_good & (register_index != 3'd5);
          if (word_last) begin
            phase <= HEADER;
          end else if (~index_good | final_word) begin
            phase <= DISCARD;
          end
        end
        ENTRIES: begin
          high_half <= ~high_half;
          if (word_last) begin
            phase <= HEADER;
          end else if (final_word) begin
            phase <= DISCARD;
          end
        end
        default: begin
          if (word_last) begin
            phase <= HEADER;
          end
        end
      endcase
    end
  end

  // WORD COUNT
  // a discarded packet runs to its cfg_tlast, so the count stands still there
  assign count_load = pop & (phase != DISCARD);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 8'd0;
    end else if (phase == HEADER) begin
      words_left <= length;
    end else begin
      words_left <= words_left - 8'd1;
    end
  end

  // ERROR COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 4'd0;
    end else if (error & (error_count != 4'd15)) begin
      error_count <= error_count + 4'd1;
    end
  end

  // REGISTER WRITE
  logic register_load;
  logic register_clk;

  assign register_load = pop & (phase == REGISTERS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write_valid <= 1'b0;
    end else begin
      register_write_valid <= register_load & index_good;
    end
  end

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write_index <= 3'd0;
      register_write_data  <= 32'd0;
    end else begin
      register_write_index <= register_index;
      register_write_data  <= word;
    end
  end

  // RAM WRITE REQUEST
  logic        header_pop;
  logic        entry_load;
  logic        entry_clk;
  logic        data_low_load;
  logic        data_low_clk;
  logic [31:0] data_low;
  logic        data_high_load;
  logic        data_high_clk;
  logic [31:0] data_high;

  assign header_pop     = pop & (phase == HEADER);
  assign entry_load     = header_pop | host_write_grant;
  assign data_low_load  = pop & (phase == ENTRIES) & ~high_half;
  assign data_high_load = pop & (phase == ENTRIES) & high_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write_valid <= 1'b0;
      host_write_gain  <= 1'b0;
    end else begin
      if (header_pop) begin
        host_write_gain <= command == WRITE_GAIN;
      end

      if (data_high_load) begin
        host_write_valid <= 1'b1;
      end else if (host_write_grant) begin
        host_write_valid <= 1'b0;
      end
    end
  end

  // the entry advances when the write is granted, since no word is taken while it waits
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write_entry <= '0;
    end else if (header_pop) begin
      host_write_entry <= word[ENTRY_BITS-1:0];
    end else begin
      host_write_entry <= host_write_entry + ENTRY_BITS'(1);
    end
  end

  clock_gate u_data_low_gate (
    .clk         (clk),
    .enable      (data_low_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_low_clk)
  );

  always_ff @(posedge data_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_low <= 32'd0;
    end else begin
      data_low <= word;
    end
  end

  clock_gate u_data_high_gate (
    .clk         (clk),
    .enable      (data_high_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_high_clk)
  );

  always_ff @(posedge data_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_high <= 32'd0;
    end else begin
      data_high <= word;
    end
  end

  assign host_write_data = {data_high, data_low};

endmodule
