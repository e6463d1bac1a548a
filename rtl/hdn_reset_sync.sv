// Two-flop reset synchronizer, asserting and releasing on the clock

module hdn_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst = ~sync_stage2;

endmodule
