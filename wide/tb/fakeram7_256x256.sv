// Simulation model of the 256 x 256 SRAM for the derivative's own benches

// A read returns the old word in the next cycle. The kit's model ORs a write into the old word, so we model
// a plain write. A clock edge without an access (scan shift alone, the gate being closed otherwise) makes
// the read data unknown, and an unknown enable, write or address on an access makes the whole array unknown.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int word = 0; word < 256; word++) memory[word] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
