// Restoring divider for one tap weight: floor(256 * weight / divisor)
//
// The quotient is below 512 because the weight is part of the divisor, so only the last nine of the
// sixteen dividend bits need a step. We take three steps a cycle over three cycles, starting from
// weight >> 1 with weight[0] as the first bit shifted in, and shift three quotient bits in each cycle.
// A divisor of zero gives a meaningless quotient, which the caller discards.

module hdn_divider (
  input  logic        clk,
  input  logic        first,
  input  logic [7:0]  weight,
  input  logic [11:0] divisor,
  output logic [8:0]  quotient
);

  logic [11:0] remainder_q;
  logic [8:0]  quotient_q;

  logic [3:0][11:0] remainder;
  logic [2:0]       next_bit;
  logic [2:0][12:0] partial;
  logic [2:0][12:0] difference;
  logic [2:0]       quotient_bit;

  // three restoring steps
  assign remainder[0] = first ? {5'd0, weight[7:1]} : remainder_q;
  assign next_bit = {2'b00, first & weight[0]};

  for (genvar i = 0; i < 3; i++) begin : g_step
    assign partial[i] = {remainder[i], next_bit[i]};
    assign difference[i] = partial[i] - {1'b0, divisor};
    assign quotient_bit[i] = ~difference[i][12];
    assign remainder[i + 1] = quotient_bit[i] ? difference[i][11:0] : partial[i][11:0];
  end

  always_ff @(posedge clk) begin
    remainder_q <= remainder[3];
    quotient_q <= {quotient_q[5:0], quotient_bit[0], quotient_bit[1], quotient_bit[2]};
  end

  assign quotient = quotient_q;

endmodule
