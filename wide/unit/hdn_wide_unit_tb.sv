// Unit testbench of the wide-memory line buffer, driven through the whole block

module hdn_wide_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hdn_model_pkg::*;

  localparam int LANES = 9;
  localparam int RAW_LANE = 8;
  localparam int FIRST_OPERAND = 11;
  localparam int LAST_OPERAND = FIRST_OPERAND + WORDS - 1;
  localparam int CHECK_DELAY = 20;
  localparam int HISTORY = 64;
  localparam int REPORTED_MISMATCHES = 10;
  localparam int MAX_STREAMS = 64;

  typedef bit [95:0][11:0] histogram_t;

  typedef enum int {
    END_FLUSH,
    END_SHORT_FLUSH,
    END_NONE,
    END_CUT_BY_GAP,
    END_EARLY_HEADER,
    END_STRAY_WORD,
    END_BAD_TAG
  } ending_t;

  // Design under test
  logic clk;
  logic rst_n;
  logic raw_tvalid;
  logic [38:0] raw_tdata;
  logic prior_tvalid;
  logic [38:0] prior_tdata;
  logic filt_tvalid;
  logic [38:0] filt_tdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  inanga_hdn dut (
    .clk(clk),
    .rst_n(rst_n),
    .raw_tvalid(raw_tvalid),
    .raw_tdata(raw_tdata),
    .prior_tvalid(prior_tvalid),
    .prior_tdata(prior_tdata),
    .filt_tvalid(filt_tvalid),
    .filt_tdata(filt_tdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Line buffer outputs and lane operands
  logic [LANES-1:0][35:0] operand;
  logic [8:0][6:0] tap_peak;
  logic [8:0][11:0] tap_amplitude;
  logic [8:0] tap_inside;
  logic [LANES-1:0][3:0] lane_tap;

  assign operand[0] = dut.u_lane_0.operand_q;
  assign operand[1] = dut.u_lane_1.operand_q;
  assign operand[2] = dut.u_lane_2.operand_q;
  assign operand[3] = dut.u_lane_3.operand_q;
  assign operand[4] = dut.u_lane_4.operand_q;
  assign operand[5] = dut.u_lane_5.operand_q;
  assign operand[6] = dut.u_lane_6.operand_q;
  assign operand[7] = dut.u_lane_7.operand_q;
  assign operand[8] = dut.u_lane_8.operand_q;
  assign tap_peak = dut.u_line_buffer.tap_peak;
  assign tap_amplitude = dut.u_line_buffer.tap_amplitude;
  assign tap_inside = dut.u_line_buffer.tap_inside;
  assign lane_tap = dut.u_line_buffer.lane_tap;

  // Run settings
  string run_name;
  int seed;
  real period_ns = 0.941176;
  bit clock_armed = 1'b0;
  bit watchdog_armed = 1'b0;
  real watchdog_ns = 1.0e6;
  bit lanes_from_rtl;
  hdn_model model;
  typedef class hdn_unit_stimulus;
  hdn_unit_stimulus stimulus;

  // A window under comparison, with the last cycle that may still be compared
  typedef struct {
    hdn_window window;
    longint last_cycle;
    int lane_to_tap[LANES];
  } tracked_t;

  tracked_t tracked[$];

  // Results
  longint edge_number = 0;
  int windows_seen;
  int windows_finished;
  int windows_cut_by_reset;
  int wrap_windows;
  int operand_checks;
  int operand_nonzero;
  int header_checks;
  int compared_cycles;
  int operand_mismatches;
  int header_mismatches;
  int port_mismatches;
  int port_cycles;
  int taps_inside[LANES];
  logic actual_valid[HISTORY];
  logic [38:0] actual_data[HISTORY];

  // Stimulus: streams of several widths with gaps, configuration and flush packets, framing errors,
  // width changes and restarts
  class hdn_unit_stimulus;

    // One entry per cycle; entry i is sampled at rising edge i + 1
    bit lane_reset[$];
    bit lane_raw_valid[$];
    word_t lane_raw_data[$];
    bit lane_prior_valid[$];
    word_t lane_prior_data[$];
    int cursor;

    bit [31:0] random_state;
    int gap_percent;
    int reset_percent;
    int restart_percent;
    int pixels_sent;
    int streams;
    int planned[END_BAD_TAG + 1];
    int planned_width_changes;

    // Width the next start of frame takes, as far as the generator knows
    int pending_width;

    function new(int seed);
      random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B1);
      if (random_state == 0) random_state = 32'h1;
      cursor = 0;
      gap_percent = 50;
      reset_percent = 0;
      restart_percent = 40;
      pixels_sent = 0;
      streams = 0;
      pending_width = MAX_WIDTH;
      planned_width_changes = 0;
      foreach (planned[i]) planned[i] = 0;
    endfunction

    // xorshift32, independent of the simulator's seed
    function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // Stimulus lanes
    function void extend(int length);
      while (lane_reset.size() < length) begin
        lane_reset.push_back(1'b1);
        lane_raw_valid.push_back(1'b0);
        lane_raw_data.push_back('0);
        lane_prior_valid.push_back(1'b0);
        lane_prior_data.push_back('0);
      end
    endfunction

    function void raw(word_t data);
      extend(cursor + 1);
      lane_raw_valid[cursor] = 1'b1;
      lane_raw_data[cursor] = data;
      cursor++;
    endfunction

    function void idle(int cycles);
      cursor += cycles;
      extend(cursor);
    endfunction

    function void prior(int index, word_t data);
      extend(index + 1);
      lane_prior_valid[index] = 1'b1;
      lane_prior_data[index] = data;
    endfunction

    function void hold_reset(int index, int cycles);
      extend(index + cycles);
      for (int i = index; i < index + cycles; i++) lane_reset[i] = 1'b0;
    endfunction

    // Back to back or an idle gap of 1 to 40 cycles
    function void gap();
      if (chance(gap_percent)) idle(random_range(1, 40));
    endfunction

    function word_t junk_payload();
      return {3'd0, random_word()[3:0], random_word()};
    endfunction

    function word_t pixel_header(bit start_of_frame, bit start_of_line);
      word_t word;
      word = junk_payload();
      word[38:36] = TAG_PIXEL;
      word[20] = start_of_frame;
      word[19] = start_of_line;
      word[18:12] = random_word()[6:0];
      word[11:0] = random_word()[11:0];
      return word;
    endfunction

    // Counts over the whole 12-bit range, so that a word from another pixel or slot shows
    function histogram_t random_histogram();
      histogram_t counts;
      for (int b = 0; b < BINS; b++) counts[b] = random_word()[11:0];
      return counts;
    endfunction

    function word_t bin_word(histogram_t counts, int j);
      return {TAG_BIN, counts[3 * j + 2], counts[3 * j + 1], counts[3 * j]};
    endfunction

    // Prior packet for the raw header in cycle index
    function void send_prior(int index);
      histogram_t counts;
      counts = random_histogram();
      prior(index, pixel_header(1'b0, 1'b0));
      for (int j = 0; j < WORDS; j++) prior(index + 1 + j, bin_word(counts, j));
    endfunction

    // Pixel header and its first words bin words
    function void send_pixel(bit start_of_frame, bit start_of_line, int words = WORDS);
      histogram_t counts;
      send_prior(cursor);
      counts = random_histogram();
      raw(pixel_header(start_of_frame, start_of_line));
      for (int j = 0; j < words; j++) raw(bin_word(counts, j));
      pixels_sent++;
    endfunction

    function void send_flush(int words = WORDS);
      send_prior(cursor);
      raw({TAG_FLUSH, junk_payload()[35:0]});
      for (int j = 0; j < words; j++) raw({TAG_BIN, junk_payload()[35:0]});
    endfunction

    function void flush(int count);
      for (int i = 0; i < count; i++) begin
        send_flush();
        gap();
      end
    endfunction

    function void send_config(int width, int words = WORDS);
      hdn_config_t config_value;
      bit [35:0] payload[WORDS];
      config_value = '0;
      for (int class_index = 0; class_index < 4; class_index++) begin
        for (int e = 0; e < 16; e++) config_value.range_table[class_index][e] = random_word()[7:0];
        config_value.threshold[class_index] = chance(50) ? 12'(random_range(0, 2000)) : 12'd0;
      end
      config_value.width = width[7:0];
      config_value.bin_width = random_word()[11:0];
      config_value.offset = random_word()[15:0];
      encode_config(config_value, payload);
      raw({TAG_CONFIG, junk_payload()[35:0]});
      for (int k = 0; k < words; k++) raw({TAG_BIN, payload[k]});
      if (words == WORDS && width >= 3 && width <= MAX_WIDTH) pending_width = width;
    endfunction

    // Lines per frame and frames per stream: enough lines at every width for the rings of 51 places
    // to wrap (a line of 184 pixels puts 23 into each SRAM)
    function int frame_lines(int width);
      if (width <= 12) return random_range(2, 6);
      if (width <= 40) return random_range(2, 4);
      return random_range(2, 3);
    endfunction

    function int stream_frames(int width);
      if (width <= 40) return random_range(2, 4);
      return 2;
    endfunction

    // One stream at one width. An error or an unflushed end hands the next stream a restart.
    function void stream(int width, int next_width, ending_t ending, bit last);
      int frames;
      int error_frame;
      int error_pixel;
      bit stopped;

      if (pending_width != width) begin
        send_config(width);
        gap();
      end
      frames = stream_frames(width);
      error_frame = random_range(0, frames - 1);
      error_pixel = -1;
      stopped = 0;

      for (int f = 0; f < frames && !stopped; f++) begin
        int lines;
        int pixels;
        int restart_pixel;
        bit restarted;
        lines = frame_lines(width);
        pixels = width * lines;
        if (f == error_frame && ending >= END_CUT_BY_GAP) begin
          // Errors at line ends and starts, where the rows of four lines are in use, or anywhere
          if (chance(40)) error_pixel = width * random_range(1, lines - 1) + random_range(-1, 1);
          else error_pixel = random_range(0, pixels - 1);
        end

        // The next frame's start of frame may cut the last line at its end or its first two pixels, whose
        // windows border on the image's sides unlike the windows before them
        restart_pixel = -1;
        restarted = 0;
        if (f < frames - 1 && chance(restart_percent)) begin
          restart_pixel = chance(50) ? pixels - 1 : pixels - width + random_range(0, 1);
        end

        for (int i = 0; i < pixels && !stopped && !restarted; i++) begin
          int column;
          column = i % width;
          if (i == error_pixel) begin
            framing_error(ending, i == 0, column == 0, next_width);
            planned[ending]++;
            stopped = 1;
          end else if (i == restart_pixel) begin
            send_pixel(i == 0, column == 0, cut_words());
            if (chance(50)) idle(random_range(1, 3));
            restarted = 1;
          end else begin
            send_pixel(i == 0, column == 0);
            // The next stream's width is given only in the last frame, where the next start of frame takes it
            if (chance(3)) send_config((f == frames - 1 && chance(30)) ? next_width : width);
            gap();
          end
          if (reset_percent > 0 && i == pixels / 2 && !stopped && chance(reset_percent)) begin
            hold_reset((cursor > 60) ? cursor - random_range(0, 60) : cursor, random_range(1, 4));
            idle(random_range(3, 45));
            pending_width = MAX_WIDTH;
            stopped = 1;
          end
        end
      end

      if (stopped) return;
      if (last || ending == END_FLUSH) begin
        flush(width + 1 + random_range(0, 2));
      end else if (ending == END_SHORT_FLUSH) begin
        flush(random_range(1, width));
      end else if (next_width != width) begin
        // Width change without flush: the next start of frame is a framing error and restarts
        send_config(next_width);
        gap();
        planned_width_changes++;
      end
    endfunction

    // Words of a packet before it is cut: often none to two, where a restart header that follows at once
    // meets the cut packet's own schedule
    function int cut_words();
      return chance(40) ? random_range(0, 2) : random_range(0, WORDS - 1);
    endfunction

    // Framing error in place of the next pixel, whose marks are given. Half the time the next stream's width is
    // given first, so that its start of frame can follow the error at once.
    function void framing_error(ending_t ending, bit start_of_frame, bit start_of_line, int next_width);
      if (chance(50)) send_config(next_width);
      case (ending)
        END_CUT_BY_GAP: begin
          send_pixel(start_of_frame, start_of_line, cut_words());
          idle(chance(50) ? random_range(1, 3) : random_range(1, 40));
        end
        END_EARLY_HEADER: begin
          // Cut by the next stream's start of frame, which restarts at once, by a pixel that is dropped, or by
          // a configuration header
          case (random_range(0, 2))
            0: begin
              if (pending_width != next_width) send_config(next_width);
              send_pixel(start_of_frame, start_of_line, cut_words());
            end
            1: begin
              send_pixel(start_of_frame, start_of_line, cut_words());
              send_pixel(1'b0, 1'b0);
              gap();
            end
            default: begin
              send_pixel(start_of_frame, start_of_line, cut_words());
              send_config(next_width);
              gap();
            end
          endcase
        end
        END_STRAY_WORD: begin
          send_pixel(start_of_frame, start_of_line);
          if (chance(50)) idle(random_range(1, 40));
          raw({TAG_BIN, junk_payload()[35:0]});
          gap();
        end
        default: begin
          if (chance(60)) begin
            send_pixel(start_of_frame, start_of_line, cut_words());
            raw({3'(random_range(4, 7)), junk_payload()[35:0]});
            if (chance(50)) idle(random_range(1, 40));
          end else begin
            send_pixel(start_of_frame, start_of_line);
            if (chance(50)) idle(random_range(1, 40));
            raw({3'(random_range(4, 7)), junk_payload()[35:0]});
            gap();
          end
        end
      endcase
    endfunction

    // Streams over the widths given, in an order drawn from the seed. The errors, ends and width changes
    // take turns, so that a run of eight streams has each of them, and the last stream is flushed.
    function void build(int widths[$]);
      ending_t errors[4];
      ending_t ends[3];
      int error_turn;
      int end_turn;

      errors = '{END_CUT_BY_GAP, END_EARLY_HEADER, END_STRAY_WORD, END_BAD_TAG};
      ends = '{END_FLUSH, END_SHORT_FLUSH, END_NONE};
      error_turn = random_range(0, 3);
      end_turn = random_range(0, 2);
      widths.shuffle();

      hold_reset(0, random_range(3, 6));
      idle(random_range(6, 12));
      foreach (widths[i]) begin
        ending_t ending;
        bit last;
        last = (i == widths.size() - 1);
        if (last) begin
          ending = END_FLUSH;
        end else if (i % 2 == 1 || i == widths.size() - 2) begin
          ending = errors[error_turn % 4];
          error_turn++;
        end else begin
          ending = ends[end_turn % 3];
          end_turn++;
        end
        stream(widths[i], last ? widths[i] : widths[i + 1], ending, last);
        streams++;
      end
      idle(60);
    endfunction

  endclass

  // Lane s holds tap (s - t) mod 8 of the window centred on (r, x), with t = (x - 1 + 3 (r - 1)) mod 8
  function automatic void lane_taps(hdn_window window, output int lane_to_tap[LANES]);
    int top_left;
    top_left = (window.column - 1 + 3 * (window.row - 1)) % 8;
    if (top_left < 0) top_left += 8;
    for (int s = 0; s < 8; s++) lane_to_tap[s] = (s - top_left + 8) % 8;
    lane_to_tap[RAW_LANE] = 8;
  endfunction

  function automatic bit [35:0] tap_word(hdn_window window, int tap, int j);
    bit [35:0] word;
    word = '0;
    if (window.tap_inside[tap] && j < window.cut) begin
      for (int lane = 0; lane < 3; lane++) word[12 * lane +: 12] = model.ring_counts[window.slot[tap]][3 * j + lane];
    end
    return word;
  endfunction

  function automatic string where(tracked_t entry, longint cycle);
    return $sformatf("run %s cycle %0d window (%0d, %0d) header at cycle %0d, window cycle %0d", run_name, cycle,
                     entry.window.row, entry.window.column, entry.window.header_edge,
                     cycle - entry.window.header_edge);
  endfunction

  // Tap headers and lane map in cycle 1; the lane map is kept for the operands
  function automatic void check_headers(tracked_t entry, longint cycle, output int lane_map[LANES]);
    hdn_window window;
    int lane_to_tap[LANES];
    window = entry.window;
    lane_taps(window, lane_to_tap);
    for (int s = 0; s < LANES; s++) begin
      int expected_tap;
      expected_tap = lanes_from_rtl ? int'(lane_tap[s]) : lane_to_tap[s];
      lane_map[s] = expected_tap;
      header_checks++;
      if (lane_tap[s] !== 4'(expected_tap)) begin
        header_mismatches++;
        if (header_mismatches <= REPORTED_MISMATCHES) begin
          $display("MISMATCH lane map %s: lane %0d expected tap %0d, got %0d", where(entry, cycle), s, expected_tap,
                   lane_tap[s]);
        end
      end
    end
    for (int tap = 0; tap < 9; tap++) begin
      bit [6:0] peak;
      bit [11:0] amplitude;
      peak = window.tap_inside[tap] ? 7'(model.ring_peak[window.slot[tap]]) : 7'd0;
      amplitude = window.tap_inside[tap] ? 12'(model.ring_amplitude[window.slot[tap]]) : 12'd0;
      header_checks++;
      if (tap_inside[tap] !== window.tap_inside[tap] || tap_peak[tap] !== peak || tap_amplitude[tap] !== amplitude) begin
        header_mismatches++;
        if (header_mismatches <= REPORTED_MISMATCHES) begin
          $display("MISMATCH tap header %s: tap %0d expected inside %0b peak %0d amplitude %0d, got inside %b peak %0d amplitude %0d",
                   where(entry, cycle), tap, window.tap_inside[tap], peak, amplitude, tap_inside[tap], tap_peak[tap],
                   tap_amplitude[tap]);
        end
      end
    end
  endfunction

  // Operand registers of the eight SRAM lanes and the raw lane in cycle 11 + j, j = 0 to 31
  function automatic void check_operands(tracked_t entry, longint cycle);
    hdn_window window;
    int j;
    window = entry.window;
    j = int'(cycle - window.header_edge) - FIRST_OPERAND;
    for (int s = 0; s < LANES; s++) begin
      int tap;
      bit [35:0] expected;
      tap = entry.lane_to_tap[s];
      expected = (tap >= 0 && tap < 9) ? tap_word(window, tap, j) : 36'd0;
      operand_checks++;
      if (expected != 0) operand_nonzero++;
      if (operand[s] !== expected) begin
        operand_mismatches++;
        if (operand_mismatches <= REPORTED_MISMATCHES) begin
          $display("MISMATCH operand %s: lane %0d tap %0d bin word %0d (inside %0b, cut at %0d) expected %09h, got %09h",
                   where(entry, cycle), s, tap, j, (tap < 9) ? window.tap_inside[tap] : 1'b0, window.cut, expected,
                   operand[s]);
        end
      end
    end
  endfunction

  // Every tracked window in the cycle that is ending, before the inputs of its edge are applied
  function automatic void compare_cycle(longint cycle);
    bit any;
    any = 0;
    foreach (tracked[i]) begin
      longint offset;
      offset = cycle - tracked[i].window.header_edge;
      if (cycle > tracked[i].last_cycle) continue;
      if (offset == 1) begin
        int lane_map[LANES];
        check_headers(tracked[i], cycle, lane_map);
        tracked[i].lane_to_tap = lane_map;
        any = 1;
      end
      if (offset >= FIRST_OPERAND && offset <= LAST_OPERAND) begin
        check_operands(tracked[i], cycle);
        any = 1;
      end
    end
    if (any) compared_cycles++;
    while (tracked.size() != 0 && cycle - tracked[0].window.header_edge >= LAST_OPERAND) begin
      if (tracked[0].last_cycle >= tracked[0].window.header_edge + LAST_OPERAND) windows_finished++;
      else windows_cut_by_reset++;
      void'(tracked.pop_front());
    end
  endfunction

  // A window the model opened at this edge
  function automatic void track_new_window();
    tracked_t entry;
    hdn_window window;
    if (model.open_windows.size() == 0) return;
    window = model.open_windows[model.open_windows.size() - 1];
    if (window.header_edge != model.current_edge) return;
    entry.window = window;
    entry.last_cycle = window.header_edge + LAST_OPERAND;
    for (int s = 0; s < LANES; s++) entry.lane_to_tap[s] = -1;
    tracked.push_back(entry);
    windows_seen++;
    if (window.column == window.config_value.width - 1) wrap_windows++;
    for (int tap = 0; tap < 9; tap++) if (window.tap_inside[tap]) taps_inside[tap]++;
  endfunction

  // Reset sampled low at edge at: nothing in flight is compared after that edge
  function automatic void cut_by_reset(longint at);
    foreach (tracked[i]) begin
      if (tracked[i].last_cycle >= at) tracked[i].last_cycle = at - 1;
    end
  endfunction

  // Output port against the model, as the top-level bench compares it
  function automatic void check_port(longint at);
    bit known;
    bit valid;
    word_t data;
    model.expected(at, known, valid, data);
    model.release_edge(at);
    if (!known) return;
    port_cycles++;
    if (actual_valid[at % HISTORY] !== valid || actual_data[at % HISTORY] !== data) begin
      port_mismatches++;
      if (port_mismatches <= REPORTED_MISMATCHES) begin
        $display("MISMATCH port run %s cycle %0d: expected valid %0d data %010h, got valid %b data %010h", run_name, at,
                 valid, data, actual_valid[at % HISTORY], actual_data[at % HISTORY]);
      end
    end
  endfunction

  // Inputs for edge lane + 1, to the block and the model alike
  function automatic void apply(int lane);
    bit reset_level;
    bit raw_v;
    word_t raw_d;
    bit prior_v;
    word_t prior_d;
    reset_level = 1'b1;
    raw_v = 1'b0;
    raw_d = {stimulus.random_word()[6:0], stimulus.random_word()};
    prior_v = 1'b0;
    prior_d = {stimulus.random_word()[6:0], stimulus.random_word()};
    if (lane < stimulus.lane_reset.size()) begin
      reset_level = stimulus.lane_reset[lane];
      raw_v = stimulus.lane_raw_valid[lane];
      if (raw_v) raw_d = stimulus.lane_raw_data[lane];
      prior_v = stimulus.lane_prior_valid[lane];
      if (prior_v) prior_d = stimulus.lane_prior_data[lane];
    end
    rst_n = reset_level;
    raw_tvalid = raw_v;
    raw_tdata = raw_d;
    prior_tvalid = prior_v;
    prior_tdata = prior_d;
    scan_en = 1'b0;
    scan_in = 8'd0;
    if (!reset_level) cut_by_reset(lane + 1);
    model.step(reset_level, raw_v, raw_d, prior_v, prior_d);
    track_new_window();
  endfunction

  function automatic void finish_run();
    string reason;
    reason = "";
    if (operand_mismatches != 0) reason = $sformatf("%0d operand mismatches", operand_mismatches);
    if (header_mismatches != 0) reason = {reason, (reason == "") ? "" : ", ", $sformatf("%0d tap header mismatches", header_mismatches)};
    if (port_mismatches != 0) reason = {reason, (reason == "") ? "" : ", ", $sformatf("%0d output mismatches", port_mismatches)};
    if (windows_finished == 0 || operand_nonzero == 0) reason = {reason, (reason == "") ? "" : ", ", "no window compared"};
    if (tracked.size() != 0) reason = {reason, (reason == "") ? "" : ", ", "windows left open"};
    // Without resets every planned error and width change must have happened
    if (stimulus.reset_percent == 0) begin
      if ((stimulus.planned[END_CUT_BY_GAP] > 0 && model.errors[ERR_CUT] == 0)
          || (stimulus.planned[END_EARLY_HEADER] > 0 && model.errors[ERR_EARLY] == 0)
          || (stimulus.planned[END_STRAY_WORD] > 0 && model.errors[ERR_STRAY] == 0)
          || (stimulus.planned[END_BAD_TAG] > 0 && model.errors[ERR_BAD_TAG] == 0)
          || (stimulus.planned_width_changes > 0 && model.errors[ERR_WIDTH] == 0)) begin
        reason = {reason, (reason == "") ? "" : ", ", "a planned framing error or width change did not happen"};
      end
    end
    if (stimulus.reset_percent == 0 && model.windows_sent != windows_seen) begin
      reason = {reason, (reason == "") ? "" : ", ", $sformatf("model sent %0d windows, %0d tracked", model.windows_sent,
                                                                windows_seen)};
    end

    $display("UNIT run=%s seed=%0d streams=%0d pixels=%0d cycles=%0d compared_cycles=%0d", run_name, seed,
             stimulus.streams, stimulus.pixels_sent, edge_number, compared_cycles);
    $display("UNIT run=%s windows=%0d compared_whole=%0d cut_by_reset=%0d wraps=%0d cut=%0d operand_checks=%0d nonzero=%0d header_checks=%0d port_cycles=%0d",
             run_name, windows_seen, windows_finished, windows_cut_by_reset, wrap_windows, model.cut_windows,
             operand_checks, operand_nonzero, header_checks, port_cycles);
    $display("UNIT run=%s taps inside %0d %0d %0d %0d %0d %0d %0d %0d %0d", run_name, taps_inside[0], taps_inside[1],
             taps_inside[2], taps_inside[3], taps_inside[4], taps_inside[5], taps_inside[6], taps_inside[7],
             taps_inside[8]);
    $display("UNIT run=%s restarts=%0d errors cut=%0d early=%0d stray=%0d bad_tag=%0d marks=%0d width=%0d no_frame=%0d flush=%0d",
             run_name, model.restarts, model.errors[ERR_CUT], model.errors[ERR_EARLY], model.errors[ERR_STRAY],
             model.errors[ERR_BAD_TAG], model.errors[ERR_MARKS], model.errors[ERR_WIDTH], model.errors[ERR_NO_FRAME],
             model.errors[ERR_FLUSH]);
    $display("UNIT run=%s operand_mismatches=%0d header_mismatches=%0d port_mismatches=%0d", run_name,
             operand_mismatches, header_mismatches, port_mismatches);
    if (reason == "") begin
      $display("UNIT PASS run=%s", run_name);
    end else begin
      $display("UNIT FAIL run=%s: %s", run_name, reason);
      $error("unit bench failed");
    end
  endfunction

  initial begin : clock
    clk = 1'b0;
    wait (clock_armed);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : watchdog
    wait (watchdog_armed);
    #(watchdog_ns);
    $display("UNIT FAIL run=%s: watchdog at cycle %0d", run_name, edge_number);
    $fatal(1, "watchdog");
  end

  initial begin : main
    string width_list;
    int widths[$];
    int tail;
    int gap_percent;
    int reset_percent;

    if (!$value$plusargs("run=%s", run_name)) run_name = "unit";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("widths=%s", width_list)) width_list = "3,4,5,6,7,8,9,10";
    lanes_from_rtl = $test$plusargs("lanes_from_rtl");

    // comma-separated widths
    begin
      int value;
      value = -1;
      for (int i = 0; i <= width_list.len(); i++) begin
        if (i == width_list.len() || width_list[i] == ",") begin
          if (value >= 3 && value <= MAX_WIDTH) widths.push_back(value);
          else $fatal(1, "width list %s: width out of range", width_list);
          value = -1;
        end else if (width_list[i] >= "0" && width_list[i] <= "9") begin
          value = ((value < 0) ? 0 : 10 * value) + (width_list[i] - "0");
        end else begin
          $fatal(1, "width list %s: not a number", width_list);
        end
      end
    end

    model = new();
    stimulus = new(seed);
    if ($value$plusargs("gaps=%d", gap_percent)) stimulus.gap_percent = gap_percent;
    if ($value$plusargs("resets=%d", reset_percent)) stimulus.reset_percent = reset_percent;
    windows_seen = 0;
    windows_finished = 0;
    windows_cut_by_reset = 0;
    wrap_windows = 0;
    operand_checks = 0;
    operand_nonzero = 0;
    header_checks = 0;
    compared_cycles = 0;
    operand_mismatches = 0;
    header_mismatches = 0;
    port_mismatches = 0;
    port_cycles = 0;
    foreach (taps_inside[i]) taps_inside[i] = 0;
    for (int i = 0; i < HISTORY; i++) begin
      actual_valid[i] = 1'b0;
      actual_data[i] = '0;
    end

    stimulus.build(widths);
    $display("UNIT run=%s seed=%0d widths=%s: %0d stimulus cycles, %0d pixel packets, %0d streams", run_name, seed,
             width_list, stimulus.lane_reset.size(), stimulus.pixels_sent, stimulus.streams);

    watchdog_ns = (stimulus.lane_reset.size() + 400) * period_ns;
    watchdog_armed = 1;
    clock_armed = 1;

    edge_number = 1;
    apply(0);
    tail = 0;
    while (tail <= CHECK_DELAY + 8) begin
      @(negedge clk);
      edge_number++;
      actual_valid[edge_number % HISTORY] = filt_tvalid;
      actual_data[edge_number % HISTORY] = filt_tdata;
      compare_cycle(edge_number);
      apply(int'(edge_number - 1));
      if (edge_number > CHECK_DELAY) check_port(edge_number - CHECK_DELAY);
      if (edge_number > stimulus.lane_reset.size() && !model.busy() && tracked.size() == 0) tail++;
    end
    finish_run();
    $finish;
  end

endmodule
