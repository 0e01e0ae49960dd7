(* blackbox *)
module formal_clock (output logic clk);
endmodule
