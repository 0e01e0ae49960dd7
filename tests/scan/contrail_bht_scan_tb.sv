module contrail_bht_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // shift mode clock
  localparam real PERIOD_NS = 20.0;
  localparam int  CHAINS    = 8;

  // bits of pattern seen past the chain length, and the least overlap that
  // the fault search takes as a match
  localparam int EXTRA_SHIFTS = 64;
  localparam int MATCH_BITS   = 32;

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

  // BENCH STATE
  int   lengths [CHAINS];
  bit   inverted [CHAINS];
  int   shifts;
  bit   pattern [CHAINS][];
  logic observed [CHAINS][];
  int   failures;

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // FAULT SEARCH
  // finds a stuck output, or the scan input and the shift count whose
  // pattern a failing scan output carries, to tell a crossed chain from a
  // short or broken one
  function automatic string explain(int chain);
    int steady;
    steady = shifts - 1;
    while (steady > 0 && observed[chain][steady - 1] === observed[chain][shifts - 1])
      steady--;
    if (shifts - steady >= 2 * MATCH_BITS)
      return $sformatf("stuck at %b from shift %0d", observed[chain][shifts - 1], steady);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 0; delay + MATCH_BITS <= shifts; delay++) begin
        bit matched [2];
        matched = '{1'b1, 1'b1};
        for (int cycle = delay; cycle < shifts; cycle++) begin
          for (int polarity = 0; polarity < 2; polarity++)
            if (observed[chain][cycle] !== (pattern[source][cycle - delay] ^ polarity[0]))
              matched[polarity] = 1'b0;
          if (!matched[0] && !matched[1])
            break;
        end
        for (int polarity = 0; polarity < 2; polarity++)
          if (matched[polarity])
            return $sformatf("carries scan_in[%0d] after %0d shifts%s", source, delay,
                             polarity ? ", inverted" : "");
      end
    end
    return "carries no scan input's pattern";
  endfunction

  // RUN
  initial begin
    int longest;

    // shift mode, the functional inputs held known
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    smp_in_tdata = '0;
    smp_in_tvalid = 1'b0;
    smp_in_tuser = 1'b0;
    cfg_tdata = '0;
    cfg_tvalid = 1'b0;
    cfg_tlast = 1'b0;
    rec_tready = 1'b0;
    sb_in = '0;

    // unknown until the pattern starts, so that the first known bit at a
    // scan output marks the chain length
    scan_in = 'x;

    // CHAIN LENGTHS FROM THE NETLIST TRACE
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), lengths[chain])) begin
        $error("no length for chain %0d", chain);
        $display("FAIL scan shift: chain lengths not given");
        $finish;
      end
      invert = 0;
      void'($value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert));
      inverted[chain] = invert[0];
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end

    // Each chain gets its own random pattern, so a crossed chain shows
    // another chain's bits. The pattern runs for twice the longest chain, so
    // that one full chain of it is seen at every output.
    shifts = 2 * longest + EXTRA_SHIFTS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      observed[chain] = new[shifts];
      for (int cycle = 0; cycle < shifts; cycle++)
        pattern[chain][cycle] = $urandom_range(1);
    end

    // SHIFT
    // scan_in is driven after each rising edge and scan_out read at the
    // falling edge, so the bit driven in cycle t is due at scan_out in
    // cycle t + L
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
    end

    // CHECK
    // Every flip-flop starts unknown and nothing resets it in shift mode, so
    // scan_out[i] must stay unknown for exactly L shifts and then give the
    // pattern of scan_in[i] bit for bit.
    $display("chain  length  first known  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int mismatches;
      string result;
      first_known = -1;
      mismatches = 0;
      for (int cycle = 0; cycle < shifts; cycle++) begin
        if (first_known < 0 && !$isunknown(observed[chain][cycle]))
          first_known = cycle;
        if (cycle >= lengths[chain]
            && observed[chain][cycle] !== (pattern[chain][cycle - lengths[chain]] ^ inverted[chain]))
          mismatches++;
      end
      if (mismatches == 0 && first_known == lengths[chain])
        result = "pass";
      else begin
        failures++;
        result = $sformatf("FAIL, %s", explain(chain));
      end
      $display("%5d  %6d  %11d  %10d  %s", chain, lengths[chain], first_known, mismatches, result);
    end

    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, %0d shifts, every pattern bit seen at its scan output", CHAINS, shifts);
      $finish;
    end
    $error("scan shift check failed");
    $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
