// Checks of the gated SRAM clocks and of every load of SRAM read data, bound into hdn_line_buffer

module hdn_sram_clock_checks (
  input logic                 clk,
  input logic                 rst,
  input logic                 scan_en,
  input logic [8:0]           enable_q,
  input logic [8:0]           write_q,
  input logic [8:0]           sram_clk,
  input logic                 held_load,
  input logic                 held_wrap,
  input logic [1:0][1:0][8:0] held_source
);

  // Each lane's operand register takes the read data of the SRAM of its own index. The lanes and the operand
  // load stand beside the line buffer, so they are named upward from the block. The names stand here and not in
  // the bind's port list, where the simulator does not resolve them.
  logic       operand_load;
  logic [8:0] lane_take;

  assign operand_load = inanga_hdn.operand_load;
  assign lane_take = {inanga_hdn.u_lane_8.take_sram, inanga_hdn.u_lane_7.take_sram, inanga_hdn.u_lane_6.take_sram,
                      inanga_hdn.u_lane_5.take_sram, inanga_hdn.u_lane_4.take_sram, inanga_hdn.u_lane_3.take_sram,
                      inanga_hdn.u_lane_2.take_sram, inanga_hdn.u_lane_1.take_sram, inanga_hdn.u_lane_0.take_sram};

  // Held headers take the fetched words of the SRAMs that held_source selects. Outside a line wrap only
  // column step 1 is loaded.
  logic [8:0] header_source;

  assign header_source = held_wrap ? (held_source[0][0] | held_source[0][1] | held_source[1][0] | held_source[1][1])
                                   : (held_source[0][1] | held_source[1][1]);

  // A scan shift leaves its data in the registers until a reset has acted, so the checks and the counts that
  // they compare wait for that reset
  logic scan_data_held = 1'b0;
  logic checks_on;

  always @(posedge clk) begin
    scan_data_held <= (scan_en !== 1'b0) || (scan_data_held && rst !== 1'b1);
  end

  assign checks_on = (scan_en === 1'b0) && !scan_data_held;

  // run name as the sign-off bench writes it
  string run_name;

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    run_name = {"test=", test};
    if ($value$plusargs("seed=%d", seed)) run_name = $sformatf("%s,seed=%0d", run_name, seed);
    if ($test$plusargs("sensor_rate")) run_name = {run_name, ",sensor_rate"};
  end

  // tallies
  int cycles;
  int failures;
  int clock_checks;
  int read_checks;
  int header_loads;
  int enabled[9];
  int unknown[9];
  int gated_edges[9];
  int operand_takes[9];
  int header_takes[9];
  int masked_idle[9];

  initial begin
    cycles = 0;
    failures = 0;
    clock_checks = 0;
    read_checks = 0;
    header_loads = 0;
    for (int k = 0; k < 9; k++) begin
      enabled[k] = 0;
      unknown[k] = 0;
      gated_edges[k] = 0;
      operand_takes[k] = 0;
      header_takes[k] = 0;
      masked_idle[k] = 0;
    end
  end

  // SRAMs read at the previous edge
  logic [8:0] read_q;

  always @(posedge clk) begin
    cycles++;
    for (int k = 0; k < 9; k++) begin
      if (enable_q[k] === 1'b1 && checks_on) enabled[k]++;
      else if (enable_q[k] !== 1'b0 && enable_q[k] !== 1'b1) unknown[k]++;
    end
    read_q <= enable_q & ~write_q;
  end

  // Gated clocks: one rising edge in each clock period whose edge finds enable_q[k] high, none in the others.
  // Pulses are counted from one falling edge of clk to the next.
  for (genvar k = 0; k < 9; k++) begin : g_clock
    int   pulses = 0;
    logic enabled_at_edge;
    logic checked_at_edge = 1'b0;

    always @(posedge sram_clk[k]) begin
      pulses++;
      if (sram_clk[k] === 1'b1 && checks_on) gated_edges[k]++;
    end

    always @(posedge clk) begin
      enabled_at_edge = enable_q[k];
      checked_at_edge = checks_on && !$isunknown(enable_q[k]);
    end

    always @(negedge clk) begin
      if (checked_at_edge) begin
        clock_checks++;
        if (pulses != (enabled_at_edge ? 1 : 0)) begin
          failures++;
          $error("SRAM clock %0d: %0d rising edges in a cycle whose chip enable was %b", k, pulses, enabled_at_edge);
        end
      end
      pulses = 0;
    end
  end

  // Read data: a lane takes SRAM k's word, or a held header takes a fetched word, only in the cycle after a
  // read of that SRAM
  for (genvar k = 0; k < 9; k++) begin : g_read
    assert property (@(posedge clk) checks_on && lane_take[k] |-> $past(enable_q[k] & ~write_q[k]))
    else begin
      failures++;
      $error("lane %0d took the read data of SRAM %0d, which was not read at the edge before", k, k);
    end
  end

  assert property (@(posedge clk) checks_on && held_load |-> (header_source & ~$past(enable_q & ~write_q)) == 9'd0)
  else begin
    failures++;
    $error("held headers took fetched words of SRAMs %b, not all of them read at the edge before", header_source);
  end

  // Non-vacuity counts, and the SRAMs not read at the edge before while their lane loads an operand, whose
  // words the lane's select masks
  always @(posedge clk) begin
    if (checks_on) begin
      if (held_load === 1'b1) begin
        header_loads++;
        for (int k = 0; k < 9; k++) begin
          if (header_source[k]) begin
            header_takes[k]++;
            read_checks++;
          end
        end
      end
      for (int k = 0; k < 9; k++) begin
        if (lane_take[k] === 1'b1) begin
          operand_takes[k]++;
          read_checks++;
        end
        if (operand_load === 1'b1 && read_q[k] !== 1'b1) masked_idle[k]++;
      end
    end
  end

  final begin
    for (int k = 0; k < 9; k++) begin
      if (gated_edges[k] != enabled[k]) begin
        failures++;
        $error("SRAM clock %0d: %0d gated edges, %0d cycles with the chip enable high", k, gated_edges[k], enabled[k]);
      end
      $display("SRAM_EDGES run=%s sram=%0d enabled=%0d cycles=%0d unknown=%0d", run_name, k, enabled[k], cycles,
               unknown[k]);
      $display("SRAM_READS run=%s sram=%0d operand_takes=%0d header_takes=%0d masked_idle=%0d", run_name, k,
               operand_takes[k], header_takes[k], masked_idle[k]);
    end
    $display("SRAM_CHECKS run=%s failures=%0d clock_checks=%0d read_checks=%0d header_loads=%0d", run_name, failures,
             clock_checks, read_checks, header_loads);
  end

endmodule
