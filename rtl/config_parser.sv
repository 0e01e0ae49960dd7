// Configuration packet parser with a two-word skid buffer behind a registered ready.
module config_parser (
  input  logic        clk,
  input  logic        rst_n,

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
  output logic [7:0]  host_write_entry,
  output logic [63:0] host_write_data,
  input  logic        host_write_grant,

  // history readback
  output logic        readback_start,
  output logic [7:0]  readback_address,
  output logic [7:0]  readback_last,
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

  // SKID BUFFER
  logic [32:0] slot0;
  logic [32:0] slot1;
  logic        slot0_valid;
  logic        slot1_valid;
  logic        accept;
  logic        pop;
  logic        stall;
  logic        slot0_kept;

  assign accept = cfg_tvalid & cfg_tready;

  // slot 0 still holds a word after this cycle's pop
  assign slot0_kept = pop ? slot1_valid : slot0_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0       <= 33'd0;
      slot1       <= 33'd0;
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      cfg_tready  <= 1'b0;
    end else begin
      if (accept & ~slot0_kept) begin
        slot0 <= {cfg_tlast, cfg_tdata};
      end else if (pop) begin
        slot0 <= slot1;
      end

      if (accept & slot0_kept) begin
        slot1 <= {cfg_tlast, cfg_tdata};
      end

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
      READ_HISTORY:   length_good = length == 8'd0;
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

  assign stall = host_write_valid & ~host_write_grant | (phase == HEADER) & (command == READ_HISTORY) & readback_busy;
  assign pop   = slot0_valid & ~stall;

  assign final_word = words_left == 8'd1;

  assign readback_start   = pop & (phase == HEADER) & (command == READ_HISTORY) & length_good;
  assign readback_address = word[7:0];
  assign readback_last    = word[15:8];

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
      words_left     <= 8'd0;
      register_index <= 3'd0;
      index_good     <= 1'b0;
      high_half      <= 1'b0;
    end else if (pop) begin
      case (phase)
        HEADER: begin
          words_left     <= length;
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
          words_left     <= words_left - 8'd1;
          register_index <= register_index + 3'd1;
          index_good     <= index_good & (register_index != 3'd5);
          if (word_last) begin
            phase <= HEADER;
          end else if (~index_good | final_word) begin
            phase <= DISCARD;
          end
        end
        ENTRIES: begin
          words_left <= words_left - 8'd1;
          high_half  <= ~high_half;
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

  // ERROR COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 4'd0;
    end else if (error & (error_count != 4'd15)) begin
      error_count <= error_count + 4'd1;
    end
  end

  // REGISTER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write_valid <= 1'b0;
      register_write_index <= 3'd0;
      register_write_data  <= 32'd0;
    end else begin
      register_write_valid <= pop & (phase == REGISTERS) & index_good;
      if (pop & (phase == REGISTERS)) begin
        register_write_index <= register_index;
        register_write_data  <= word;
      end
    end
  end

  // RAM WRITE REQUEST
  // the entry advances when the write is granted, since no word is taken while it waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write_valid <= 1'b0;
      host_write_gain  <= 1'b0;
      host_write_entry <= 8'd0;
      host_write_data  <= 64'd0;
    end else begin
      if (pop & (phase == HEADER)) begin
        host_write_gain  <= command == WRITE_GAIN;
        host_write_entry <= word[7:0];
      end else if (host_write_grant) begin
        host_write_entry <= host_write_entry + 8'd1;
      end

      if (pop & (phase == ENTRIES) & ~high_half) begin
        host_write_data[31:0] <= word;
      end

      if (pop & (phase == ENTRIES) & high_half) begin
        host_write_data[63:32] <= word;
        host_write_valid       <= 1'b1;
      end else if (host_write_grant) begin
        host_write_valid <= 1'b0;
      end
    end
  end

endmodule
