// Checks of the wide line buffer's SRAM schedule, gated SRAM clocks and read data, bound into hdn_wide_line_buffer

module hdn_wide_checks (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic [7:0] enable_q,
  input logic [7:0] read_q,
  input logic [7:0] fetch_q,
  input logic [7:0] write_q,
  input logic [7:0] fetch_done_q,
  input logic       held_load
);

  localparam int SRAMS = 8;
  localparam int HISTORY = 64;

  // SRAM pins, gated clocks, row register loads, the raw port and the packets taken. They are named upward from
  // the block here, as the simulator does not resolve them in the bind's port list.
  logic [7:0]         sram_ce;
  logic [7:0]         sram_we;
  logic [7:0][255:0]  sram_wd;
  logic [7:0]         sram_clk;
  logic [7:0]         row_load;
  logic               raw_tvalid;
  logic [38:0]        raw_tdata;
  logic               packet_taken;
  logic               packet_pixel;

  `define WIDE_SRAM_PINS(k) \
    assign sram_ce[k] = inanga_hdn.u_line_buffer.u_sram_``k``.u_ram.ce_in; \
    assign sram_we[k] = inanga_hdn.u_line_buffer.u_sram_``k``.u_ram.we_in; \
    assign sram_wd[k] = inanga_hdn.u_line_buffer.u_sram_``k``.u_ram.wd_in; \
    assign sram_clk[k] = inanga_hdn.u_line_buffer.g_sram_clock[k].u_sram_gate.gated_clk; \
    assign row_load[k] = inanga_hdn.u_line_buffer.g_row[k].u_row_gate.enable;

  `WIDE_SRAM_PINS(0)
  `WIDE_SRAM_PINS(1)
  `WIDE_SRAM_PINS(2)
  `WIDE_SRAM_PINS(3)
  `WIDE_SRAM_PINS(4)
  `WIDE_SRAM_PINS(5)
  `WIDE_SRAM_PINS(6)
  `WIDE_SRAM_PINS(7)
  `undef WIDE_SRAM_PINS

  assign raw_tvalid = inanga_hdn.raw_tvalid;
  assign raw_tdata = inanga_hdn.raw_tdata;
  assign packet_taken = inanga_hdn.u_ingress.packet_take | inanga_hdn.u_ingress.packet_restart;
  assign packet_pixel = inanga_hdn.u_ingress.packet_pixel;

  // A scan shift leaves its data in the registers until a reset has acted, so the checks and the counts that
  // they compare wait for that reset
  logic scan_data_held = 1'b0;
  logic checks_on;

  always @(posedge clk) begin
    scan_data_held <= (scan_en !== 1'b0) || (scan_data_held && rst !== 1'b1);
  end

  assign checks_on = (scan_en === 1'b0) && !scan_data_held;

  // run name as the sign-off bench writes it, or the unit bench's
  string run_name;

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("run=%s", run_name)) begin
      if (!$value$plusargs("test=%s", test)) test = "workload";
      run_name = {"test=", test};
      if ($value$plusargs("seed=%d", seed)) run_name = $sformatf("%s,seed=%0d", run_name, seed);
      if ($test$plusargs("sensor_rate")) run_name = {run_name, ",sensor_rate"};
    end
  end

  // tallies
  int cycles = 0;
  int failures = 0;
  int clock_checks = 0;
  int role_checks = 0;
  int data_checks = 0;
  int enabled[SRAMS];
  int gated_edges[SRAMS];
  int reads[SRAMS];
  int fetches[SRAMS];
  int writes[SRAMS];
  int row_loads[SRAMS];
  int header_takes[SRAMS];

  initial begin
    for (int k = 0; k < SRAMS; k++) begin
      enabled[k] = 0;
      gated_edges[k] = 0;
      reads[k] = 0;
      fetches[k] = 0;
      writes[k] = 0;
      row_loads[k] = 0;
      header_takes[k] = 0;
    end
  end

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  // Gated clocks: one rising edge in each clock period whose edge finds enable_q[k] high, none in the others.
  // Pulses are counted from one falling edge of clk to the next.
  for (genvar k = 0; k < SRAMS; k++) begin : g_clock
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
          fail($sformatf("SRAM clock %0d: %0d rising edges in a cycle whose chip enable was %b", k, pulses,
                         enabled_at_edge));
        end
      end
      pulses = 0;
    end
  end

  // Packet cycles, counted from the header at the west pins (cycle 0), of the last stream packets taken, the
  // latest first. The ingress shows a taken header in cycle 1. A packet's accesses begin in its cycle 8, so an
  // access belongs to the latest packet in its cycle 8 or later; the packets after it were cut before making any.
  localparam int PACKETS = 4;

  int packet_cycle[PACKETS];
  bit packet_is_pixel[PACKETS];
  int packet_written[PACKETS];

  initial begin
    for (int i = 0; i < PACKETS; i++) begin
      packet_cycle[i] = -1;
      packet_is_pixel[i] = 1'b0;
      packet_written[i] = -1;
    end
  end

  function automatic int owner();
    for (int i = 0; i < PACKETS; i++) if (packet_cycle[i] >= 8) return i;
    return -1;
  endfunction

  // Raw port words by cycle, for the rows written
  bit          port_valid[HISTORY];
  logic [38:0] port_data[HISTORY];

  // Accesses of the cycle before, for the loads of read data
  logic [7:0] tap_read_before = '0;
  logic [7:0] fetch_before = '0;

  function automatic string role_names(bit read, bit fetch, bit write);
    string names;
    names = "";
    if (read) names = "read";
    if (fetch) names = (names == "") ? "fetch" : {names, " and fetch"};
    if (write) names = (names == "") ? "write" : {names, " and write"};
    return names;
  endfunction

  // Payloads q = 7 row to 7 row + 6 of the packet whose header was on the pins in cycle header_cycle, as far as
  // the packet had them; slots after payload 32 are zero
  function automatic void check_row(int k, int row, int header_cycle, logic [255:0] data);
    bit complete;
    complete = 1'b1;
    for (int q = 1; q <= 7 * row + 6 && q <= 32; q++) begin
      int at;
      at = (header_cycle + q) % HISTORY;
      if (!port_valid[at] || port_data[at][38:36] != 3'd0) complete = 1'b0;
    end
    for (int slot = 0; slot < 7; slot++) begin
      int q;
      logic [35:0] expected;
      q = 7 * row + slot;
      expected = (q <= 32) ? port_data[(header_cycle + q) % HISTORY][35:0] : 36'd0;
      if (q > 32 || complete) begin
        data_checks++;
        if (data[36 * slot +: 36] !== expected) begin
          fail($sformatf("SRAM %0d row %0d written with %09h in slot %0d, payload %0d of its packet is %09h", k, row,
                         data[36 * slot +: 36], slot, q, expected));
        end
      end
    end
    if (data[255:252] !== 4'd0) fail($sformatf("SRAM %0d row %0d written with bits 255 to 252 %b", k, row, data[255:252]));
  endfunction

  always @(posedge clk) begin
    logic [7:0] tap_read_now;
    logic [7:0] fetch_now;
    cycles++;
    tap_read_now = '0;
    fetch_now = '0;
    port_valid[cycles % HISTORY] = (raw_tvalid === 1'b1);
    port_data[cycles % HISTORY] = raw_tdata;
    for (int k = 0; k < SRAMS; k++) if (enable_q[k] === 1'b1 && checks_on) enabled[k]++;

    if (checks_on && rst === 1'b0) begin
      for (int k = 0; k < SRAMS; k++) begin
        int packet;
        int at;
        int written;
        bit pixel;
        bit read;
        bit fetch;
        bit write;

        packet = owner();
        at = (packet >= 0) ? packet_cycle[packet] : -1;
        pixel = (packet >= 0) && packet_is_pixel[packet];
        written = (packet >= 0) ? packet_written[packet] : -1;
        read = (read_q[k] === 1'b1);
        fetch = (fetch_q[k] === 1'b1);
        write = (write_q[k] === 1'b1);

        // One role a cycle, and the chip enable exactly when there is one
        role_checks++;
        if (int'(read) + int'(fetch) + int'(write) > 1) begin
          fail($sformatf("SRAM %0d: %s in one cycle", k, role_names(read, fetch, write)));
        end
        if ((enable_q[k] === 1'b1) != (read || fetch || write) || sram_ce[k] !== enable_q[k]
            || (sram_ce[k] === 1'b1 && sram_we[k] !== write_q[k])) begin
          fail($sformatf("SRAM %0d: chip enable %b and write %b for the roles %s", k, sram_ce[k], sram_we[k],
                         role_names(read, fetch, write)));
        end

        // Each role in its own cycles of the packet whose schedule runs
        if (read) begin
          reads[k]++;
          if (!(at inside {8, 14, 21, 28, 35})) fail($sformatf("SRAM %0d read in cycle %0d of its packet", k, at));
          else tap_read_now[k] = (sram_ce[k] === 1'b1 && sram_we[k] === 1'b0);
        end
        if (fetch) begin
          fetches[k]++;
          if (at != 9) fail($sformatf("SRAM %0d fetched a header in cycle %0d of its packet", k, at));
          else fetch_now[k] = (sram_ce[k] === 1'b1 && sram_we[k] === 1'b0);
        end

        // Every write of a pixel falls in cycle 10, 17, 24, 31 or 36 of its packet, so it ends by cycle 40, and
        // carries the payloads that the packet brought. One packet writes one SRAM.
        if (sram_ce[k] === 1'b1 && sram_we[k] === 1'b1) begin
          writes[k]++;
          if (at < 0 || !pixel) begin
            fail($sformatf("SRAM %0d written outside the schedule of a pixel packet", k));
          end else if (at > 40) begin
            fail($sformatf("SRAM %0d written in cycle %0d of its packet, after cycle 40", k, at));
          end else if (!(at inside {10, 17, 24, 31, 36})) begin
            fail($sformatf("SRAM %0d written in cycle %0d of its packet, not in a write cycle", k, at));
          end else if (written >= 0 && written != k) begin
            fail($sformatf("SRAM %0d written in cycle %0d of a packet that wrote SRAM %0d", k, at, written));
          end else begin
            check_row(k, (at == 36) ? 4 : (at - 10) / 7, cycles - at, sram_wd[k]);
          end
          if (packet >= 0) packet_written[packet] = k;
        end

        // Read data: a row register loads only in the cycle after its SRAM's tap read, never after a fetch or a
        // write, and the held headers take only the words of SRAMs fetched in the cycle before
        if (row_load[k] === 1'b1) begin
          row_loads[k]++;
          if (!tap_read_before[k]) begin
            fail($sformatf("row register of SRAM %0d loaded in a cycle not after its tap's read%s", k,
                           fetch_before[k] ? " (after a header fetch)" : ""));
          end
        end
        if (held_load === 1'b1 && fetch_done_q[k] === 1'b1) begin
          header_takes[k]++;
          if (!fetch_before[k]) fail($sformatf("held headers took the read data of SRAM %0d, not fetched in the cycle before", k));
        end
      end
    end

    tap_read_before <= tap_read_now;
    fetch_before <= fetch_now;

    for (int i = 0; i < PACKETS; i++) begin
      if (rst === 1'b1) packet_cycle[i] = -1;
      else if (packet_cycle[i] >= 0) packet_cycle[i]++;
    end
    if (rst !== 1'b1 && packet_taken === 1'b1) begin
      for (int i = PACKETS - 1; i > 0; i--) begin
        packet_cycle[i] = packet_cycle[i - 1];
        packet_is_pixel[i] = packet_is_pixel[i - 1];
        packet_written[i] = packet_written[i - 1];
      end
      packet_cycle[0] = 2;
      packet_is_pixel[0] = (packet_pixel === 1'b1);
      packet_written[0] = -1;
    end
  end

  final begin
    int loads;
    int takes;
    loads = 0;
    takes = 0;
    for (int k = 0; k < SRAMS; k++) begin
      if (gated_edges[k] != enabled[k]) begin
        fail($sformatf("SRAM clock %0d: %0d gated edges, %0d cycles with the chip enable high", k, gated_edges[k],
                       enabled[k]));
      end
      loads += row_loads[k];
      takes += header_takes[k];
      $display("WIDE_SRAM run=%s sram=%0d enabled=%0d cycles=%0d reads=%0d fetches=%0d writes=%0d row_loads=%0d header_takes=%0d",
               run_name, k, enabled[k], cycles, reads[k], fetches[k], writes[k], row_loads[k], header_takes[k]);
    end
    $display("WIDE_CHECKS run=%s failures=%0d clock_checks=%0d role_checks=%0d data_checks=%0d row_loads=%0d header_takes=%0d",
             run_name, failures, clock_checks, role_checks, data_checks, loads, takes);
  end

endmodule
