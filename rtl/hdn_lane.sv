// One accumulate lane: operand register, window weight and three 12 x 9 products
//
// The lane beside an SRAM takes its read data, or the raw delay line while that SRAM is being written.
// The prior lane takes the prior delay line on the same input and drops its weight at a prior break,
// while the lane that holds the center tap takes the center-plus-temporal weight instead.

module hdn_lane #(
  parameter int PRIOR_LANE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             active,
  input  logic             weight_load,
  input  logic [8:0]       weight_in,
  input  logic             is_center_in,
  input  logic             prior_break,
  input  logic [8:0]       break_weight_in,
  input  logic             operand_load,
  input  logic             select_raw,
  input  logic             force_zero,
  input  logic [35:0]      sram_data,
  input  logic [35:0]      raw_data,
  output logic [2:0][19:0] product
);

  logic lane_clk;

  hdn_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // window weight
  logic [8:0] weight_q;
  logic       center_q;
  logic [8:0] weight_next;
  logic       center_next;

  always_comb begin
    center_next = weight_load ? is_center_in : center_q;
    weight_next = weight_load ? weight_in : weight_q;
    if (prior_break) begin
      if (PRIOR_LANE != 0) begin
        weight_next = '0;
      end else if (center_next) begin
        weight_next = break_weight_in;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      weight_q <= '0;
      center_q <= 1'b0;
    end else begin
      weight_q <= weight_next;
      center_q <= center_next;
    end
  end

  // operand select
  // Only an AND-OR gate lies between the SRAM read data and operand_q, because this path is the block's
  // critical one. The select terms are formed from the controls alone, ahead of the data.
  logic        take_data;
  logic        take_sram;
  logic        take_raw;
  logic [35:0] operand_q;

  always_comb begin
    take_data = operand_load & ~force_zero & ~rst;
    take_raw = take_data & select_raw & (PRIOR_LANE == 0);
    take_sram = take_data & ~take_raw;
  end

  always_ff @(posedge lane_clk) begin
    operand_q <= (sram_data & {36{take_sram}}) | (raw_data & {36{take_raw}});
  end

  // products
  logic [2:0][19:0] product_q;

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < 3; i++) begin
      product_q[i] <= 20'(operand_q[12 * i +: 12]) * 20'(weight_q);
    end
  end

  // The weights of a window add up to 256, so no lane weight exceeds it and every product fits 20 bits. A scan
  // shift leaves its data in the registers until the next reset, so the check waits for that reset.
`ifndef SYNTHESIS
  logic scan_data_held;

  always_ff @(posedge clk) begin
    scan_data_held <= scan_en | (scan_data_held & ~rst);
  end

  always_ff @(posedge clk) begin
    if (!rst && !scan_en && !scan_data_held) begin
      assert (weight_q <= 9'd256);
    end
  end
`endif

  assign product = product_q;

endmodule
