// Map of each SRAM macro onto its box without the clock pin, under the macro's own instance name

module fakeram7_2048x39 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input         clk;
  input         ce_in;
  input         we_in;
  input  [10:0] addr_in;
  input  [38:0] wd_in;
  output [38:0] rd_out;

  hdn_sram_pins _TECHMAP_REPLACE_ (
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );
endmodule
