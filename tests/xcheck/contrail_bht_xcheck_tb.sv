module contrail_bht_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 7.14;

  // SCHEDULE, IN CYCLES
  // The run starts with rst_n high for three cycles, so every register holds
  // an unknown value when the reset falls. The reset is held for the
  // specification's minimum of four cycles. The block takes samples from the
  // second cycle after the release on, and the first dwell starts there.
  localparam int RESET_CYCLE   = 3;
  localparam int RESET_LENGTH  = 4;
  localparam int RELEASE_CYCLE = RESET_CYCLE + RESET_LENGTH;
  localparam int FIRST_CYCLE   = RELEASE_CYCLE + 2;

  // cycles from one dwell start to the next; the last figure is the tail
  localparam int DWELL_LENGTHS [8] = '{1300, 1300, 450, 1300, 1300, 1300, 1300, 1300};

  // PACKET HEADERS
  localparam logic [7:0] WRITE_REGISTER = 8'h01;
  localparam logic [7:0] WRITE_STATE    = 8'h02;
  localparam logic [7:0] WRITE_GAIN     = 8'h03;
  localparam logic [7:0] READ_HISTORY   = 8'h04;

  // CONTROL OUTPUTS UNDER CHECK
  localparam int    CONTROLS = 5;
  localparam string CONTROL_NAMES [CONTROLS] = '{"cfg_tready", "rec_tvalid", "smp_out_tvalid", "smp_out_tuser", "scan_out"};
  localparam int    CONTROL_WIDTHS [CONTROLS] = '{1, 1, 1, 1, 8};

  // PORTS
  logic         clk;
  logic         rst_n;
  logic [19:0]  smp_in_tdata;
  logic         smp_in_tvalid;
  logic         smp_in_tuser;
  logic [31:0]  cfg_tdata;
  logic         cfg_tvalid;
  logic         cfg_tlast;
  wire          cfg_tready;
  wire  [23:0]  smp_out_tdata;
  wire          smp_out_tvalid;
  wire          smp_out_tuser;
  wire  [127:0] rec_tdata;
  wire          rec_tvalid;
  logic         rec_tready;
  logic [195:0] sb_in;
  wire  [195:0] sb_out;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

