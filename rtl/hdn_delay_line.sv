// Valid-qualified delay line with one clock gate per data stage

module hdn_delay_line #(
  parameter int WIDTH  = 36,
  parameter int STAGES = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [WIDTH-1:0]             in_data,
  output logic [STAGES:1]              stage_valid,
  output logic [STAGES:1][WIDTH-1:0]   stage_data
);

  logic [STAGES:0]            valid_chain;
  logic [STAGES:0][WIDTH-1:0] data_chain;

  assign valid_chain[0] = in_valid;
  assign data_chain[0] = in_data;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_chain[STAGES:1] <= '0;
    end else begin
      valid_chain[STAGES:1] <= valid_chain[STAGES-1:0];
    end
  end

  // data stages, clocked only when a word moves in
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic stage_clk;

    hdn_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_chain[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge stage_clk) begin
      data_q <= data_chain[stage-1];
    end

    assign data_chain[stage] = data_q;
  end

  assign stage_valid = valid_chain[STAGES:1];
  assign stage_data = data_chain[STAGES:1];

endmodule
