// SRAM clock and read-data checks in every line buffer

bind hdn_line_buffer hdn_sram_clock_checks u_sram_clock_checks (
  .clk         (clk),
  .rst         (rst),
  .scan_en     (scan_en),
  .enable_q    (enable_q),
  .write_q     (write_q),
  .sram_clk    (sram_clk),
  .held_load   (u_held_gate.enable),
  .held_wrap   (held_wrap),
  .held_source (held_source)
);