`ifdef CONTRAIL_BHT_512
  contrail_bht_512 dut (
`else
  contrail_bht dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_in_tdata   (smp_in_tdata),
    .smp_in_tvalid  (smp_in_tvalid),
    .smp_in_tuser   (smp_in_tuser),
    .cfg_tdata      (cfg_tdata),
    .cfg_tvalid     (cfg_tvalid),
    .cfg_tlast      (cfg_tlast),
    .cfg_tready     (cfg_tready),
    .smp_out_tdata  (smp_out_tdata),
    .smp_out_tvalid (smp_out_tvalid),
    .smp_out_tuser  (smp_out_tuser),
    .rec_tdata      (rec_tdata),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .sb_in          (sb_in),
    .sb_out         (sb_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RAM PROBES
  // bound by macro type, so that the RTL and the netlists share the bench
`ifdef CONTRAIL_BHT_512
  bind RM_IHPSG13_1P_512x64_c2_bm_bist ram_port_probe #(.WIDTH(64), .DEPTH(512)) u_probe (
`else
  bind RM_IHPSG13_1P_256x64_c2_bm_bist ram_port_probe #(.WIDTH(64)) u_probe (
`endif
    .clk        (A_CLK),
    .enable     (A_MEN),
    .write      (A_WEN),
    .read       (A_REN),
    .address    (A_ADDR),
    .write_data (A_DIN),
    .words      (i_SRAM_1P_behavioral_bm_bist.memory)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist ram_port_probe #(.WIDTH(32)) u_probe_a (
    .clk        (A_CLK),
    .enable     (A_MEN),
    .write      (A_WEN),
    .read       (A_REN),
    .address    (A_ADDR),
    .write_data (A_DIN),
    .words      (i_SRAM_2P_behavioral_bm_bist.mem_arr)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist ram_port_probe #(.WIDTH(32), .CHECK_START(1'b0)) u_probe_b (
    .clk        (B_CLK),
    .enable     (B_MEN),
    .write      (B_WEN),
    .read       (B_REN),
    .address    (B_ADDR),
    .write_data (B_DIN),
    .words      (i_SRAM_2P_behavioral_bm_bist.mem_arr)
  );

  // BENCH STATE
  logic [7:0]  values [CONTROLS];
  int          unknown_cycles [CONTROLS];
  int          first_unknown [CONTROLS] = '{-1, -1, -1, -1, -1};
  int          last_unknown [CONTROLS];
  logic [7:0]  unknown_scan_bits = '0;
  int          cycle;
  int          last_cycle;
  bit          checking;
  int          failures;
  int          ram_failures;
  longint      ram_writes;
  longint      ram_reads;
  longint      ram_unknown_writes;
  int          dwell_starts [$];
  logic [32:0] cfg_queue [$];
  int          cfg_batch_cycles [$];
  logic [32:0] cfg_batches [$][$];
  int          cfg_words_sent;
  int          cfg_words_total;
  int          samples_out;
  int          dwell_records;
  int          locked_records;
  int          aborted_records;
  int          readback_records;
  int          unknown_smp_data;
  int          unknown_smp_data_valid;
  int          unknown_rec_data;
  int          unknown_rec_data_valid;
  int          unknown_sb_out;
  bit          start_unknown;

  // FAILURES
  function void fail(string message);
    failures++;
    if (failures <= 20)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  function void fail_ram(string message);
    ram_failures++;
    fail(message);
  endfunction

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // CONFIGURATION PACKETS
  function automatic void add_packet(ref logic [32:0] batch [$], input logic [7:0] command,
                                     input logic [15:0] address, input logic [31:0] data [$]);
    batch.push_back({data.size() == 0, command, 8'(data.size()), address});
    foreach (data[index])
      batch.push_back({index == data.size() - 1, data[index]});
  endfunction

  function automatic logic [63:0] state_word(logic [11:0] window, logic [11:0] rate,
                                             logic [23:0] doppler, logic [15:0] phase);
    return {window, rate, doppler, phase};
  endfunction

  function automatic logic [63:0] gain_word(logic [12:0] gap, logic [2:0] format, logic [7:0] sosf_index,
                                            logic [9:0] pilot, logic [9:0] timing, logic [9:0] doppler,
                                            logic [9:0] phase);
    return {gap, format, sosf_index, pilot, timing, doppler, phase};
  endfunction

  task automatic plan_configuration();
    logic [32:0] batch [$];
    logic [63:0] states [2];
    logic [63:0] gains [2];

    // two plan entries, loaded before tracking is enabled
    states[0] = state_word(12'd8, 12'h001, 24'h000100, 16'h4000);
    states[1] = state_word(12'd20, 12'hfff, 24'hffff80, 16'hc000);
    gains[0] = gain_word(13'd1, 3'd1, 8'd3, 10'd128, 10'd512, 10'd256, 10'd512);
    gains[1] = gain_word(13'd2, 3'd2, 8'd5, 10'd64, 10'd256, 10'd512, 10'd768);

    // PLAN_LENGTH, THRESHOLD, NCO_PHASE, NCO_FREQUENCY, NCO_RATE
    add_packet(batch, WRITE_REGISTER, 16'd1, '{32'd2, 32'd0, 32'h12345678, 32'h00100000, 32'h00000010});
    add_packet(batch, WRITE_STATE, 16'd0, '{states[0][31:0], states[0][63:32], states[1][31:0], states[1][63:32]});
    add_packet(batch, WRITE_GAIN, 16'd0, '{gains[0][31:0], gains[0][63:32], gains[1][31:0], gains[1][63:32]});

    // CONTROL: tracking and pilot tracking on
    add_packet(batch, WRITE_REGISTER, 16'd0, '{32'd3});
    cfg_batch_cycles.push_back(FIRST_CYCLE);
    cfg_batches.push_back(batch);

    // history readback of addresses 0 to 7, only the written ones return
    batch = {};
    add_packet(batch, READ_HISTORY, 16'h0700, {});
    cfg_batch_cycles.push_back(FIRST_CYCLE + 3200);
    cfg_batches.push_back(batch);

    // a host write to an entry in use
    batch = {};
    add_packet(batch, WRITE_STATE, 16'd1, '{states[1][31:0], states[1][63:32]});
    cfg_batch_cycles.push_back(FIRST_CYCLE + 4500);
    cfg_batches.push_back(batch);

    // a shorter plan from the next dwell start on
    batch = {};
    add_packet(batch, WRITE_REGISTER, 16'd1, '{32'd1});
    cfg_batch_cycles.push_back(FIRST_CYCLE + 6000);
    cfg_batches.push_back(batch);

    foreach (cfg_batches[index])
      cfg_words_total += cfg_batches[index].size();
  endtask

  // INPUTS OF ONE CYCLE
  task automatic drive();
    bit dwell_start;

    rst_n = !(cycle >= RESET_CYCLE && cycle < RELEASE_CYCLE);

    dwell_start = dwell_starts.size() > 0 && dwell_starts[0] == cycle;
    if (dwell_start)
      void'(dwell_starts.pop_front());
    smp_in_tuser = dwell_start;
    smp_in_tvalid = dwell_start || (cycle % 97 != 50);
    smp_in_tdata = $urandom();

    sb_in = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};

    // a stall of the record output in every 2,000 cycles
    rec_tready = !(cycle % 2000 >= 1500 && cycle % 2000 < 1800);

    while (cfg_batch_cycles.size() > 0 && cfg_batch_cycles[0] == cycle) begin
      for (int index = 0; index < cfg_batches[0].size(); index++)
        cfg_queue.push_back(cfg_batches[0][index]);
      void'(cfg_batch_cycles.pop_front());
      void'(cfg_batches.pop_front());
    end
    cfg_tvalid = cfg_queue.size() > 0;
    {cfg_tlast, cfg_tdata} = cfg_queue.size() > 0 ? cfg_queue[0] : 33'd0;
  endtask

  // CHECKS OF ONE CYCLE
  task automatic check();
    // the start must be unknown, or the run proves nothing
    if (cycle == 0) begin
      if (cfg_tready === 1'bx && rec_tvalid === 1'bx && smp_out_tvalid === 1'bx)
        start_unknown = 1;
      else
        fail($sformatf("start not unknown: cfg_tready %b, rec_tvalid %b, smp_out_tvalid %b",
                       cfg_tready, rec_tvalid, smp_out_tvalid));
    end

    // low while the reset is asserted and through its release
    if (cycle >= RESET_CYCLE && cycle < FIRST_CYCLE) begin
      if (cfg_tready !== 1'b0 || rec_tvalid !== 1'b0 || smp_out_tvalid !== 1'b0)
        fail($sformatf("in reset: cfg_tready %b, rec_tvalid %b, smp_out_tvalid %b",
                       cfg_tready, rec_tvalid, smp_out_tvalid));
    end

    if (!checking)
      return;

    // CONTROL OUTPUTS
    values[0] = cfg_tready;
    values[1] = rec_tvalid;
    values[2] = smp_out_tvalid;
    values[3] = smp_out_tuser;
    values[4] = scan_out;
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      if ($isunknown(values[output_index])) begin
        unknown_cycles[output_index]++;
        if (first_unknown[output_index] < 0)
          first_unknown[output_index] = cycle;
        last_unknown[output_index] = cycle;
        if (unknown_cycles[output_index] <= 3)
          fail($sformatf("%s is %s", CONTROL_NAMES[output_index], CONTROL_WIDTHS[output_index] == 1
                         ? $sformatf("%b", values[output_index][0]) : $sformatf("%b", values[output_index])));
        else
          failures++;
      end
    end
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if ($isunknown(scan_out[bit_index]))
        unknown_scan_bits[bit_index] = 1'b1;

    // DATA OUTPUTS, FOR INFORMATION
    if ($isunknown(smp_out_tdata)) begin
      unknown_smp_data++;
      if (smp_out_tvalid === 1'b1)
        unknown_smp_data_valid++;
    end
    if ($isunknown(rec_tdata)) begin
      unknown_rec_data++;
      if (rec_tvalid === 1'b1)
        unknown_rec_data_valid++;
    end
    if ($isunknown(sb_out))
      unknown_sb_out++;

    // HANDSHAKES
    if (smp_out_tvalid === 1'b1)
      samples_out++;
    if (cfg_tvalid && cfg_tready === 1'b1) begin
      void'(cfg_queue.pop_front());
      cfg_words_sent++;
    end
    if (rec_tvalid === 1'b1 && rec_tready) begin
      $display("cycle %0d: record %h", cycle, rec_tdata);
      if (rec_tdata[127] === 1'b1)
        readback_records++;
      else begin
        dwell_records++;
        if (rec_tdata[16] === 1'b1)
          locked_records++;
        if (rec_tdata[17] === 1'b1)
          aborted_records++;
      end
    end
  endtask

  // RUN
  initial begin
    int start;

    // every input known from the first instant
    rst_n = 1'b1;
    smp_in_tdata = '0;
    smp_in_tvalid = 1'b0;
    smp_in_tuser = 1'b0;
    cfg_tdata = '0;
    cfg_tvalid = 1'b0;
    cfg_tlast = 1'b0;
    rec_tready = 1'b1;
    sb_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    start = FIRST_CYCLE;
    foreach (DWELL_LENGTHS[index]) begin
      if (index < $size(DWELL_LENGTHS) - 1)
        dwell_starts.push_back(start);
      start += DWELL_LENGTHS[index];
    end
    last_cycle = start;
    plan_configuration();

    for (cycle = 0; cycle < last_cycle; cycle++) begin
      @(posedge clk);
      #1;
      checking = cycle >= RELEASE_CYCLE;
      drive();
      @(negedge clk);
      check();
    end

    // SUMMARY
    $display("release in cycle %0d, first dwell start in cycle %0d, last cycle %0d", RELEASE_CYCLE, FIRST_CYCLE, last_cycle - 1);
    $display("configuration words accepted  %0d of %0d", cfg_words_sent, cfg_words_total);
    $display("output samples                %0d", samples_out);
    $display("dwell records                 %0d (locked %0d, aborted %0d)", dwell_records, locked_records, aborted_records);
    $display("readback records              %0d", readback_records);
    $display("RAM accesses                  %0d writes, %0d reads", ram_writes, ram_reads);
    $display("control output  unknown cycles  first unknown  last unknown");
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      string name;
      name = CONTROL_NAMES[output_index];
      while (name.len() < 14)
        name = {name, " "};
      if (unknown_cycles[output_index] == 0)
        $display("%s  %14d  %13s  %12s", name, 0, "-", "-");
      else
        $display("%s  %14d  %13d  %12d", name, unknown_cycles[output_index],
                 first_unknown[output_index], last_unknown[output_index]);
    end
    if (unknown_scan_bits != 0)
      $display("scan_out bits ever unknown: %b", unknown_scan_bits);
    $display("information, cycles with an unknown bit after the release:");
    $display("  smp_out_tdata               %0d (%0d with smp_out_tvalid high)", unknown_smp_data, unknown_smp_data_valid);
    $display("  rec_tdata                   %0d (%0d with rec_tvalid high)", unknown_rec_data, unknown_rec_data_valid);
    $display("  sb_out                      %0d", unknown_sb_out);
    $display("  RAM writes of unknown data  %0d", ram_unknown_writes);

    // the run must have exercised what it checks
    if (cfg_words_sent != cfg_words_total)
      fail("configuration packets not all accepted");
    if (samples_out == 0)
      fail("no output sample");
    if (dwell_records == 0)
      fail("no dwell record");

    if (failures == 0 && start_unknown) begin
      $display("PASS four-state reset check: no control output unknown in %0d cycles after the release",
               last_cycle - RELEASE_CYCLE);
      $finish;
    end
    $error("four-state reset check failed");
    $display("FAIL four-state reset check: %0d faults, %0d of them at RAM ports", failures, ram_failures);
    $finish;
  end

endmodule
