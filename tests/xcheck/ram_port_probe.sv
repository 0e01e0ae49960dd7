module ram_port_probe #(
  parameter int WIDTH       = 64,
  parameter int DEPTH       = 256,
  parameter bit CHECK_START = 1'b1
) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  input logic             read,
  input logic [$clog2(DEPTH)-1:0] address,
  input logic [WIDTH-1:0] write_data,
  input logic [WIDTH-1:0] words [DEPTH]
);

  // START STATE
  // the run is only worth something if every word begins unknown
  initial begin
    int known;
    #1;
    known = 0;
    for (int index = 0; index < DEPTH; index++)
      if (words[index] !== {WIDTH{1'bx}})
        known++;
    if (CHECK_START && known > 0)
      contrail_bht_xcheck_tb.fail_ram($sformatf("%m: %0d of %0d words known at the start", known, DEPTH));
  end

  // CONTROLS
  // The macro model takes an unknown enable as no access, so an unknown
  // enable would pass unseen at its outputs. It is checked here instead.
  always @(negedge clk) begin
    if (contrail_bht_xcheck_tb.checking) begin
      if ($isunknown(enable))
        contrail_bht_xcheck_tb.fail_ram($sformatf("%m: enable unknown"));
      else if (enable && $isunknown({write, read, address}))
        contrail_bht_xcheck_tb.fail_ram($sformatf("%m: write %b, read %b, address %b with the enable high",
                                                  write, read, address));
      else if (enable && write) begin
        contrail_bht_xcheck_tb.ram_writes++;
        if ($isunknown(write_data))
          contrail_bht_xcheck_tb.ram_unknown_writes++;
      end else if (enable)
        contrail_bht_xcheck_tb.ram_reads++;
    end
  end

endmodule
