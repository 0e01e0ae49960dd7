module pilot_late_reset (
  input logic        rst_n,
  input logic        dwell_start,
  input logic [3:0]  dwell_tag,
  input logic [2:0]  dwell_pilot_format,
  input logic [9:0]  dwell_pilot_gain,
  input logic        sample_valid,
  input logic [15:0] sample_index,
  input logic [11:0] derotated_in_phase,
  input logic [11:0] derotated_quadrature,
  input logic        estimate_valid,
  input logic        estimate_armed,
  input logic [5:0]  estimate_offset,
  input logic [11:0] estimate_window_start
);

  logic              clk;
  logic              reset_n;
  logic [25:0]       correction;
  logic              correction_valid;
  logic [3:0]        correction_tag;
  logic signed [9:0] mutant_x_tenth;

  // one clock phase per solver step
  formal_clock u_clock (.clk(clk));

  // the tracker's reset comes through the block's synchronizer
  reset_synchronizer u_reset_synchronizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .sync_rst_n (reset_n)
  );

  pilot_tracker u_tracker (
    .rst_n   (reset_n),
    .scan_en (1'b0),
    .*
  );

  // MUTANT REGISTER
  // late_x_tenth without its reset (pilot_tracker.sv:495): the same stage clock and data
  always_ff @(posedge u_tracker.late_clk)
    mutant_x_tenth <= u_tracker.fourth_x_tenth;

  // RESET
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // late_x_tenth is read only by error, which the same reset holds, so it
  // must agree out of reset.
  always_comb
    if (started)
      assert (!reset_n || mutant_x_tenth == u_tracker.late_x_tenth);

endmodule
