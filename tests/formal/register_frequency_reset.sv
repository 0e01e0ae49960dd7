module register_frequency_reset (
  input logic        rst_n,
  input logic [31:0] cfg_tdata,
  input logic        cfg_tvalid,
  input logic        cfg_tlast,
  input logic        host_write_grant,
  input logic        readback_busy
);

  logic        clk;
  logic        reset_n;
  logic        cfg_tready;
  logic        register_write_valid;
  logic [2:0]  register_write_index;
  logic [31:0] register_write_data;
  logic        host_write_valid;
  logic        host_write_gain;
  logic [7:0]  host_write_entry;
  logic [63:0] host_write_data;
  logic        readback_start;
  logic [7:0]  readback_address;
  logic [7:0]  readback_last;
  logic [3:0]  error_count;
  logic        track_enable;
  logic        pilot_enable;
  logic        track_start;
  logic [8:0]  plan_length;
  logic [16:0] threshold;
  logic [31:0] nco_phase;
  logic [31:0] nco_frequency;
  logic [31:0] nco_rate;
  logic [31:0] mutant_frequency;

  // one clock phase per solver step
  formal_clock u_clock (.clk(clk));

  // the block's reset, parser and register bank, wired as at the top
  reset_synchronizer u_reset_synchronizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .sync_rst_n (reset_n)
  );

  config_parser u_config_parser (
    .rst_n   (reset_n),
    .scan_en (1'b0),
    .*
  );

  register_bank u_register_bank (
    .rst_n   (reset_n),
    .scan_en (1'b0),
    .*
  );

  // MUTANT REGISTER
  // register_bank.sv:119 without its reset: the same gated clock and data
  always_ff @(posedge u_register_bank.frequency_clk)
    mutant_frequency <= register_write_data;

  // RESET
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // The word is read only through the predictor into sample_input's dwell
  // registers, which the same reset holds, so it must agree out of reset.
  always_comb
    if (started)
      assert (!reset_n || mutant_frequency == nco_frequency);

endmodule
