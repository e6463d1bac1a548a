// Reference model of the histogram denoising block, cycle by cycle at the ports

package hdn_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 32;
  localparam int BINS = 96;
  localparam int TAPS = 10;
  localparam int TEMPORAL = 9;
  localparam int CENTER = 4;
  localparam int LATENCY = 18;
  localparam int MAX_WIDTH = 184;

  // Packet ring must outlast the 2W + 3 packets that one window spans
  localparam int RING = 512;
  localparam int SCHEDULE = 256;

  localparam bit [2:0] TAG_BIN = 3'd0;
  localparam bit [2:0] TAG_PIXEL = 3'd1;
  localparam bit [2:0] TAG_CONFIG = 3'd2;
  localparam bit [2:0] TAG_FLUSH = 3'd3;
  localparam bit [2:0] TAG_CLOSING = 3'd4;
  localparam bit [2:0] TAG_FIRST = 3'd5;
  localparam bit [2:0] TAG_FRAME = 3'd6;

  typedef bit [38:0] word_t;

  // Classes: 0 center, 1 edge, 2 corner, 3 temporal
  typedef struct packed {
    bit [3:0][15:0][7:0] range_table;
    bit [3:0][11:0] threshold;
    bit [7:0] width;
    bit [11:0] bin_width;
    bit [15:0] offset;
  } hdn_config_t;

  typedef enum int {
    ERR_CUT = 0,
    ERR_EARLY = 1,
    ERR_STRAY = 2,
    ERR_BAD_TAG = 3,
    ERR_MARKS = 4,
    ERR_WIDTH = 5,
    ERR_NO_FRAME = 6,
    ERR_FLUSH = 7
  } error_kind_t;

  localparam int ERROR_KINDS = 8;

  typedef enum int {
    PACKET_NONE,
    PACKET_PIXEL,
    PACKET_CONFIG,
    PACKET_FLUSH
  } packet_kind_t;

  typedef struct {
    longint header_edge;
    int row;
    int column;
    bit frame_start;
  } window_info_t;

  function automatic hdn_config_t reset_config();
    hdn_config_t config_value;
    config_value = '0;
    config_value.width = 8'd184;
    return config_value;
  endfunction

  // Configuration words 0 to 31, payload only
  function automatic hdn_config_t decode_config(bit [35:0] words[WORDS]);
    hdn_config_t config_value;
    config_value = '0;
    for (int class_index = 0; class_index < 4; class_index++) begin
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 4; i++) begin
          config_value.range_table[class_index][4 * q + i] = words[4 * class_index + q][8 * i +: 8];
        end
      end
    end
    config_value.threshold[0] = words[16][11:0];
    config_value.threshold[1] = words[16][23:12];
    config_value.threshold[2] = words[16][35:24];
    config_value.threshold[3] = words[17][11:0];
    config_value.width = words[17][19:12];
    config_value.bin_width = words[18][11:0];
    config_value.offset = words[18][27:12];
    return config_value;
  endfunction

  function automatic void encode_config(input hdn_config_t config_value, output bit [35:0] words[WORDS]);
    for (int k = 0; k < WORDS; k++) words[k] = '0;
    for (int class_index = 0; class_index < 4; class_index++) begin
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 4; i++) begin
          words[4 * class_index + q][8 * i +: 8] = config_value.range_table[class_index][4 * q + i];
        end
      end
    end
    words[16] = {config_value.threshold[2], config_value.threshold[1], config_value.threshold[0]};
    words[17] = {16'd0, config_value.width, config_value.threshold[3]};
    words[18] = {8'd0, config_value.offset, config_value.bin_width};
  endfunction

  function automatic int floor_div(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) quotient = quotient - 1;
    return quotient;
  endfunction

  // Weights that add up to exactly 256, the remainder to the center
  function automatic void normalize(input int raw_weight[TAPS], output int weight[TAPS]);
    int total;
    int others;
    total = 0;
    for (int t = 0; t < TAPS; t++) total += raw_weight[t];
    others = 0;
    for (int t = 0; t < TAPS; t++) begin
      weight[t] = 0;
      if (t != CENTER && total != 0) weight[t] = (256 * raw_weight[t]) / total;
      others += weight[t];
    end
    weight[CENTER] = 256 - others;
  endfunction

  // Closing word from a filtered histogram
  function automatic word_t closing_word(int out[BINS], hdn_config_t config_value, bit framing_error,
                                         bit missing_prior);
    int first_bin;
    int first_height;
    int second_bin;
    int second_height;
    int left;
    int right;
    int sum3;
    int position;
    longint depth;
    word_t word;

    // Two highest local maxima, ties to the lower bin
    first_bin = 0;
    first_height = 0;
    second_bin = 0;
    second_height = 0;
    for (int b = 0; b < BINS; b++) begin
      left = (b > 0) ? out[b - 1] : 0;
      right = (b < BINS - 1) ? out[b + 1] : 0;
      if (out[b] > left && out[b] >= right) begin
        if (out[b] > first_height) begin
          second_bin = first_bin;
          second_height = first_height;
          first_bin = b;
          first_height = out[b];
        end else if (out[b] > second_height) begin
          second_bin = b;
          second_height = out[b];
        end
      end
    end

    // Three-bin centroid
    left = (first_bin > 0) ? out[first_bin - 1] : 0;
    right = (first_bin < BINS - 1) ? out[first_bin + 1] : 0;
    sum3 = left + out[first_bin] + right;
    if (sum3 == 0) position = 16 * first_bin;
    else position = 16 * first_bin + floor_div(32 * (right - left) + sum3, 2 * sum3);

    depth = longint'(config_value.offset) + ((longint'(position) * longint'(config_value.bin_width) + 128) >> 8);
    if (depth > 65535) depth = 65535;

    word = '0;
    word[38:36] = TAG_CLOSING;
    word[15:0] = depth[15:0];
    word[26:16] = position[10:0];
    word[33:27] = second_bin[6:0];
    word[34] = framing_error;
    word[35] = missing_prior;
    return word;
  endfunction

  // One window between its completing header and its last output word
  class hdn_window;
    longint header_edge;
    int row;
    int column;
    bit frame_start;
    hdn_config_t config_value;
    bit tap_inside[9];
    int slot[9];
    int weight[TAPS];
    int weight_broken[TAPS];
    bit prior_present;
    int prior_break;
    bit [11:0] prior_counts[BINS];
    int cut;
    int echo_cut;
    bit framing_error;
    bit missing_prior;
    int out[BINS];

    function new();
      prior_present = 0;
      prior_break = WORDS;
      cut = WORDS;
      echo_cut = WORDS + 1;
      framing_error = 0;
      missing_prior = 0;
      for (int b = 0; b < BINS; b++) prior_counts[b] = '0;
    endfunction
  endclass

  class hdn_model;

    // Reset synchronizer, as seen from the pins
    bit sync_first;
    bit sync_second;
    bit known;
    longint known_from;
    longint current_edge;

    // Expected output, by the edge that samples it
    bit schedule_used[SCHEDULE];
    longint schedule_edge[SCHEDULE];
    word_t schedule_word[SCHEDULE];

    // Configuration banks
    hdn_config_t pending;
    bit pending_valid;
    hdn_config_t previous_frame;
    bit [35:0] config_words[WORDS];

    // Raw framer
    packet_kind_t packet_kind;
    int packet_words;
    longint packet_header_edge;
    bit packet_counted;
    int packet_slot;

    // Stream state
    bit running;
    bit after_flush;
    int width;
    int next_n;
    longint stream_base;
    longint counted;
    int frame_id;
    hdn_config_t frame_config[16];

    // Packets and lines of the stream
    bit ring_flush[RING];
    bit ring_frame_start[RING];
    int ring_amplitude[RING];
    int ring_peak[RING];
    bit [11:0] ring_counts[RING][BINS];
    bit line_flush[RING];
    int line_frame[RING];

    // Framing error flag target
    longint last_header_edge;
    hdn_window last_window;

    hdn_window open_windows[$];

    // Results for the bench
    int windows_sent;
    int echo_words;
    int restarts;
    int missing_priors;
    int broken_priors;
    int cut_windows;
    int echo_cut_windows;
    int flagged_windows;
    int errors[ERROR_KINDS];
    int overlaps;
    window_info_t sent[$];

    // The synchronizer is taken to power up out of reset, so no output is judged before the first
    // reset has surely acted
    function new();
      sync_first = 1;
      sync_second = 1;
      known = 0;
      known_from = 0;
      current_edge = 0;
      for (int i = 0; i < SCHEDULE; i++) begin
        schedule_used[i] = 0;
        schedule_edge[i] = -1;
        schedule_word[i] = '0;
      end
      windows_sent = 0;
      echo_words = 0;
      restarts = 0;
      missing_priors = 0;
      broken_priors = 0;
      cut_windows = 0;
      echo_cut_windows = 0;
      flagged_windows = 0;
      overlaps = 0;
      for (int i = 0; i < ERROR_KINDS; i++) errors[i] = 0;
      counted = 0;
      frame_id = 0;
      clear_state();
    endfunction

    function void clear_state();
      pending = reset_config();
      pending_valid = 1;
      previous_frame = reset_config();
      for (int i = 0; i < 16; i++) frame_config[i] = reset_config();
      packet_kind = PACKET_NONE;
      packet_words = 0;
      packet_counted = 0;
      running = 0;
      after_flush = 0;
      width = MAX_WIDTH;
      next_n = 0;
      stream_base = counted;
      last_header_edge = -100;
      last_window = null;
      open_windows.delete();
    endfunction

    function void put(longint at_edge, word_t word);
      int index;
      index = int'(at_edge % SCHEDULE);
      if (schedule_used[index] && schedule_edge[index] == at_edge) begin
        overlaps++;
        $display("MODEL: two output words for edge %0d", at_edge);
      end
      schedule_used[index] = 1;
      schedule_edge[index] = at_edge;
      schedule_word[index] = word;
    endfunction

    // Expected port values sampled at edge at_edge
    function void expected(longint at_edge, output bit is_known, output bit valid, output word_t data);
      int index;
      index = int'(at_edge % SCHEDULE);
      is_known = known && at_edge >= known_from;
      if (schedule_used[index] && schedule_edge[index] == at_edge) begin
        valid = 1;
        data = schedule_word[index];
      end else begin
        valid = 0;
        data = '0;
      end
    endfunction

    function void release_edge(longint at_edge);
      int index;
      index = int'(at_edge % SCHEDULE);
      if (schedule_edge[index] == at_edge) schedule_used[index] = 0;
    endfunction

    function bit busy();
      if (open_windows.size() != 0) return 1;
      for (int i = 0; i < SCHEDULE; i++) begin
        if (schedule_used[i] && schedule_edge[i] > current_edge) return 1;
      end
      return 0;
    endfunction

    // One rising edge with the inputs it samples. Transfers sampled while rst_n is low, or in the edge after
    // it rises, are lost; the registers are reset two edges after rst_n is sampled low.
    function void step(bit rst_n, bit raw_valid, word_t raw_data, bit prior_valid, word_t prior_data);
      bit in_reset;
      bit lost;
      current_edge++;
      in_reset = !sync_second;
      lost = !rst_n || !sync_first;
      sync_second = sync_first;
      sync_first = rst_n;

      if (in_reset) begin
        apply_reset();
        return;
      end

      if (!lost) begin
        take_prior(prior_valid, prior_data);
        take_raw(raw_valid, raw_data, prior_valid, prior_data);
      end
      advance_windows();
    endfunction

    // Output already due at this edge still leaves; later words and windows are gone
    function void apply_reset();
      for (int i = 0; i < SCHEDULE; i++) begin
        if (schedule_used[i] && schedule_edge[i] > current_edge) schedule_used[i] = 0;
      end
      while (sent.size() != 0 && sent[sent.size() - 1].header_edge + LATENCY > current_edge) begin
        void'(sent.pop_back());
        windows_sent--;
      end
      clear_state();
      if (!known) begin
        known = 1;
        known_from = current_edge + 1;
      end
    endfunction

    // Prior bin words of the windows in flight
    function void take_prior(bit prior_valid, word_t prior_data);
      foreach (open_windows[i]) begin
        hdn_window window;
        longint offset;
        window = open_windows[i];
        offset = current_edge - window.header_edge;
        if (offset >= 1 && offset <= WORDS && window.prior_present && window.prior_break == WORDS) begin
          if (prior_valid && prior_data[38:36] == TAG_BIN) begin
            for (int lane = 0; lane < 3; lane++) begin
              window.prior_counts[3 * (offset - 1) + lane] = prior_data[12 * lane +: 12];
            end
          end else begin
            window.prior_break = int'(offset - 1);
            window.missing_prior = 1;
            broken_priors++;
          end
        end
      end
    endfunction

    function void framing_error(error_kind_t kind);
      errors[kind]++;
      if (last_window != null && current_edge - last_header_edge >= 1
          && current_edge - last_header_edge <= WORDS + 1) begin
        if (!last_window.framing_error) flagged_windows++;
        last_window.framing_error = 1;
      end
      running = 0;
    endfunction

    function void take_raw(bit raw_valid, word_t raw_data, bit prior_valid, word_t prior_data);
      bit [2:0] tag;
      tag = raw_data[38:36];

      if (packet_kind != PACKET_NONE) begin
        if (raw_valid && tag == TAG_BIN) begin
          take_word(raw_data);
          return;
        end

        // Packet cut at word packet_words
        if (packet_counted && last_window != null && last_header_edge == packet_header_edge) begin
          last_window.cut = packet_words;
          cut_windows++;
        end
        packet_kind = PACKET_NONE;
        packet_counted = 0;
        if (!raw_valid) begin
          if (running) framing_error(ERR_CUT);
          else errors[ERR_CUT]++;
          return;
        end
        if (tag >= TAG_CLOSING) begin
          if (running) framing_error(ERR_BAD_TAG);
          else errors[ERR_BAD_TAG]++;
          return;
        end
        if (running) framing_error(ERR_EARLY);
        else errors[ERR_EARLY]++;
        take_header(raw_data, prior_valid, prior_data);
        return;
      end

      if (!raw_valid) return;
      if (tag == TAG_BIN || tag >= TAG_CLOSING) begin
        if (running) framing_error(tag == TAG_BIN ? ERR_STRAY : ERR_BAD_TAG);
        else errors[tag == TAG_BIN ? ERR_STRAY : ERR_BAD_TAG]++;
        return;
      end
      take_header(raw_data, prior_valid, prior_data);
    endfunction

    function void take_word(word_t raw_data);
      if (packet_kind == PACKET_CONFIG) begin
        config_words[packet_words] = raw_data[35:0];
        put(current_edge + LATENCY, raw_data);
        echo_words++;
      end else if (packet_counted) begin
        for (int lane = 0; lane < 3; lane++) begin
          ring_counts[packet_slot][3 * packet_words + lane] = raw_data[12 * lane +: 12];
        end
      end
      packet_words++;
      if (packet_words == WORDS) begin
        if (packet_kind == PACKET_CONFIG) begin
          hdn_config_t config_value;
          config_value = decode_config(config_words);
          if (config_value.width >= 3 && config_value.width <= MAX_WIDTH) begin
            pending = config_value;
            pending_valid = 1;
          end
        end
        packet_kind = PACKET_NONE;
        packet_counted = 0;
      end
    endfunction

    function void take_header(word_t raw_data, bit prior_valid, word_t prior_data);
      bit [2:0] tag;
      bit start_of_frame;
      bit start_of_line;
      int column;
      tag = raw_data[38:36];
      start_of_frame = raw_data[20];
      start_of_line = raw_data[19];
      packet_words = 0;
      packet_header_edge = current_edge;
      packet_counted = 0;

      if (tag == TAG_CONFIG) begin
        packet_kind = PACKET_CONFIG;
        pending_valid = 0;
        echo_stops_windows();
        put(current_edge + LATENCY, raw_data);
        echo_words++;
        return;
      end

      packet_kind = (tag == TAG_PIXEL) ? PACKET_PIXEL : PACKET_FLUSH;
      column = running ? next_n % width : 0;

      if (tag == TAG_FLUSH) begin
        if (running && !after_flush && column != 0) framing_error(ERR_FLUSH);
        if (!running) begin
          drop_header();
          return;
        end
        after_flush = 1;
        count_packet(raw_data, prior_valid, prior_data, 0);
        return;
      end

      if (!running) begin
        if (start_of_frame) restart(raw_data, prior_valid, prior_data);
        else drop_header();
        return;
      end

      if (after_flush) begin
        if (start_of_frame) begin
          restart(raw_data, prior_valid, prior_data);
        end else begin
          framing_error(ERR_NO_FRAME);
          drop_header();
        end
        return;
      end

      if (start_of_frame && column == 0) begin
        int new_width;
        new_width = pending_valid ? int'(pending.width) : int'(previous_frame.width);
        if (new_width == width) begin
          choose_frame();
          count_packet(raw_data, prior_valid, prior_data, 1);
        end else begin
          framing_error(ERR_WIDTH);
          restart(raw_data, prior_valid, prior_data);
        end
      end else if (!start_of_frame && start_of_line && column == 0) begin
        count_packet(raw_data, prior_valid, prior_data, 0);
      end else if (!start_of_frame && !start_of_line && column != 0) begin
        count_packet(raw_data, prior_valid, prior_data, 0);
      end else begin
        framing_error(ERR_MARKS);
        if (start_of_frame) restart(raw_data, prior_valid, prior_data);
        else drop_header();
      end
    endfunction

    // An echo header within 32 cycles of a cut window's header ends that window's output in the cycle
    // before it. Word 32 stands for the closing word.
    function void echo_stops_windows();
      foreach (open_windows[i]) begin
        longint offset;
        offset = current_edge - open_windows[i].header_edge;
        if (offset >= 1 && offset <= WORDS && open_windows[i].echo_cut > WORDS) begin
          open_windows[i].echo_cut = int'(offset);
          echo_cut_windows++;
        end
      end
    endfunction

    function void drop_header();
      last_header_edge = current_edge;
      last_window = null;
    endfunction

    function void choose_frame();
      if (pending_valid) previous_frame = pending;
      frame_id++;
      frame_config[frame_id % 16] = previous_frame;
    endfunction

    function void restart(word_t raw_data, bit prior_valid, word_t prior_data);
      choose_frame();
      width = int'(previous_frame.width);
      running = 1;
      after_flush = 0;
      next_n = 0;
      stream_base = counted;
      restarts++;
      count_packet(raw_data, prior_valid, prior_data, 1);
    endfunction

    // A pixel or flush packet that joins the stream as packet next_n
    function void count_packet(word_t raw_data, bit prior_valid, word_t prior_data, bit new_frame);
      int n;
      int line;
      bit is_flush;
      n = next_n;
      next_n++;
      line = n / width;
      is_flush = raw_data[38:36] == TAG_FLUSH;
      packet_slot = int'(counted % RING);
      counted++;
      packet_counted = 1;

      ring_flush[packet_slot] = is_flush;
      ring_frame_start[packet_slot] = new_frame;
      ring_amplitude[packet_slot] = int'(raw_data[11:0]);
      ring_peak[packet_slot] = int'(raw_data[18:12]);
      for (int b = 0; b < BINS; b++) ring_counts[packet_slot][b] = '0;
      if (n % width == 0) begin
        line_flush[line % RING] = is_flush;
        line_frame[line % RING] = is_flush ? -1 : frame_id;
      end

      last_header_edge = current_edge;
      last_window = null;
      if (n >= width + 1) open_window(n, prior_valid, prior_data);
    endfunction

    function int slot_of(int n);
      return int'((stream_base + longint'(n)) % RING);
    endfunction

    function void open_window(int n, bit prior_valid, word_t prior_data);
      hdn_window window;
      int center;
      int row;
      int column;
      int center_slot;
      int center_frame;
      int raw_weight[TAPS];
      int class_of[9];
      int center_peak;

      center = n - width - 1;
      center_slot = slot_of(center);
      if (ring_flush[center_slot]) return;

      row = center / width;
      column = center % width;
      center_frame = line_frame[row % RING];
      class_of = '{2, 1, 2, 1, 0, 1, 2, 1, 2};

      window = new();
      window.header_edge = current_edge;
      window.row = row;
      window.column = column;
      window.frame_start = ring_frame_start[center_slot];
      window.config_value = frame_config[center_frame % 16];
      center_peak = ring_peak[center_slot];

      // Spatial taps
      for (int dr = -1; dr <= 1; dr++) begin
        bit line_inside;
        int tap_line;
        tap_line = row + dr;
        line_inside = tap_line >= 0 && !line_flush[tap_line % RING] && line_frame[tap_line % RING] == center_frame;
        for (int dc = -1; dc <= 1; dc++) begin
          int tap;
          int tap_column;
          tap = 3 * (dr + 1) + (dc + 1);
          tap_column = column + dc;
          window.tap_inside[tap] = line_inside && tap_column >= 0 && tap_column < width;
          window.slot[tap] = window.tap_inside[tap] ? slot_of(tap_line * width + tap_column) : 0;
          raw_weight[tap] = 0;
          if (window.tap_inside[tap]) begin
            int distance;
            distance = ring_peak[window.slot[tap]] - center_peak;
            if (distance < 0) distance = -distance;
            if (distance > 15) distance = 15;
            if (ring_amplitude[window.slot[tap]] >= int'(window.config_value.threshold[class_of[tap]])) begin
              raw_weight[tap] = int'(window.config_value.range_table[class_of[tap]][distance]);
            end
          end
        end
      end

      // Temporal tap
      raw_weight[TEMPORAL] = 0;
      window.prior_present = prior_valid && prior_data[38:36] == TAG_PIXEL;
      if (window.prior_present) begin
        int distance;
        distance = int'(prior_data[18:12]) - center_peak;
        if (distance < 0) distance = -distance;
        if (distance > 15) distance = 15;
        if (int'(prior_data[11:0]) >= int'(window.config_value.threshold[3])) begin
          raw_weight[TEMPORAL] = int'(window.config_value.range_table[3][distance]);
        end
      end else begin
        window.missing_prior = 1;
        missing_priors++;
      end

      normalize(raw_weight, window.weight);
      for (int t = 0; t < TAPS; t++) window.weight_broken[t] = window.weight[t];
      window.weight_broken[CENTER] = window.weight[CENTER] + window.weight[TEMPORAL];
      window.weight_broken[TEMPORAL] = 0;

      open_windows.push_back(window);
      last_window = window;
    endfunction

    // Bin word j of a window leaves as soon as its inputs are in, at edge header + j + 1; the closing
    // word waits one more edge for an error on the next header
    function void advance_windows();
      while (open_windows.size() != 0 && current_edge - open_windows[0].header_edge > WORDS + 1) begin
        void'(open_windows.pop_front());
      end
      foreach (open_windows[i]) begin
        hdn_window window;
        longint offset;
        window = open_windows[i];
        offset = current_edge - window.header_edge;
        if (offset >= 1 && offset <= WORDS) send_word(window, int'(offset - 1));
        if (offset == WORDS + 1 && window.echo_cut > WORDS) begin
          put(window.header_edge + LATENCY + WORDS,
              closing_word(window.out, window.config_value, window.framing_error, window.missing_prior));
        end
      end
    endfunction

    function void send_word(hdn_window window, int j);
      word_t word;
      for (int lane = 0; lane < 3; lane++) begin
        int b;
        longint sum;
        b = 3 * j + lane;
        sum = 0;
        if (j < window.cut) begin
          for (int tap = 0; tap < 9; tap++) begin
            if (window.tap_inside[tap]) begin
              int tap_weight;
              tap_weight = (j < window.prior_break) ? window.weight[tap] : window.weight_broken[tap];
              sum += longint'(tap_weight) * longint'(ring_counts[window.slot[tap]][b]);
            end
          end
          if (j < window.prior_break) sum += longint'(window.weight[TEMPORAL]) * longint'(window.prior_counts[b]);
          sum = (sum + 128) >>> 8;
          if (sum > 4095) sum = 4095;
        end
        window.out[b] = int'(sum);
      end

      word = '0;
      if (j == 0) word[38:36] = window.frame_start ? TAG_FRAME : TAG_FIRST;
      word[11:0] = window.out[3 * j][11:0];
      word[23:12] = window.out[3 * j + 1][11:0];
      word[35:24] = window.out[3 * j + 2][11:0];
      if (j < window.echo_cut) put(window.header_edge + LATENCY + j, word);

      if (j == 0) begin
        window_info_t info;
        windows_sent++;
        info.header_edge = window.header_edge;
        info.row = window.row;
        info.column = window.column;
        info.frame_start = window.frame_start;
        sent.push_back(info);
      end
    endfunction

  endclass

endpackage
