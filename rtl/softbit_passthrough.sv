// Soft-bit bus carried across the die through two register stages.
module softbit_passthrough #(
  parameter int WIDTH = 196
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] sb_in,
  output logic [WIDTH-1:0] sb_out
);

  logic [WIDTH-1:0] south_stage;
  logic [WIDTH-1:0] north_stage;

  // no reset: the bus is defined two cycles after it is driven
  always_ff @(posedge clk) begin
    south_stage <= sb_in;
    north_stage <= south_stage;
  end

  assign sb_out = north_stage;

endmodule
