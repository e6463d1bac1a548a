// Four-state run: no unknown on the outputs once reset has acted, and scan shifts in mid-frame after which a
// reset brings back the outputs of the first run

module hdn_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.941176;
  localparam int WIDTH = 4;
  localparam int REPORTED = 5;
  localparam int SHIFTS = 3;

  logic        clk;
  logic        rst_n;
  logic        raw_tvalid;
  logic [38:0] raw_tdata;
  logic        prior_tvalid;
  logic [38:0] prior_tdata;
  logic        filt_tvalid;
  logic [38:0] filt_tdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  inanga_hdn dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .raw_tvalid   (raw_tvalid),
    .raw_tdata    (raw_tdata),
    .prior_tvalid (prior_tvalid),
    .prior_tdata  (prior_tdata),
    .filt_tvalid  (filt_tvalid),
    .filt_tdata   (filt_tdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Stimulus, one entry per cycle. Fields that the interface ignores stay unknown: idle data, scan_in outside
  // a shift, reserved header bits and the flush words. The outputs are judged after the entries that have
  // judged set.
  typedef struct {
    logic        reset_n;
    logic        raw_valid;
    logic [38:0] raw_data;
    logic        prior_valid;
    logic [38:0] prior_data;
    logic        shift;
    bit          judged;
    int          stream_at;
  } cycle_t;

  cycle_t plan[$];
  bit     judging;

  function automatic cycle_t idle_cycle(logic reset_n);
    cycle_t entry;
    entry.reset_n = reset_n;
    entry.raw_valid = 1'b0;
    entry.raw_data = 'x;
    entry.prior_valid = 1'b0;
    entry.prior_data = 'x;
    entry.shift = 1'b0;
    entry.judged = judging;
    entry.stream_at = -1;
    return entry;
  endfunction

  // rst_n low for four edges. The reset has acted from the second edge after the first that samples it low.
  function automatic void reset_pulse(logic reset_n);
    judging = 1'b0;
    for (int i = 0; i < 4; i++) begin
      plan.push_back(idle_cycle(reset_n));
      if (i == 1) judging = 1'b1;
    end
  endfunction

  // Scan shift with the stream stopped. The registers then hold scan data, and the outputs are not judged
  // until a reset has acted.
  function automatic void scan_shift(int cycles);
    cycle_t entry;
    judging = 1'b0;
    entry = idle_cycle(1'b1);
    entry.shift = 1'b1;
    repeat (cycles) plan.push_back(entry);
  endfunction

  function automatic void idle(int cycles);
    repeat (cycles) plan.push_back(idle_cycle(1'b1));
  endfunction

  function automatic void raw(logic [38:0] word);
    cycle_t entry;
    entry = idle_cycle(1'b1);
    entry.raw_valid = 1'b1;
    entry.raw_data = word;
    plan.push_back(entry);
  endfunction

  function automatic logic [35:0] bin_word(int seed, int j);
    logic [35:0] word;
    for (int lane = 0; lane < 3; lane++) begin
      int bin;
      int distance;
      bin = 3 * j + lane;
      distance = (bin > seed) ? bin - seed : seed - bin;
      word[12 * lane +: 12] = 12'((distance < 6) ? 600 - 100 * distance : (bin * 7 + seed) % 40);
    end
    return word;
  endfunction

  // Configuration: width 4, every class weighted, depth settings non-zero
  function automatic void configuration();
    raw({3'd2, 36'd0});
    for (int k = 0; k < 32; k++) begin
      logic [35:0] word;
      word = '0;
      if (k < 16) word = {4'd0, 8'(200 - 12 * k), 8'(210 - 12 * k), 8'(220 - 12 * k), 8'(230 - 12 * k)};
      if (k == 16) word = {12'd50, 12'd40, 12'd30};
      if (k == 17) word = {16'd0, 8'(WIDTH), 12'd20};
      if (k == 18) word = {8'd0, 16'd1200, 12'd2000};
      raw({3'd0, word});
    end
  endfunction

  // Pixel packet with its prior; words < 32 cuts it, prior_break < 32 ends the prior there
  function automatic void pixel(bit start_of_frame, bit start_of_line, int peak, int words = 32,
                                bit prior_present = 1, int prior_break = 32);
    int first;
    first = plan.size();
    raw({3'd1, 15'bx, start_of_frame, start_of_line, 7'(peak), 12'd900});
    for (int j = 0; j < words; j++) raw({3'd0, bin_word(peak, j)});
    while (plan.size() < first + 33) plan.push_back(idle_cycle(1'b1));
    if (!prior_present) return;
    plan[first].prior_valid = 1'b1;
    plan[first].prior_data = {3'd1, 15'bx, 2'bxx, 7'(peak + 1), 12'd700};
    for (int j = 0; j < prior_break; j++) begin
      plan[first + 1 + j].prior_valid = 1'b1;
      plan[first + 1 + j].prior_data = {3'd0, bin_word(peak + 2, j)};
    end
  endfunction

  function automatic void flush();
    raw({3'd3, 36'bx});
    repeat (32) raw({3'd0, 36'bx});
  endfunction

  function automatic void frame(int lines, int first_peak);
    for (int n = 0; n < lines * WIDTH; n++) begin
      pixel(n == 0, n % WIDTH == 0, first_peak + 5 * (n % 3) + n / WIDTH, 32, n != 6, (n == 9) ? 10 : 32);
    end
  endfunction

  // Checks, in the middle of the cycle after each edge
  int unknown_cycles;
  int judged_cycles;
  int first_words;
  int frame_words;
  int closing_words;
  int echo_headers;
  longint edge_count;

  always @(posedge clk) edge_count++;

  function automatic void check_outputs(bit count_words);
    judged_cycles++;
    if ($isunknown(filt_tvalid) || $isunknown(filt_tdata) || $isunknown(scan_out)) begin
      unknown_cycles++;
      if (unknown_cycles <= REPORTED) begin
        $display("UNKNOWN after edge %0d: filt_tvalid %b filt_tdata %h scan_out %b", edge_count, filt_tvalid,
                 filt_tdata, scan_out);
      end
    end else if (filt_tvalid && count_words) begin
      if (filt_tdata[38:36] == 3'd5 || filt_tdata[38:36] == 3'd6) first_words++;
      if (filt_tdata[38:36] == 3'd6) frame_words++;
      if (filt_tdata[38:36] == 3'd4) closing_words++;
      if (filt_tdata[38:36] == 3'd2) echo_headers++;
    end
  endfunction

  // Outputs of the first run's stream, which every later copy of the stream must repeat
  logic        first_valid[];
  logic [38:0] first_data[];
  int          compared_cycles;
  int          compared_words;
  int          mismatches;

  function automatic void compare_outputs(int at);
    compared_cycles++;
    if (filt_tvalid === 1'b1) compared_words++;
    if (filt_tvalid !== first_valid[at] || (first_valid[at] === 1'b1 && filt_tdata !== first_data[at])) begin
      mismatches++;
      if (mismatches <= REPORTED) begin
        $display("MISMATCH after edge %0d, stream cycle %0d: filt_tvalid %b filt_tdata %h, first run %b %h", edge_count,
                 at, filt_tvalid, filt_tdata, first_valid[at], first_data[at]);
      end
    end
  endfunction

  // Shifts in the frame of three lines, which starts at stream cycle 200: cycle of the stream at which each
  // begins, its length, and the idle cycles between its end and rst_n going low
  int shift_at[SHIFTS] = '{245, 370, 530};
  int shift_cycles[SHIFTS] = '{100, 300, 600};
  int shift_gap[SHIFTS] = '{1, 4, 12};

  // +no_reset leaves rst_n high at power-up, and +keep_reset_high_after_shifts after the shifts. Each must fail
  // the run.
  initial begin
    bit apply_reset;
    bit reset_after_shift;
    int stream_start;
    int stream_end;
    int shift_edges;
    apply_reset = !$test$plusargs("no_reset");
    reset_after_shift = !$test$plusargs("keep_reset_high_after_shifts");
    unknown_cycles = 0;
    judged_cycles = 0;
    first_words = 0;
    frame_words = 0;
    closing_words = 0;
    echo_headers = 0;
    compared_cycles = 0;
    compared_words = 0;
    mismatches = 0;
    shift_edges = 0;
    edge_count = 0;

    // Power-up with every input unknown, then rst_n low for four edges
    judging = 1'b0;
    repeat (2) begin
      cycle_t entry;
      entry = idle_cycle(1'bx);
      entry.raw_valid = 1'bx;
      entry.prior_valid = 1'bx;
      plan.push_back(entry);
    end
    reset_pulse(!apply_reset);
    idle(4);
    stream_start = plan.size();

    // Five pixels of a frame with the reset configuration, whose width of 184 comes from the pending
    // bank's reset value. A configuration follows, and a start of frame at column 5 is a framing error
    // that restarts the stream with width 4.
    pixel(1, 1, 30);
    for (int n = 1; n < 5; n++) pixel(0, 0, 30 + n);
    configuration();
    idle(2);

    // A frame of three lines with a missing and a broken prior, then a packet cut at word 10 that ends
    // the stream with a framing error
    frame(3, 20);
    pixel(0, 1, 50, 10);
    idle(40);

    // Stray word while waiting, then a frame of two lines and the flush
    raw({3'd0, 36'bx});
    idle(3);
    frame(2, 60);
    repeat (WIDTH + 1) flush();
    idle(80);
    stream_end = plan.size();
    for (int i = stream_start; i < stream_end; i++) plan[i].stream_at = i - stream_start;
    first_valid = new[stream_end - stream_start];
    first_data = new[stream_end - stream_start];

    // Each shift: a reset, the stream up to the shift, the shift, a reset and the whole stream again
    for (int k = 0; k < SHIFTS; k++) begin
      reset_pulse(1'b0);
      idle(4);
      for (int i = 0; i < shift_at[k]; i++) plan.push_back(plan[stream_start + i]);
      scan_shift(shift_cycles[k]);
      idle(shift_gap[k]);
      reset_pulse(!reset_after_shift);
      idle(4);
      for (int i = stream_start; i < stream_end; i++) plan.push_back(plan[i]);
    end

    // Entry i is sampled at edge i + 1
    foreach (plan[i]) begin
      rst_n = plan[i].reset_n;
      raw_tvalid = plan[i].raw_valid;
      raw_tdata = plan[i].raw_data;
      prior_tvalid = plan[i].prior_valid;
      prior_tdata = plan[i].prior_data;
      scan_en = plan[i].shift;
      scan_in = plan[i].shift ? 8'($urandom) : 8'bx;
      if (plan[i].shift) shift_edges++;
      @(negedge clk);
      if (edge_count == 1 && !$isunknown(filt_tvalid)) begin
        $fatal(1, "FOURSTATE FAIL: filt_tvalid is known before reset, so the run did not start unknown");
      end
      if (plan[i].judged) begin
        check_outputs(i < stream_end);
        if (plan[i].stream_at >= 0 && i < stream_end) begin
          first_valid[plan[i].stream_at] = filt_tvalid;
          first_data[plan[i].stream_at] = filt_tdata;
        end else if (plan[i].stream_at >= 0) begin
          compare_outputs(plan[i].stream_at);
        end
      end
    end

    $display("four-state run: outputs judged after %0d of %0d edges, %0d of them unknown", judged_cycles, edge_count,
             unknown_cycles);
    $display("four-state run: %0d output packets (%0d frame starts), %0d closing words, %0d configuration echoes",
             first_words, frame_words, closing_words, echo_headers);
    $display("four-state run: %0d shifts of %0d edges in all, %0d cycles and %0d output words compared with the first run, %0d differ",
             SHIFTS, shift_edges, compared_cycles, compared_words, mismatches);
    if (unknown_cycles != 0) begin
      $fatal(1, "FOURSTATE FAIL: unknown output after reset");
    end
    if (first_words != 16 || frame_words != 2 || closing_words != 16 || echo_headers != 1) begin
      $fatal(1, "FOURSTATE FAIL: expected 16 output packets, 2 frame starts, 16 closing words and 1 echo");
    end
    if (mismatches != 0 || compared_words == 0) begin
      $fatal(1, "FOURSTATE FAIL: outputs after a shift and reset differ from the first run");
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
