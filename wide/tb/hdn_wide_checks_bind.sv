// Schedule, SRAM clock and read-data checks in the wide line buffer

bind hdn_wide_line_buffer hdn_wide_checks u_wide_checks (
  .clk          (clk),
  .rst          (rst),
  .scan_en      (scan_en),
  .enable_q     (enable_q),
  .read_q       (read_q),
  .fetch_q      (fetch_q),
  .write_q      (write_q),
  .fetch_done_q (fetch_done_q),
  .held_load    (u_held_gate.enable)
);
