// SRAM macro without its clock pin, as a box for the line buffer proof

(* blackbox *)
module hdn_sram_pins (ce_in, we_in, addr_in, wd_in, rd_out);
  input         ce_in;
  input         we_in;
  input  [10:0] addr_in;
  input  [38:0] wd_in;
  output [38:0] rd_out;
endmodule
