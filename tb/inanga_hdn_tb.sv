// Top-level testbench of the histogram denoising block

module inanga_hdn_tb;

  import hdn_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Every output word is compared 20 cycles after it leaves the block. By then the model has seen all
  // the inputs that decide it, including an error on the header that follows the window's packet.
  localparam int CHECK_DELAY = 20;
  localparam int HISTORY = 64;
  localparam int SHAPES = 12;
  localparam int REPORTED_MISMATCHES = 8;

  typedef bit [95:0][11:0] histogram_t;

  typedef enum int {
    PRIOR_OK,
    PRIOR_NONE,
    PRIOR_BAD_HEADER,
    PRIOR_LATE,
    PRIOR_EARLY,
    PRIOR_GAP,
    PRIOR_BAD_WORD
  } prior_mode_t;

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

  // Run settings
  string test_name;
  int seed;
  real period_ns = 0.941176;
  bit clock_armed = 1'b0;
  bit watchdog_armed = 1'b0;
  real watchdog_ns = 1.0e6;
  hdn_model model;
  typedef class hdn_stimulus;
  hdn_stimulus stimulus;

  // Results
  int mismatches;
  int checked_cycles;
  int expected_packets;
  int seen_packets;
  int latency_errors;
  int latency_cycles;
  int line_start_windows;
  int frame_start_windows;
  longint first_output_edge;
  longint last_output_edge;
  longint edge_number = 0;
  logic actual_valid[HISTORY];
  logic [38:0] actual_data[HISTORY];

  // Stimulus generator and the runs
  class hdn_stimulus;

    // Stimulus, one entry per cycle; entry i is sampled at rising edge i + 1
    bit lane_reset[$];
    bit lane_raw_valid[$];
    word_t lane_raw_data[$];
    bit lane_prior_valid[$];
    word_t lane_prior_data[$];
    bit lane_prior_set[$];
    int cursor;

    // Generator state
    bit [31:0] random_state;
    int frame_width;
    int frame_row;
    int frame_column;
    int gap_percent;
    int gap_max;
    int long_gap_percent;
    int prior_fault_percent;
    bit prior_noise;
    bit junk_bits;
    bit toggle_scan;
    int scene_phase;
    int pixels_sent;
    bit [35:0] shape_words[SHAPES * 32 + 1];

    // Plan of the run
    int expected_windows;
    string content_problem;

    function new(int seed);
      random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
      if (random_state == 0) random_state = 32'h1;
      cursor = 0;
      gap_percent = 0;
      gap_max = 0;
      long_gap_percent = 0;
      prior_fault_percent = 0;
      prior_noise = 0;
      junk_bits = 0;
      toggle_scan = 0;
      scene_phase = 0;
      pixels_sent = 0;
      expected_windows = -1;
      content_problem = "";
    endfunction

    // Random numbers (xorshift32, independent of the simulator's own seed)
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
        lane_prior_set.push_back(1'b0);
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

    function void prior(int index, bit valid, word_t data);
      if (index < 0) return;
      extend(index + 1);
      lane_prior_valid[index] = valid;
      lane_prior_data[index] = valid ? data : '0;
      lane_prior_set[index] = 1'b1;
    endfunction

    // rst_n is sampled low at edges index + 1 to index + cycles
    function void hold_reset(int index, int cycles);
      extend(index + cycles);
      for (int i = index; i < index + cycles; i++) lane_reset[i] = 1'b0;
    endfunction

    function void fill_prior_noise();
      foreach (lane_prior_set[i]) begin
        if (!lane_prior_set[i] && prior_noise && chance(50)) begin
          lane_prior_valid[i] = 1'b1;
          lane_prior_data[i] = {random_word()[6:0], random_word()};
        end
      end
    endfunction

    // Words
    function word_t pixel_header(bit start_of_frame, bit start_of_line, int amplitude, int peak);
      word_t word;
      word = '0;
      if (junk_bits) word[35:21] = random_word()[14:0];
      word[38:36] = TAG_PIXEL;
      word[20] = start_of_frame;
      word[19] = start_of_line;
      word[18:12] = peak[6:0];
      word[11:0] = amplitude[11:0];
      return word;
    endfunction

    function word_t bin_word(histogram_t counts, int j);
      return {TAG_BIN, counts[3 * j + 2], counts[3 * j + 1], counts[3 * j]};
    endfunction

    function histogram_t make_histogram(int peak, int amplitude, int noise);
      histogram_t counts;
      int shape[5];
      shape = '{16, 11, 5, 2, 1};
      for (int b = 0; b < BINS; b++) begin
        int value;
        int distance;
        value = (noise > 0) ? random_range(0, noise) : 0;
        distance = (b > peak) ? b - peak : peak - b;
        if (distance < 5) value += amplitude * shape[distance] / 16;
        if (value > 4095) value = 4095;
        counts[b] = value[11:0];
      end
      return counts;
    endfunction

    function histogram_t flat_histogram(int value);
      histogram_t counts;
      for (int b = 0; b < BINS; b++) counts[b] = value[11:0];
      return counts;
    endfunction

    function histogram_t shape_histogram(int index);
      histogram_t counts;
      for (int j = 0; j < WORDS; j++) begin
        for (int lane = 0; lane < 3; lane++) counts[3 * j + lane] = shape_words[32 * index + j][12 * lane +: 12];
      end
      return counts;
    endfunction

    function int clamp_bin(int bin);
      if (bin < 0) return 0;
      if (bin > 95) return 95;
      return bin;
    endfunction

    // Scene of three depths and a scattered one, so that neighbours get mixed weights and every table
    // distance from 0 to 15 occurs
    function int scene_peak(int row, int column);
      int zone;
      zone = (row * 5 + column * 3 + scene_phase) % 13;
      if (zone < 4) return 24 + random_range(0, 2);
      if (zone < 6) return 44 + random_range(0, 4);
      if (zone < 12) return 62 + random_range(0, 2);
      return random_range(28, 60);
    endfunction

    function int scene_amplitude();
      if (chance(15)) return random_range(20, 250);
      return random_range(300, 3000);
    endfunction

    // Configuration packets
    function void send_config(hdn_config_t config_value, int words = WORDS);
      bit [35:0] payload[WORDS];
      word_t header;
      encode_config(config_value, payload);
      header = '0;
      header[38:36] = TAG_CONFIG;
      if (junk_bits) header[35:0] = {random_word()[3:0], random_word()};
      raw(header);
      for (int k = 0; k < words; k++) raw({TAG_BIN, payload[k]});
      leave_gap();
    endfunction

    function hdn_config_t table_config(int width, int center, int edge_start, int corner_start,
                                       int temporal_start, int decay);
      hdn_config_t config_value;
      config_value = '0;
      config_value.width = width[7:0];
      config_value.range_table[0][0] = center[7:0];
      for (int e = 0; e < 16; e++) begin
        config_value.range_table[1][e] = (edge_start - decay * e > 0) ? 8'(edge_start - decay * e) : 8'd0;
        config_value.range_table[2][e] = (corner_start - decay * e > 0) ? 8'(corner_start - decay * e) : 8'd0;
        config_value.range_table[3][e] = (temporal_start - decay * e > 0) ? 8'(temporal_start - decay * e) : 8'd0;
      end
      config_value.bin_width = 12'd2400;
      config_value.offset = 16'd1000;
      return config_value;
    endfunction

    function hdn_config_t random_config(int width);
      hdn_config_t config_value;
      config_value = '0;
      for (int class_index = 0; class_index < 4; class_index++) begin
        int start;
        int decay;
        int style;
        start = random_range(0, 255);
        decay = random_range(0, 40);
        style = random_range(0, 9);
        for (int e = 0; e < 16; e++) begin
          int value;
          value = start - decay * e;
          if (style == 0) value = 0;
          if (style == 1) value = random_range(0, 255);
          if (value < 0) value = 0;
          config_value.range_table[class_index][e] = value[7:0];
        end
        config_value.threshold[class_index] = chance(70) ? 12'(random_range(0, 400)) : 12'd0;
      end
      config_value.width = width[7:0];
      config_value.bin_width = 12'(random_range(0, 4095));
      config_value.offset = chance(20) ? 16'(random_range(50000, 65535)) : 16'(random_range(0, 20000));
      return config_value;
    endfunction

    // Idle gap after a packet
    function void leave_gap();
      if (gap_percent == 0 || !chance(gap_percent)) return;
      if (chance(long_gap_percent)) idle(random_range(34, 80));
      else idle(random_range(1, gap_max));
    endfunction

    // Prior packet for the raw header in cycle index
    function void send_prior(int index, prior_mode_t mode, int detail, int amplitude, int peak,
                             histogram_t counts);
      word_t header;
      int start;
      header = pixel_header(random_word()[0], random_word()[0], amplitude, peak);
      start = index;
      if (mode == PRIOR_LATE) start = index + detail;
      if (mode == PRIOR_EARLY) start = index - detail;
      if (mode == PRIOR_BAD_HEADER) header[38:36] = detail[2:0];

      for (int i = index; i <= index + WORDS; i++) prior(i, 1'b0, '0);
      if (mode == PRIOR_NONE) return;
      prior(start, 1'b1, header);
      for (int j = 0; j < WORDS; j++) prior(start + 1 + j, 1'b1, bin_word(counts, j));
      if (mode == PRIOR_GAP) prior(index + 1 + detail, 1'b0, '0);
      if (mode == PRIOR_BAD_WORD) prior(index + 1 + detail, 1'b1, header);
    endfunction

    function void random_prior_fault(output prior_mode_t mode, output int detail);
      int pick;
      mode = PRIOR_OK;
      detail = 0;
      if (!chance(prior_fault_percent)) return;
      pick = random_range(0, 5);
      case (pick)
        0: mode = PRIOR_NONE;
        1: begin
          mode = PRIOR_BAD_HEADER;
          detail = random_range(2, 7);
        end
        2: begin
          mode = PRIOR_LATE;
          detail = random_range(1, 2);
        end
        3: begin
          mode = PRIOR_EARLY;
          detail = random_range(1, 2);
        end
        4: begin
          mode = PRIOR_GAP;
          detail = random_range(0, 31);
        end
        default: begin
          mode = PRIOR_BAD_WORD;
          detail = random_range(0, 31);
        end
      endcase
    endfunction

    // Pixel packets
    function void send_pixel(bit start_of_frame, bit start_of_line, int amplitude, int peak,
                             histogram_t counts, int words, prior_mode_t mode, int detail,
                             int prior_amplitude, int prior_peak, histogram_t prior_counts);
      int header_index;
      header_index = cursor;
      raw(pixel_header(start_of_frame, start_of_line, amplitude, peak));
      for (int j = 0; j < words; j++) begin
        if (j < WORDS) raw(bin_word(counts, j));
        else raw({TAG_BIN, random_word()[3:0], random_word()});
      end
      send_prior(header_index, mode, detail, prior_amplitude, prior_peak, prior_counts);
      pixels_sent++;
    endfunction

    function void advance_column();
      frame_column++;
      if (frame_column == frame_width) begin
        frame_column = 0;
        frame_row++;
      end
    endfunction

    function void begin_frame(int width);
      frame_width = width;
      frame_row = 0;
      frame_column = 0;
    endfunction

    // Next pixel of the scene; marks follow the column unless forced
    function void scene_pixel(int words = WORDS, prior_mode_t mode = PRIOR_OK, int detail = 0,
                              int force_frame = -1, int force_line = -1);
      int peak;
      int amplitude;
      int prior_peak;
      bit start_of_frame;
      bit start_of_line;
      peak = scene_peak(frame_row, frame_column);
      amplitude = scene_amplitude();
      prior_peak = clamp_bin(peak + random_range(-2, 2));
      start_of_frame = (force_frame >= 0) ? force_frame[0] : (frame_row == 0 && frame_column == 0);
      start_of_line = (force_line >= 0) ? force_line[0] : (frame_column == 0);
      if (mode == PRIOR_OK && words == WORDS) random_prior_fault(mode, detail);
      send_pixel(start_of_frame, start_of_line, amplitude, peak, make_histogram(peak, amplitude, 40), words, mode,
                 detail, amplitude * 3 / 4, prior_peak, make_histogram(prior_peak, amplitude * 3 / 4, 20));
      advance_column();
      if (words == WORDS) leave_gap();
    endfunction

    function void scene_pixels(int count);
      for (int i = 0; i < count; i++) scene_pixel();
    endfunction

    function void flush(int count);
      for (int i = 0; i < count; i++) begin
        word_t header;
        int header_index;
        int peak;
        header = '0;
        header[38:36] = TAG_FLUSH;
        if (junk_bits) header[35:0] = {random_word()[3:0], random_word()};
        header_index = cursor;
        raw(header);
        for (int j = 0; j < WORDS; j++) raw({TAG_BIN, junk_bits ? {random_word()[3:0], random_word()} : 36'd0});
        peak = random_range(20, 70);
        send_prior(header_index, PRIOR_OK, 0, 1000, peak, make_histogram(peak, 1000, 20));
        advance_column();
        leave_gap();
      end
    endfunction

    // Flush header and its first words only
    function void cut_flush(int words);
      int header_index;
      header_index = cursor;
      raw({TAG_FLUSH, 36'd0});
      for (int j = 0; j < words; j++) raw({TAG_BIN, 36'd0});
      send_prior(header_index, PRIOR_OK, 0, 1000, 40, make_histogram(40, 1000, 20));
      advance_column();
    endfunction

    function void frame_of_scene(int width, int lines);
      begin_frame(width);
      scene_pixels(width * lines);
    endfunction

    // Sustained run: two frames of eight 32-pixel lines back to back, then the flush
    function void build_workload();
      bit [35:0] words[WORDS + 1];
      hdn_config_t config_value;
      bit [35:0] payload[WORDS];
      for (int k = 0; k <= WORDS; k++) words[k] = 36'hA5A5A5A5A;
      $readmemh("tests/cases/workload_config.hex", words);
      for (int k = 0; k < WORDS; k++) payload[k] = words[k];
      config_value = decode_config(payload);
      if (words[WORDS] != 36'h00000C0DE || config_value.width != 8'd32) content_problem = "workload_config.hex not read";

      hold_reset(0, 5);
      idle(8);
      send_config(config_value);
      frame_of_scene(32, 8);
      frame_of_scene(32, 8);
      flush(33);
      expected_windows = 512;
    endfunction

    // Lines of 184 pixels: a frame with the reset configuration, a configuration in its first line, and a
    // second frame that takes it
    function void build_full_width();
      hold_reset(0, 4);
      idle(6);
      begin_frame(184);
      scene_pixels(20);
      send_config(table_config(184, 120, 140, 90, 100, 12));
      scene_pixels(184 * 2 - 20);
      frame_of_scene(184, 2);
      flush(185);
      expected_windows = 184 * 4;
    endfunction

    // Random traffic: gaps, configurations anywhere, narrower and wider frames after flushes, a width change
    // without them, an invalid width and a short flush
    function void build_random();
      int width_a;
      int width_c;
      int width_d;
      int width_e;
      int insert;
      hdn_config_t invalid;

      gap_percent = 30;
      gap_max = 4;
      long_gap_percent = 12;
      prior_fault_percent = 12;
      prior_noise = 1;
      junk_bits = 1;
      toggle_scan = 1;
      scene_phase = random_range(0, 12);

      width_a = random_range(6, 11);
      width_c = random_range(3, width_a - 1);
      width_d = random_range(width_c + 1, 14);
      width_e = (width_d > 8) ? width_d - random_range(1, 5) : width_d + random_range(1, 5);

      hold_reset(0, random_range(3, 6));
      idle(random_range(8, 20));
      send_config(random_config(width_a));

      // Configuration in the first line, for the second frame of the same stream
      begin_frame(width_a);
      insert = random_range(1, width_a - 1);
      scene_pixels(insert);
      send_config(random_config(width_a));
      scene_pixels(width_a * random_range(2, 3) - insert);
      begin_frame(width_a);
      insert = random_range(width_a, 2 * width_a);
      scene_pixels(insert);
      send_config(random_config(width_c));
      scene_pixels(width_a * 3 - insert);
      flush(width_a + 1 + random_range(0, 2));

      // Narrower frame after the flush
      begin_frame(width_c);
      insert = random_range(0, 2 * width_c);
      scene_pixels(insert);
      send_config(random_config(width_d));
      scene_pixels(width_c * random_range(2, 4) - insert);
      flush(width_c + 1);

      // Wider frame, then a width change without flush
      begin_frame(width_d);
      scene_pixels(width_d);
      send_config(random_config(width_e));
      scene_pixels(width_d * random_range(1, 2));
      frame_of_scene(width_e, random_range(2, 3));

      // Same stream, then an invalid width and a short flush: the restart keeps the old settings
      begin_frame(width_e);
      scene_pixels(width_e);
      invalid = random_config(chance(50) ? random_range(0, 2) : random_range(185, 255));
      send_config(invalid);
      scene_pixels(width_e);
      flush(random_range(1, width_e));
      frame_of_scene(width_e, 2);
      flush(width_e + 1);
      expected_windows = -1;
    endfunction

    // Malformed raw packets and prior packets
    function void build_malformed();
      hdn_config_t first;
      hdn_config_t second;
      hdn_config_t cut;
      hdn_config_t echo;
      int cut_words[3] = '{0, 17, 31};

      scene_phase = 3;
      first = table_config(4, 100, 120, 60, 90, 10);
      second = table_config(4, 40, 200, 150, 30, 25);
      second.bin_width = 12'd1000;
      second.offset = 16'd3000;
      second.threshold[1] = 12'd100;

      hold_reset(0, 4);
      idle(6);

      // Errors while waiting only end the open packet
      raw({TAG_BIN, 36'h123456789});
      raw({3'd6, 36'h0});
      flush(1);
      begin_frame(4);
      frame_column = 1;
      scene_pixel();
      scene_pixel(5);
      idle(3);
      send_config(first);

      // Short packet: cut by an idle cycle, then a configuration echoed while waiting
      frame_of_scene(4, 2);
      scene_pixels(2);
      scene_pixel(10);
      idle(40);
      send_config(second);

      // Long packet: the 33rd word is a stray word
      frame_of_scene(4, 2);
      scene_pixels(2);
      scene_pixel(33);

      // Early header without a start of frame
      frame_of_scene(4, 2);
      scene_pixels(2);
      scene_pixel(20);
      scene_pixels(3);
      idle(5);

      // Early header with a start of frame restarts at once
      frame_of_scene(4, 2);
      scene_pixels(2);
      scene_pixel(5);
      frame_of_scene(4, 2);
      scene_pixels(2);

      // Stray word right after a packet, and another one later
      raw({TAG_BIN, 36'h0});
      idle(3);
      raw({TAG_BIN, 36'hFFF});
      idle(4);

      // Bad tag inside a packet; the rest of the packet is stray words
      frame_of_scene(4, 2);
      scene_pixels(2);
      scene_pixel(15);
      raw({3'd7, 36'h0});
      for (int j = 0; j < 16; j++) raw({TAG_BIN, 36'h5});
      idle(2);

      // Bad tag between packets
      frame_of_scene(4, 2);
      scene_pixels(2);
      raw({3'd5, 36'h1});
      idle(2);

      // Start of line at column 2, then packets dropped while waiting
      frame_of_scene(4, 2);
      scene_pixels(2);
      scene_pixel(WORDS, PRIOR_OK, 0, 0, 1);
      scene_pixels(2);

      // No start of line at column 0
      frame_of_scene(4, 3);
      scene_pixel(WORDS, PRIOR_OK, 0, 0, 0);
      idle(2);

      // Start of frame at column 3 restarts at once
      frame_of_scene(4, 2);
      scene_pixels(3);
      frame_of_scene(4, 3);
      scene_pixels(1);

      // Flush at column 1
      flush(1);
      idle(3);

      // Pixel without start of frame after a flush
      frame_of_scene(4, 3);
      flush(2);
      begin_frame(4);
      frame_row = 1;
      scene_pixel();
      idle(3);

      // Configuration cut by a gap while running: never used, the restart keeps the second settings
      frame_of_scene(4, 2);
      scene_pixels(2);
      cut = table_config(5, 255, 10, 10, 10, 1);
      send_config(cut, 10);
      idle(40);
      frame_of_scene(4, 3);
      flush(5);

      // Configuration cut by an early start of frame
      frame_of_scene(4, 2);
      scene_pixels(2);
      cut = table_config(6, 7, 255, 255, 255, 0);
      send_config(cut, 7);
      frame_of_scene(4, 3);
      flush(5);

      // Width change at a start of frame without flush
      frame_of_scene(4, 1);
      send_config(table_config(5, 90, 90, 90, 90, 6));
      scene_pixels(4);
      frame_of_scene(5, 3);

      // Prior faults, each on a window that is sent
      scene_pixel(WORDS, PRIOR_NONE);
      scene_pixel(WORDS, PRIOR_BAD_HEADER, 2);
      scene_pixel(WORDS, PRIOR_BAD_HEADER, 0);
      scene_pixel(WORDS, PRIOR_LATE, 1);
      scene_pixel(WORDS, PRIOR_LATE, 3);
      scene_pixel(WORDS, PRIOR_OK);
      scene_pixel(WORDS, PRIOR_EARLY, 1);
      scene_pixel(WORDS, PRIOR_GAP, 0);
      scene_pixel(WORDS, PRIOR_BAD_WORD, 17);
      scene_pixel(WORDS, PRIOR_GAP, 31);
      scene_pixel(WORDS, PRIOR_OK);
      idle(6);
      scene_pixel(WORDS, PRIOR_EARLY, 3);
      scene_pixels(3);
      flush(6);

      // Configuration header 1, 18 and 32 cycles after a pixel header that it cuts: the echo ends the
      // window's output in the cycle before its header, the closing word included
      echo = table_config(4, 80, 110, 70, 60, 9);
      send_config(echo);
      foreach (cut_words[i]) begin
        frame_of_scene(4, 2);
        scene_pixels(2);
        scene_pixel(cut_words[i]);
        send_config(echo);
      end

      // Cut by a gap, then a configuration header 32 cycles after the pixel header, and one 33 cycles
      // after it, which meets nothing
      for (int late = 0; late < 2; late++) begin
        frame_of_scene(4, 2);
        scene_pixels(2);
        scene_pixel(9);
        idle(22 + late);
        send_config(echo);
      end

      // A configuration packet that is cut itself ends the window as well
      frame_of_scene(4, 2);
      scene_pixels(2);
      scene_pixel(5);
      send_config(echo, 3);
      idle(40);
      send_config(echo);

      // Flush packet cut by a configuration header
      frame_of_scene(4, 2);
      cut_flush(12);
      send_config(echo);
      frame_of_scene(4, 3);
      flush(5);
      expected_windows = -1;
    endfunction

    // Resets in mid-traffic and mid-output, and transfers around the end of a reset
    function void build_reset();
      hdn_config_t base;
      hdn_config_t other;
      int start;
      int header_index;

      scene_phase = 7;
      base = table_config(4, 100, 120, 60, 90, 10);
      other = table_config(5, 30, 250, 250, 250, 0);

      // After the power-up reset, the cycle before the first accepted one carries a configuration header,
      // which must be lost together with the rest of its packet
      hold_reset(0, 5);
      idle(6);
      send_config(other);
      idle(3);

      // Still the reset width of 184, so a stream marked for width 4 ends at its second line
      frame_of_scene(4, 3);
      idle(5);
      send_config(base);

      // Reset in mid-packet with output in flight
      frame_of_scene(4, 3);
      scene_pixels(2);
      header_index = cursor;
      scene_pixel();
      hold_reset(header_index + 12, 3);
      idle(4);

      // Lost header in the cycle before the first accepted one, a configuration header in that one
      start = cursor;
      hold_reset(start, 2);
      idle(3);
      raw({TAG_CONFIG, 36'h0});
      send_config(base);
      frame_of_scene(4, 3);
      flush(5);

      // Reset with a configuration in flight: the restart takes width 184 again
      start = cursor;
      send_config(other);
      hold_reset(start + 10, 2);
      idle(6);
      frame_of_scene(5, 2);
      idle(4);

      // Start of frame in the first accepted cycle, with the reset configuration
      start = cursor;
      hold_reset(start, 3);
      idle(5);
      frame_of_scene(4, 2);
      idle(6);

      // Reset in mid-output only: a one-cycle pulse while the last closing words leave
      send_config(base);
      frame_of_scene(4, 3);
      flush(4);
      header_index = cursor;
      flush(1);
      idle(20);
      hold_reset(header_index + 30, 1);
      idle(40);

      // Reset while waiting after a framing error; a configuration is echoed after it
      send_config(base);
      frame_of_scene(4, 2);
      scene_pixels(2);
      raw({TAG_BIN, 36'h0});
      idle(3);
      start = cursor;
      hold_reset(start, 3);
      idle(5);
      send_config(base);
      frame_of_scene(4, 3);
      flush(5);
      expected_windows = -1;
    endfunction

    // Resets at every phase of a window: first while only its output is in flight, then in mid-frame with
    // traffic going on. After each reset the next header comes in the first accepted cycle when it can.
    function void build_reset_phase();
      hdn_config_t config_value;
      config_value = table_config(3, 90, 150, 70, 110, 14);
      config_value.threshold = {12'd0, 12'd200, 12'd150, 12'd100};
      scene_phase = 5;

      hold_reset(0, 4);
      idle(6);
      for (int phase = 0; phase <= 56; phase++) begin
        int header_index;
        int accepted;
        send_config(config_value);
        frame_of_scene(3, 2);
        flush(3);
        header_index = cursor;
        flush(1);
        hold_reset(header_index + phase, 1 + phase % 3);
        accepted = header_index + phase + phase % 3 + 3;
        if (accepted < cursor) accepted = cursor + 2;
        idle(accepted - cursor);
      end

      for (int phase = 0; phase <= 40; phase += 2) begin
        int header_index;
        int accepted;
        send_config(config_value);
        frame_of_scene(3, 2);
        header_index = cursor;
        scene_pixels(4);
        hold_reset(header_index + phase, 2);
        accepted = header_index + phase + 4;
        if (accepted < cursor) accepted = cursor;
        idle(accepted - cursor);
      end
      send_config(config_value);
      frame_of_scene(3, 3);
      flush(4);
      expected_windows = -1;
    endfunction

    // Frame banks: every frame of one stream takes other settings, given in its predecessor's first or last
    // line, so both banks hold different tables while a frame's last windows complete in the next one
    function void build_banks();
      hdn_config_t settings[6];
      scene_phase = 9;
      settings[0] = table_config(5, 200, 0, 0, 0, 0);
      settings[1] = table_config(5, 10, 250, 0, 0, 20);
      settings[2] = table_config(5, 0, 0, 250, 0, 10);
      settings[3] = table_config(5, 0, 0, 0, 250, 5);
      settings[4] = table_config(5, 120, 60, 30, 90, 8);
      settings[5] = table_config(5, 30, 200, 180, 10, 30);
      for (int i = 0; i < 6; i++) begin
        settings[i].bin_width = 12'(500 + 600 * i);
        settings[i].offset = 16'(1000 * i);
        settings[i].threshold[i % 4] = 12'(150 * (i + 1));
      end

      hold_reset(0, 4);
      idle(6);
      send_config(settings[0]);
      for (int f = 0; f < 10; f++) begin
        int lines;
        int early;
        lines = 2 + f % 2;
        early = (f % 3 == 0) ? 2 : 5 * lines - 3;
        begin_frame(5);
        scene_pixels(early);
        if (f == 6) send_config(random_config(0));
        else if (f != 3) send_config(settings[(f + 1) % 6]);
        scene_pixels(5 * lines - early);
      end
      flush(6);
      expected_windows = 125;
    endfunction

    // Long random mix: frames, configurations, framing errors, prior faults and resets anywhere
    function void build_chaos();
      int width;

      gap_percent = 25;
      gap_max = 5;
      long_gap_percent = 8;
      prior_fault_percent = 10;
      prior_noise = 1;
      junk_bits = 1;
      toggle_scan = 1;
      scene_phase = random_range(0, 12);

      hold_reset(0, random_range(3, 6));
      idle(random_range(6, 12));
      width = 0;
      while (cursor < 24000) begin
        int frames;
        bit waiting;

        // Settings for the next stream, always after a reset
        if (width == 0 || chance(35)) begin
          width = (width != 0 && chance(60)) ? width : random_range(3, 12);
          send_config(random_config(width));
        end else if (chance(8)) begin
          send_config(random_config(chance(50) ? 0 : 200));
        end

        waiting = 0;
        frames = random_range(1, 3);
        for (int f = 0; f < frames && !waiting; f++) begin
          int pixels;
          int error_at;
          begin_frame(width);
          pixels = width * random_range(2, 3);
          error_at = chance(45) ? random_range(width + 2, pixels - 1) : -1;
          for (int i = 0; i < pixels; i++) begin
            if (i == error_at) begin
              inject_error(width);
              waiting = 1;
              break;
            end
            scene_pixel();
            if (chance(3)) send_config(random_config(width));
          end
        end

        if (!waiting) begin
          int ending;
          ending = random_range(0, 99);
          if (ending < 55) begin
            flush(width + 1 + (chance(20) ? random_range(1, 4) : 0));
          end else if (ending < 70) begin
            flush(random_range(1, width));
          end else if (ending < 75) begin
            flush(width + 1);
            begin_frame(width);
            frame_row = 1;
            scene_pixel();
          end
        end

        // Reset laid over traffic that is already planned, often in mid-packet or mid-output
        if (chance(8)) begin
          int start;
          start = cursor - random_range(0, 60);
          if (start < 0) start = 0;
          hold_reset(start, random_range(1, 4));
          idle(random_range(3, 45));
          width = 0;
        end
      end
      if (width == 0) begin
        width = random_range(3, 12);
        send_config(random_config(width));
      end
      frame_of_scene(width, 2);
      flush(width + 1);
      expected_windows = -1;
    endfunction

    // One framing error in mid-frame
    function void inject_error(int width);
      int kind;
      kind = random_range(0, 12);
      case (kind)
        0: begin
          scene_pixel(random_range(0, 31));
          idle(random_range(40, 60));
        end
        1: scene_pixel(WORDS + random_range(1, 2));
        2: begin
          scene_pixel(random_range(1, 31));
          scene_pixel();
        end
        3: begin
          scene_pixel(random_range(1, 31));
          flush(1);
        end
        4: raw({TAG_BIN, 4'd0, random_word()});
        5: begin
          scene_pixel(random_range(0, 31));
          raw({3'(random_range(4, 7)), 4'd0, random_word()});
          idle(random_range(40, 60));
        end
        6: raw({3'(random_range(4, 7)), 4'd0, random_word()});
        7: scene_pixel(WORDS, PRIOR_OK, 0, 0, (frame_column == 0) ? 0 : 1);
        8: begin
          begin_frame(width);
          scene_pixels(width * 2 + 2);
        end
        9: flush(1);
        10: begin
          send_config(random_config(random_range(3, 12)), random_range(0, 31));
          idle(random_range(40, 60));
        end
        11: begin
          scene_pixel(random_range(0, 31));
          idle(random_range(0, 3));
          send_config(random_config(width), chance(50) ? WORDS : random_range(0, 31));
          idle(random_range(40, 60));
        end
        default: begin
          send_config(random_config(random_range(3, 12)), random_range(0, 31));
          scene_pixel();
        end
      endcase
    endfunction

    // Arithmetic extremes on width 3
    function void build_extremes();
      hdn_config_t config_value;
      histogram_t random_counts;
      bit [35:0] end_word;

      for (int k = 0; k <= SHAPES * 32; k++) shape_words[k] = 36'hA5A5A5A5A;
      $readmemh("tests/cases/peak_shapes.hex", shape_words);
      end_word = shape_words[SHAPES * 32];
      if (end_word != 36'h00000C0DE) content_problem = "peak_shapes.hex not read";

      hold_reset(0, 4);
      idle(6);

      // All tables zero: the center passes through, so the peak stage sees the shapes
      config_value = table_config(3, 0, 0, 0, 0, 0);
      send_config(config_value);
      begin_frame(3);
      for (int i = 0; i < SHAPES; i++) begin
        random_counts = make_histogram(random_range(0, 95), 2000, 100);
        send_pixel(frame_row == 0 && frame_column == 0, frame_column == 0, random_range(0, 4095), random_range(0, 127),
                   shape_histogram(i), WORDS, PRIOR_OK, 0, 3000, random_range(0, 95), random_counts);
        advance_column();
      end

      // Every table entry 255 and every count 4095; depth saturates
      config_value = table_config(3, 255, 255, 255, 255, 0);
      config_value.bin_width = 12'd4095;
      config_value.offset = 16'd65000;
      send_config(config_value);
      begin_frame(3);
      for (int i = 0; i < 6; i++) begin
        send_pixel(frame_row == 0 && frame_column == 0, frame_column == 0, 4095, 50, flat_histogram(4095), WORDS,
                   PRIOR_OK, 0, 4095, 50, flat_histogram(4095));
        advance_column();
      end

      // Temporal tap alone: the output is the prior, then the center after a break or without a prior
      config_value = table_config(3, 0, 0, 0, 200, 0);
      config_value.offset = 16'd65535;
      config_value.bin_width = 12'd1;
      send_config(config_value);
      begin_frame(3);
      for (int i = 0; i < SHAPES; i++) begin
        prior_mode_t mode;
        mode = PRIOR_OK;
        if (i == 4) mode = PRIOR_NONE;
        if (i == 7) mode = PRIOR_GAP;
        send_pixel(frame_row == 0 && frame_column == 0, frame_column == 0, random_range(0, 4095),
                   (i % 3 == 0) ? 127 : random_range(0, 95), make_histogram(random_range(0, 95), 3000, 200), WORDS, mode,
                   10, random_range(0, 4095), (i % 2 == 0) ? 127 : random_range(96, 127), shape_histogram(i));
        advance_column();
      end

      // Every raw weight gated by a threshold of 4095 but one center
      config_value = table_config(3, 255, 255, 255, 255, 0);
      config_value.threshold = {12'd4095, 12'd4095, 12'd4095, 12'd4095};
      send_config(config_value);
      begin_frame(3);
      for (int i = 0; i < 6; i++) begin
        random_counts = make_histogram(random_range(0, 95), 2500, 300);
        send_pixel(frame_row == 0 && frame_column == 0, frame_column == 0, (i == 4) ? 4095 : 4094, random_range(0, 95),
                   random_counts, WORDS, PRIOR_OK, 0, 4094, 40, make_histogram(40, 3000, 100));
        advance_column();
      end

      // One corner tap alone: only pixel (1, 1) is 7 bins away from the corners' centers
      config_value = '0;
      config_value.width = 8'd3;
      config_value.range_table[2][7] = 8'd99;
      config_value.bin_width = 12'd3000;
      send_config(config_value);
      begin_frame(3);
      for (int i = 0; i < 9; i++) begin
        int peak;
        peak = (i == 4) ? 47 : 40;
        send_pixel(frame_row == 0 && frame_column == 0, frame_column == 0, 1000, peak,
                   make_histogram(peak + 3 * i, 1500 + 100 * i, 50), WORDS, PRIOR_OK, 0, 1000, 47,
                   make_histogram(20, 900, 10));
        advance_column();
      end

      // Thresholds at the amplitude boundary
      config_value = table_config(3, 100, 100, 100, 100, 0);
      config_value.threshold = {12'd1000, 12'd1000, 12'd1000, 12'd1000};
      send_config(config_value);
      begin_frame(3);
      for (int i = 0; i < 6; i++) begin
        int amplitude;
        amplitude = 999 + (i % 3);
        send_pixel(frame_row == 0 && frame_column == 0, frame_column == 0, amplitude, 30 + 2 * i,
                   make_histogram(30 + 2 * i, 2000, 60), WORDS, PRIOR_OK, 0, 1001 - (i % 3), 31,
                   make_histogram(31, 1500, 60));
        advance_column();
      end
      flush(4);
      expected_windows = SHAPES + 6 + SHAPES + 6 + 9 + 6;
    endfunction

  endclass

  // Examples of the interface document, run on the model alone
  function automatic void check_model_examples();
    int raw_weight[TAPS];
    int weight[TAPS];
    int out[BINS];
    hdn_config_t config_value;
    word_t closing;

    raw_weight = '{0, 50, 0, 50, 100, 50, 0, 50, 0, 20};
    normalize(raw_weight, weight);
    if (weight[1] != 40 || weight[TEMPORAL] != 16 || weight[CENTER] != 80) stimulus.content_problem = "weight example";

    for (int b = 0; b < BINS; b++) out[b] = 0;
    out[40] = 100;
    out[41] = 300;
    out[42] = 200;
    config_value = reset_config();
    config_value.bin_width = 12'd2400;
    config_value.offset = 16'd1000;
    closing = closing_word(out, config_value, 1'b0, 1'b0);
    if (closing[15:0] != 16'd7178 || closing[26:16] != 11'd659) stimulus.content_problem = "depth example";
  endfunction

  // Scenarios that each run must have produced
  function automatic void check_content();
    if (test_name == "malformed") begin
      for (int k = 0; k < ERROR_KINDS; k++) begin
        if (model.errors[k] == 0) stimulus.content_problem = $sformatf("no framing error of kind %0d", k + 1);
      end
      if (model.cut_windows < 4) stimulus.content_problem = "fewer than four cut windows";
      if (model.echo_cut_windows != 6) stimulus.content_problem = "not six windows ended by an echo";
      if (model.broken_priors < 4 || model.missing_priors < 4) stimulus.content_problem = "too few prior faults";
    end
    if (test_name == "random") begin
      if (model.errors[ERR_WIDTH] != 1) stimulus.content_problem = "no width change without flush";
      if (model.restarts < 5) stimulus.content_problem = "fewer than five restarts";
    end
    if (test_name == "chaos" && (model.windows_sent < 200 || model.restarts < 12)) begin
      stimulus.content_problem = "too few windows or restarts in the mix";
    end
    if (test_name == "reset" && model.windows_sent < 20) stimulus.content_problem = "too few windows around the resets";
    if (model.overlaps != 0) stimulus.content_problem = "output packets of the stimulus overlap";
  endfunction

  // Compare the word that left the block at edge at
  function automatic void check_edge(longint at);
    bit known;
    bit valid;
    word_t data;
    logic actual_v;
    logic [38:0] actual_d;
    model.expected(at, known, valid, data);
    model.release_edge(at);
    if (!known) return;
    actual_v = actual_valid[at % HISTORY];
    actual_d = actual_data[at % HISTORY];
    checked_cycles++;

    if (valid && (data[38:36] == TAG_FIRST || data[38:36] == TAG_FRAME)) expected_packets++;
    if (actual_v === 1'b1 && (actual_d[38:36] == TAG_FIRST || actual_d[38:36] == TAG_FRAME)) begin
      seen_packets++;
      note_packet(at);
    end

    if (actual_v !== valid || actual_d !== data) begin
      mismatches++;
      if (mismatches <= REPORTED_MISMATCHES) begin
        $display("MISMATCH test %s seed %0d cycle %0d (%0.3f ns): expected valid %0d data %010h (%s), got valid %0b data %010h (%s)",
                 test_name, seed, at, at * period_ns, valid, data, describe(valid, data), actual_v, actual_d,
                 describe(actual_v === 1'b1, actual_d));
      end
    end
  endfunction

  function automatic string describe(bit valid, logic [38:0] data);
    if (!valid) return "idle";
    case (data[38:36])
      3'd0: return "bin word";
      3'd2: return "config header";
      3'd4: return $sformatf("closing: depth %0d position %0d second %0d error %0b missing %0b", data[15:0],
                             data[26:16], data[33:27], data[34], data[35]);
      3'd5: return "first bin word";
      3'd6: return "first bin word of frame";
      default: return "other tag";
    endcase
  endfunction

  // Latency of every output packet, against the header that completed its window
  function automatic void note_packet(longint at);
    window_info_t info;
    longint latency;
    if (model.sent.size() == 0) return;
    info = model.sent.pop_front();
    latency = at - info.header_edge;
    if (first_output_edge < 0) first_output_edge = at;
    last_output_edge = at;
    if (latency != LATENCY) begin
      latency_errors++;
      if (latency_errors <= REPORTED_MISMATCHES) begin
        $display("LATENCY test %s seed %0d: window (%0d, %0d) header at cycle %0d, first word at cycle %0d", test_name,
                 seed, info.row, info.column, info.header_edge, at);
      end
    end
    latency_cycles = int'(latency);
    if (info.column == 0) line_start_windows++;
    if (info.frame_start) frame_start_windows++;
  endfunction

  // One cycle: inputs for edge lane + 1, to the block and the model alike
  function automatic void apply(int lane);
    bit reset_level;
    bit raw_v;
    word_t raw_d;
    bit prior_v;
    word_t prior_d;
    reset_level = 1'b1;
    raw_v = 1'b0;
    raw_d = '0;
    prior_v = 1'b0;
    prior_d = '0;
    if (lane < stimulus.lane_reset.size()) begin
      reset_level = stimulus.lane_reset[lane];
      raw_v = stimulus.lane_raw_valid[lane];
      raw_d = stimulus.lane_raw_data[lane];
      prior_v = stimulus.lane_prior_valid[lane];
      prior_d = stimulus.lane_prior_data[lane];
    end
    if (stimulus.junk_bits && !raw_v) raw_d = {stimulus.random_word()[6:0], stimulus.random_word()};
    if (stimulus.junk_bits && !prior_v) prior_d = {stimulus.random_word()[6:0], stimulus.random_word()};
    rst_n = reset_level;
    raw_tvalid = raw_v;
    raw_tdata = raw_d;
    prior_tvalid = prior_v;
    prior_tdata = prior_d;
    scan_en = 1'b0;
    scan_in = stimulus.toggle_scan ? stimulus.random_word()[7:0] : 8'd0;
    model.step(reset_level, raw_v, raw_d, prior_v, prior_d);
  endfunction

  function automatic void finish_run();
    bit passed;
    string reason;
    check_content();
    passed = 1;
    reason = "";
    if (mismatches != 0) begin
      passed = 0;
      reason = $sformatf("%0d mismatching cycles", mismatches);
    end else if (latency_errors != 0) begin
      passed = 0;
      reason = $sformatf("%0d packets at a latency other than %0d", latency_errors, LATENCY);
    end else if (seen_packets != expected_packets) begin
      passed = 0;
      reason = $sformatf("%0d output packets, expected %0d", seen_packets, expected_packets);
    end else if (stimulus.expected_windows >= 0 && expected_packets != stimulus.expected_windows) begin
      passed = 0;
      reason = $sformatf("model sent %0d windows, the test plans %0d", expected_packets, stimulus.expected_windows);
    end
    if (stimulus.content_problem != "") begin
      passed = 0;
      reason = (reason == "") ? stimulus.content_problem : {reason, ", ", stimulus.content_problem};
    end

    $display("test %s seed %0d: %0d cycles checked, %0d output packets (%0d at line starts, %0d at frame starts), %0d configuration words echoed",
             test_name, seed, checked_cycles, seen_packets, line_start_windows, frame_start_windows, model.echo_words);
    $display("test %s: restarts %0d, framing errors %0d %0d %0d %0d %0d %0d %0d %0d, cut windows %0d (%0d ended by an echo), flagged %0d, missing priors %0d, broken priors %0d",
             test_name, model.restarts, model.errors[0], model.errors[1], model.errors[2], model.errors[3],
             model.errors[4], model.errors[5], model.errors[6], model.errors[7], model.cut_windows, model.echo_cut_windows,
             model.flagged_windows, model.missing_priors, model.broken_priors);
    if (test_name == "workload" && seen_packets > 1) begin
      $display("FIGURE histogram_interval_cycles %0.3f",
               real'(last_output_edge - first_output_edge) / real'(seen_packets - 1));
      $display("FIGURE latency_cycles %0d", latency_cycles);
    end
    if (passed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s seed %0d: %s", test_name, seed, reason);
      $error("bench failed");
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
    $display("BENCH FAIL: test %s seed %0d: watchdog at cycle %0d", test_name, seed, edge_number);
    $fatal(1, "watchdog");
  end

  initial begin : main
    int tail;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;

    model = new();
    stimulus = new(seed);
    mismatches = 0;
    checked_cycles = 0;
    expected_packets = 0;
    seen_packets = 0;
    latency_errors = 0;
    latency_cycles = -1;
    line_start_windows = 0;
    frame_start_windows = 0;
    first_output_edge = -1;
    last_output_edge = -1;
    stimulus.content_problem = "";
    for (int i = 0; i < HISTORY; i++) begin
      actual_valid[i] = 1'b0;
      actual_data[i] = '0;
    end

    check_model_examples();
    case (test_name)
      "workload": stimulus.build_workload();
      "full_width": stimulus.build_full_width();
      "random": stimulus.build_random();
      "malformed": stimulus.build_malformed();
      "reset": stimulus.build_reset();
      "extremes": stimulus.build_extremes();
      "chaos": stimulus.build_chaos();
      "reset_phase": stimulus.build_reset_phase();
      "banks": stimulus.build_banks();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    stimulus.fill_prior_noise();
    $display("test %s seed %0d: %0d stimulus cycles, %0d pixel packets", test_name, seed, stimulus.lane_reset.size(),
             stimulus.pixels_sent);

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
      apply(int'(edge_number - 1));
      if (edge_number > CHECK_DELAY) check_edge(edge_number - CHECK_DELAY);
      if (edge_number > stimulus.lane_reset.size() && !model.busy()) tail++;
    end
    finish_run();
    $finish;
  end

endmodule
