--- a/tb/hdn_model_pkg.sv
+++ b/tb/hdn_model_pkg.sv
@@ -34,6 +34,7 @@
     bit [7:0] width;
     bit [11:0] bin_width;
     bit [15:0] offset;
+    bit [11:0] minimum;
   } hdn_config_t;
 
   typedef enum int {
@@ -63,6 +64,14 @@
     bit frame_start;
   } window_info_t;
 
+  typedef struct {
+    longint closing_edge;
+    longint center_edge;
+  } closing_info_t;
+
+  // Position of a window without a return, beyond every peak's
+  localparam int NO_RETURN = 2047;
+
   function automatic hdn_config_t reset_config();
     hdn_config_t config_value;
     config_value = '0;
@@ -88,6 +97,7 @@
     config_value.width = words[17][19:12];
     config_value.bin_width = words[18][11:0];
     config_value.offset = words[18][27:12];
+    config_value.minimum = words[19][11:0];
     return config_value;
   endfunction
 
@@ -103,6 +113,7 @@
     words[16] = {config_value.threshold[2], config_value.threshold[1], config_value.threshold[0]};
     words[17] = {16'd0, config_value.width, config_value.threshold[3]};
     words[18] = {8'd0, config_value.offset, config_value.bin_width};
+    words[19] = {24'd0, config_value.minimum};
   endfunction
 
   function automatic int floor_div(int numerator, int denominator);
@@ -172,6 +183,12 @@
     depth = longint'(config_value.offset) + ((longint'(position) * longint'(config_value.bin_width) + 128) >> 8);
     if (depth > 65535) depth = 65535;
 
+    // No return below the minimum height; an all-zero histogram has height 0
+    if (first_height < int'(config_value.minimum)) begin
+      depth = 0;
+      position = NO_RETURN;
+    end
+
     word = '0;
     word[38:36] = TAG_CLOSING;
     word[15:0] = depth[15:0];
@@ -185,6 +202,7 @@
   // One window between its completing header and its last output word
   class hdn_window;
     longint header_edge;
+    longint center_edge;
     int row;
     int column;
     bit frame_start;
@@ -255,6 +273,7 @@
     bit ring_frame_start[RING];
     int ring_amplitude[RING];
     int ring_peak[RING];
+    longint ring_header_edge[RING];
     bit [11:0] ring_counts[RING][BINS];
     bit line_flush[RING];
     int line_frame[RING];
@@ -277,6 +296,7 @@
     int errors[ERROR_KINDS];
     int overlaps;
     window_info_t sent[$];
+    closing_info_t closings[$];
 
     // The synchronizer is taken to power up out of reset, so no output is judged before the first
     // reset has surely acted
@@ -396,6 +416,9 @@
         void'(sent.pop_back());
         windows_sent--;
       end
+      while (closings.size() != 0 && closings[closings.size() - 1].closing_edge > current_edge) begin
+        void'(closings.pop_back());
+      end
       clear_state();
       if (!known) begin
         known = 1;
@@ -625,6 +648,7 @@
       ring_frame_start[packet_slot] = new_frame;
       ring_amplitude[packet_slot] = int'(raw_data[11:0]);
       ring_peak[packet_slot] = int'(raw_data[18:12]);
+      ring_header_edge[packet_slot] = current_edge;
       for (int b = 0; b < BINS; b++) ring_counts[packet_slot][b] = '0;
       if (n % width == 0) begin
         line_flush[line % RING] = is_flush;
@@ -662,6 +686,7 @@
 
       window = new();
       window.header_edge = current_edge;
+      window.center_edge = ring_header_edge[center_slot];
       window.row = row;
       window.column = column;
       window.frame_start = ring_frame_start[center_slot];
@@ -732,8 +757,12 @@
         offset = current_edge - window.header_edge;
         if (offset >= 1 && offset <= WORDS) send_word(window, int'(offset - 1));
         if (offset == WORDS + 1 && window.echo_cut > WORDS) begin
-          put(window.header_edge + LATENCY + WORDS,
+          closing_info_t closing;
+          closing.closing_edge = window.header_edge + LATENCY + WORDS;
+          closing.center_edge = window.center_edge;
+          put(closing.closing_edge,
               closing_word(window.out, window.config_value, window.framing_error, window.missing_prior));
+          closings.push_back(closing);
         end
       end
     endfunction
--- a/tb/inanga_hdn_tb.sv
+++ b/tb/inanga_hdn_tb.sv
@@ -78,6 +78,8 @@
   longint edge_number = 0;
   logic actual_valid[HISTORY];
   logic [38:0] actual_data[HISTORY];
+  int case_returns[$];
+  int case_no_returns[$];
 
   // Stimulus generator and the runs
   class hdn_stimulus;
@@ -103,6 +105,7 @@
     bit prior_noise;
     bit junk_bits;
     bit toggle_scan;
+    bit reserved_junk;
     int scene_phase;
     int pixels_sent;
     bit [35:0] shape_words[SHAPES * 32 + 1];
@@ -111,6 +114,12 @@
     int expected_windows;
     string content_problem;
 
+    // Named cases, by the first stimulus cycle of each, with the kinds of closing word they must produce
+    int case_start[$];
+    string case_name[$];
+    bit case_wants_return[$];
+    bit case_wants_no_return[$];
+
     function new(int seed);
       random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
       if (random_state == 0) random_state = 32'h1;
@@ -122,6 +131,7 @@
       prior_noise = 0;
       junk_bits = 0;
       toggle_scan = 0;
+      reserved_junk = 0;
       scene_phase = 0;
       pixels_sent = 0;
       expected_windows = -1;
@@ -265,6 +275,10 @@
       bit [35:0] payload[WORDS];
       word_t header;
       encode_config(config_value, payload);
+      if (reserved_junk) begin
+        payload[19][35:12] = random_word()[23:0];
+        for (int k = 20; k < WORDS; k++) payload[k] = {random_word()[3:0], random_word()};
+      end
       header = '0;
       header[38:36] = TAG_CONFIG;
       if (junk_bits) header[35:0] = {random_word()[3:0], random_word()};
@@ -1127,6 +1141,257 @@
       expected_windows = SHAPES + 6 + SHAPES + 6 + 9 + 6;
     endfunction
 
+    // Minimum peak height: cases named by their first stimulus cycle
+    function void begin_case(string name, bit wants_return, bit wants_no_return);
+      case_start.push_back(cursor);
+      case_name.push_back(name);
+      case_wants_return.push_back(wants_return);
+      case_wants_no_return.push_back(wants_no_return);
+    endfunction
+
+    function int case_of(longint index);
+      int found;
+      found = -1;
+      foreach (case_start[k]) begin
+        if (case_start[k] <= index) found = k;
+      end
+      return found;
+    endfunction
+
+    // All tables zero, so every filtered histogram is its center pixel's own
+    function hdn_config_t pass_config(int width, int minimum, int bin_width, int offset);
+      hdn_config_t config_value;
+      config_value = '0;
+      config_value.width = width[7:0];
+      config_value.minimum = minimum[11:0];
+      config_value.bin_width = bin_width[11:0];
+      config_value.offset = offset[15:0];
+      return config_value;
+    endfunction
+
+    function histogram_t with_peak(histogram_t counts, int bin, int height);
+      counts[bin] = height[11:0];
+      if (bin > 0) counts[bin - 1] = 12'(height / 2);
+      if (bin < BINS - 1) counts[bin + 1] = 12'(height * 3 / 4);
+      return counts;
+    endfunction
+
+    // Strongest peak of exactly first_height, a lower second peak at least four bins away and a floor below
+    // both. A height of 0 gives the all-zero histogram.
+    function histogram_t peak_histogram(int first_bin, int first_height, int second_bin, int second_height);
+      histogram_t counts;
+      counts = '0;
+      if (first_height == 0) return counts;
+      for (int b = 0; b < BINS; b++) counts[b] = 12'(random_range(0, second_height / 4));
+      counts = with_peak(counts, second_bin, second_height);
+      return with_peak(counts, first_bin, first_height);
+    endfunction
+
+    function histogram_t random_peaks(int height);
+      int first_bin;
+      int second_bin;
+      first_bin = random_range(0, BINS - 1);
+      second_bin = (first_bin + random_range(4, BINS - 4)) % BINS;
+      return peak_histogram(first_bin, height, second_bin, (height > 1) ? random_range(height / 4, height - 1) : 0);
+    endfunction
+
+    // Next pixel of the frame with the given histogram; its prior has no weight in a pass-through bank
+    function void next_pixel(histogram_t counts, int words = WORDS);
+      send_pixel(frame_row == 0 && frame_column == 0, frame_column == 0, random_range(0, 4095), random_range(0, 95),
+                 counts, words, PRIOR_OK, 0, random_range(0, 4095), random_range(0, 95),
+                 make_histogram(random_range(0, 95), 3000, 100));
+      advance_column();
+    endfunction
+
+    function void height_pixels(int count, int heights[$]);
+      for (int i = 0; i < count; i++) next_pixel(random_peaks(heights[i % heights.size()]));
+    endfunction
+
+    // Center and prior peaks at bin 60 (bin word 20) at equal weights: the filtered peak is 2000 with the
+    // prior and 400 without it
+    function void prior_pixels(int count, prior_mode_t modes[$], int details[$]);
+      for (int i = 0; i < count; i++) begin
+        histogram_t center;
+        histogram_t prior_counts;
+        center = peak_histogram(60, 400, random_range(10, 50), random_range(100, 300));
+        prior_counts = peak_histogram(60, 3600, random_range(5, 50), random_range(100, 300));
+        send_pixel(frame_row == 0 && frame_column == 0, frame_column == 0, random_range(0, 4095), random_range(0, 95),
+                   center, WORDS, modes[i % modes.size()], details[i % details.size()], random_range(0, 4095),
+                   random_range(0, 127), prior_counts);
+        advance_column();
+      end
+    endfunction
+
+    // Packet cut by a reset, which is sampled at its words 10 to 14, so the cycle after its word 16 is the
+    // first that the block accepts. Its window and the one before are in flight.
+    function void reset_in_pixel();
+      int header_index;
+      header_index = cursor;
+      next_pixel(random_peaks(2000), 16);
+      hold_reset(header_index + 10, 5);
+      if (!lane_reset[cursor - 1] || lane_reset[cursor - 3]) content_problem = "reset not right before the access";
+    endfunction
+
+    // Minimum peak height, case by case on pass-through banks of width 4 unless noted. Each case closes its
+    // stream with W + 1 flush packets, so that every window of its frames is sent.
+    function void build_minimum();
+      int height;
+      hdn_config_t config_value;
+
+      reserved_junk = 1;
+      scene_phase = 4;
+      height = 2000;
+      hold_reset(0, 4);
+      idle(6);
+
+      // a: the minimum one below, equal to and one above the strongest height, a frame each
+      send_config(pass_config(4, height - 1, 1000, 500));
+      begin_case("a1 minimum below the height", 1, 0);
+      begin_frame(4);
+      height_pixels(4, '{height});
+      send_config(pass_config(4, height, 1500, 700));
+      height_pixels(4, '{height});
+      begin_case("a2 minimum equal to the height", 1, 0);
+      begin_frame(4);
+      height_pixels(4, '{height});
+      send_config(pass_config(4, height + 1, 2000, 900));
+      height_pixels(4, '{height});
+      begin_case("a3 minimum above the height", 0, 1);
+      begin_frame(4);
+      height_pixels(8, '{height});
+      flush(5);
+
+      // The filtered scene spreads its heights around the minimum
+      config_value = table_config(6, 100, 120, 60, 90, 10);
+      config_value.minimum = 12'd1200;
+      send_config(config_value);
+      begin_case("a4 filtered scene, minimum 1200", 1, 1);
+      frame_of_scene(6, 3);
+      flush(7);
+
+      // b: the minimum changes across the height between two frames. The second configuration goes into the
+      // first frame, so pixels (1, 0) and (1, 1) of the second frame follow each other without a gap.
+      for (int swap = 0; swap < 2; swap++) begin
+        send_config(pass_config(4, swap ? height + 1 : height - 1, 800 + 1000 * swap, 100));
+        begin_case(swap ? "b2 minimum from above to below the height" : "b1 minimum from below to above the height",
+                   1, 1);
+        begin_frame(4);
+        height_pixels(2, '{height});
+        send_config(pass_config(4, swap ? height - 1 : height + 1, 3000 - 1000 * swap, 2500));
+        height_pixels(6, '{height});
+        begin_frame(4);
+        height_pixels(8, '{height});
+        flush(5);
+      end
+
+      // c: cut configuration packets and an illegal width leave the pending bank invalid, so the restarted
+      // frames keep 1500
+      send_config(pass_config(4, 1500, 1200, 300));
+      begin_case("c1 configuration cut before word 19", 1, 1);
+      begin_frame(4);
+      height_pixels(8, '{1000, 2000});
+      flush(5);
+      send_config(pass_config(4, 4095, 3500, 9000), 12);
+      idle(40);
+      begin_frame(4);
+      height_pixels(8, '{2000, 1000, 1499, 1500});
+      flush(5);
+      begin_case("c2 configuration cut between words 20 and 31", 1, 1);
+      send_config(pass_config(4, 4095, 3500, 9000), 26);
+      begin_frame(4);
+      height_pixels(8, '{1499, 1500, 1000, 2000});
+      flush(5);
+      begin_case("c3 configuration of width 2", 1, 1);
+      send_config(pass_config(2, 4095, 3500, 9000));
+      begin_frame(4);
+      height_pixels(8, '{2000, 1499, 1500, 1000});
+      flush(5);
+
+      // d: all-zero histograms at minimum 0 and 1, heights 4095 and 4094 at minimum 4095
+      send_config(pass_config(4, 0, 2000, 100));
+      begin_case("d0 minimum 0 with all-zero histograms", 1, 0);
+      begin_frame(4);
+      height_pixels(4, '{0, 1, 0, 4095});
+      send_config(pass_config(4, 1, 2000, 100));
+      height_pixels(4, '{0, 3, 0, 1});
+      begin_case("d1 minimum 1 with all-zero histograms", 1, 1);
+      begin_frame(4);
+      height_pixels(4, '{0, 1, 0, 2});
+      send_config(pass_config(4, 4095, 2500, 200));
+      height_pixels(4, '{1, 0, 4095, 0});
+      begin_case("d2 minimum 4095 with heights 4095 and 4094", 1, 1);
+      begin_frame(4);
+      height_pixels(8, '{4095, 4094});
+      flush(5);
+
+      // e: a missing prior, or one that breaks at or before the peak's word, leaves the peak below 1200.
+      // The prior of pixel n belongs to the window that pixel n completes.
+      config_value = table_config(4, 100, 0, 0, 100, 0);
+      config_value.minimum = 12'd1200;
+      send_config(config_value);
+      begin_case("e1 missing prior", 1, 1);
+      begin_frame(4);
+      prior_pixels(16, '{PRIOR_OK, PRIOR_NONE, PRIOR_BAD_HEADER, PRIOR_LATE}, '{0, 0, 3, 1});
+      flush(5);
+      begin_case("e2 broken prior", 1, 1);
+      begin_frame(4);
+      prior_pixels(16, '{PRIOR_GAP, PRIOR_BAD_WORD, PRIOR_GAP, PRIOR_BAD_WORD, PRIOR_OK}, '{5, 20, 21, 31, 0});
+      flush(5);
+
+      // f: the packet of pixel (2, 1) is cut and the stream restarts at once, into a bank with another
+      // minimum and bin width. The cut window's center (1, 0) has its strongest peak beyond the cut, so only
+      // the words sent decide: 1800 in bin 15 before a cut at word 10 (a return at 1500, none at 2500), and
+      // 800 in bin 4 before a cut at word 3 (none at 1000, a return at 500).
+      for (int gap = 0; gap < 2; gap++) begin
+        send_config(pass_config(4, gap ? 1000 : 1500, gap ? 500 : 1000, 2000));
+        begin_case(gap ? "f2 cut by a gap, restart into a lower minimum"
+                       : "f1 cut by a start of frame, restart into a higher minimum", 1, 1);
+        begin_frame(4);
+        height_pixels(2, '{height});
+        send_config(pass_config(4, gap ? 500 : 2500, gap ? 2000 : 3000, 4000));
+        height_pixels(2, '{height});
+        next_pixel(gap ? peak_histogram(15, 2000, 4, 800) : peak_histogram(40, 2000, 15, 1800));
+        height_pixels(4, '{height});
+        next_pixel(random_peaks(height), gap ? 3 : 10);
+        if (gap) idle(1);
+        begin_frame(4);
+        height_pixels(8, '{height});
+        flush(5);
+      end
+
+      // g: a reset in mid-packet with windows in flight. The first accepted cycle carries a configuration
+      // header, and in the second case a start of frame that finds the reset configuration (width 184,
+      // minimum 0).
+      send_config(pass_config(4, 1500, 1000, 600));
+      begin_case("g1 reset, then a configuration header in the first accepted cycle", 1, 1);
+      begin_frame(4);
+      height_pixels(9, '{800, 1000, 2000, 1200});
+      reset_in_pixel();
+      send_config(pass_config(4, 900, 1800, 300));
+      begin_frame(4);
+      height_pixels(8, '{800, 1000, 2000, 1200});
+      flush(5);
+
+      send_config(pass_config(4, 3000, 1000, 600));
+      begin_case("g2 reset, then a start of frame in the first accepted cycle", 1, 1);
+      begin_frame(4);
+      height_pixels(9, '{800, 1000, 2000, 1200});
+      reset_in_pixel();
+      begin_frame(MAX_WIDTH);
+      height_pixels(MAX_WIDTH + 8, '{800, 1000, 2000, 1200});
+
+      // A configuration cut by the first start of frame after a reset leaves that frame the reset bank
+      send_config(pass_config(4, 3000, 1000, 600));
+      begin_case("g3 reset, then a cut configuration and a start of frame", 1, 1);
+      begin_frame(4);
+      height_pixels(9, '{800, 1000, 2000, 1200});
+      reset_in_pixel();
+      send_config(pass_config(MAX_WIDTH, 4095, 1000, 600), 25);
+      begin_frame(MAX_WIDTH);
+      height_pixels(MAX_WIDTH + 8, '{800, 1000, 2000, 1200});
+      expected_windows = -1;
+    endfunction
+
   endclass
 
   // Examples of the interface document, run on the model alone
@@ -1150,6 +1415,15 @@
     config_value.offset = 16'd1000;
     closing = closing_word(out, config_value, 1'b0, 1'b0);
     if (closing[15:0] != 16'd7178 || closing[26:16] != 11'd659) stimulus.content_problem = "depth example";
+
+    // The same peak at a minimum equal to its height, and one above it
+    config_value.minimum = 12'd300;
+    if (closing_word(out, config_value, 1'b0, 1'b0) != closing) stimulus.content_problem = "minimum equal to the height";
+    config_value.minimum = 12'd301;
+    closing = closing_word(out, config_value, 1'b0, 1'b1);
+    if (closing[15:0] != 16'd0 || closing[26:16] != 11'(NO_RETURN) || closing[35] != 1'b1) begin
+      stimulus.content_problem = "minimum above the height";
+    end
   endfunction
 
   // Scenarios that each run must have produced
@@ -1170,6 +1444,14 @@
       stimulus.content_problem = "too few windows or restarts in the mix";
     end
     if (test_name == "reset" && model.windows_sent < 20) stimulus.content_problem = "too few windows around the resets";
+    foreach (stimulus.case_name[k]) begin
+      if (stimulus.case_wants_return[k] && case_returns[k] == 0) begin
+        stimulus.content_problem = $sformatf("case %s sent no return", stimulus.case_name[k]);
+      end
+      if (stimulus.case_wants_no_return[k] && case_no_returns[k] == 0) begin
+        stimulus.content_problem = $sformatf("case %s sent no window without a return", stimulus.case_name[k]);
+      end
+    end
     if (model.overlaps != 0) stimulus.content_problem = "output packets of the stimulus overlap";
   endfunction
 
@@ -1193,6 +1475,8 @@
       note_packet(at);
     end
 
+    if (valid && data[38:36] == TAG_CLOSING) note_closing(at, actual_v, actual_d);
+
     if (actual_v !== valid || actual_d !== data) begin
       mismatches++;
       if (mismatches <= REPORTED_MISMATCHES) begin
@@ -1216,6 +1500,19 @@
     endcase
   endfunction
 
+  // Closing word of a window, counted for the case that sent its center pixel
+  function automatic void note_closing(longint at, logic actual_v, logic [38:0] actual_d);
+    closing_info_t info;
+    int index;
+    while (model.closings.size() != 0 && model.closings[0].closing_edge < at) void'(model.closings.pop_front());
+    if (model.closings.size() == 0 || model.closings[0].closing_edge != at) return;
+    info = model.closings.pop_front();
+    index = stimulus.case_of(info.center_edge - 1);
+    if (index < 0 || actual_v !== 1'b1 || actual_d[38:36] !== TAG_CLOSING) return;
+    if (actual_d[26:16] === 11'(NO_RETURN) && actual_d[15:0] === 16'd0) case_no_returns[index]++;
+    else case_returns[index]++;
+  endfunction
+
   // Latency of every output packet, against the header that completed its window
   function automatic void note_packet(longint at);
     window_info_t info;
@@ -1298,6 +1595,10 @@
              test_name, model.restarts, model.errors[0], model.errors[1], model.errors[2], model.errors[3],
              model.errors[4], model.errors[5], model.errors[6], model.errors[7], model.cut_windows, model.echo_cut_windows,
              model.flagged_windows, model.missing_priors, model.broken_priors);
+    foreach (stimulus.case_name[k]) begin
+      $display("test %s case %s: %0d returns, %0d without a return", test_name, stimulus.case_name[k],
+               case_returns[k], case_no_returns[k]);
+    end
     if (test_name == "workload" && seen_packets > 1) begin
       $display("FIGURE histogram_interval_cycles %0.3f",
                real'(last_output_edge - first_output_edge) / real'(seen_packets - 1));
@@ -1359,12 +1660,17 @@
       "chaos": stimulus.build_chaos();
       "reset_phase": stimulus.build_reset_phase();
       "banks": stimulus.build_banks();
+      "minimum": stimulus.build_minimum();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $fatal(1, "unknown test");
       end
     endcase
     stimulus.fill_prior_noise();
+    foreach (stimulus.case_name[k]) begin
+      case_returns.push_back(0);
+      case_no_returns.push_back(0);
+    end
     $display("test %s seed %0d: %0d stimulus cycles, %0d pixel packets", test_name, seed, stimulus.lane_reset.size(),
              stimulus.pixels_sent);
 
