// Two-stage reset synchronizer, asserted at once and released on the clock, bypassed in scan mode.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan mode hands the raw reset to every register
  assign sync_rst_n = scan_mode ? rst_n : stage2;

endmodule
