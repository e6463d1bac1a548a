--- a/rtl/hdn_config.sv
+++ b/rtl/hdn_config.sv
@@ -3,7 +3,8 @@
 // A configuration packet writes the pending bank word by word and marks it valid after its last word.
 // At every start of frame a valid pending bank is copied into the frame bank that the running frame
 // does not use. Every window selects its frame's bank for the weight tables in its first cycle and
-// keeps its own copy of the bin width and range offset, so a later bank copy can't reach its depth.
+// keeps its own copy of the bin width, range offset and minimum peak height, so a later bank copy can't
+// reach its depth.
 
 module hdn_config
   import hdn_pkg::*;
@@ -33,7 +34,8 @@
   output logic [3:0][15:0][7:0]  range_table,
   output logic [3:0][11:0]       threshold,
   output logic [11:0]            bin_width,
-  output logic [15:0]            range_offset
+  output logic [15:0]            range_offset,
+  output logic [11:0]            minimum_height
 );
 
   localparam logic [19:0] RESET_WORD17 = {RESET_WIDTH, 12'd0};
@@ -43,6 +45,7 @@
   logic [35:0]       pending_word16;
   logic [19:0]       pending_word17;
   logic [27:0]       pending_word18;
+  logic [11:0]       pending_word19;
   logic              pending_valid_q;
   logic [7:0]        width_field;
   logic              width_legal;
@@ -93,7 +96,7 @@
       end
 
       assign pending_word17 = field_q;
-    end else begin : g_depth
+    end else if (word == 18) begin : g_depth
       logic [27:0] field_q;
 
       always_ff @(posedge word_clk) begin
@@ -105,6 +108,18 @@
       end
 
       assign pending_word18 = field_q;
+    end else begin : g_minimum
+      logic [11:0] field_q;
+
+      always_ff @(posedge word_clk) begin
+        if (rst) begin
+          field_q <= '0;
+        end else begin
+          field_q <= config_data[11:0];
+        end
+      end
+
+      assign pending_word19 = field_q;
     end
   end
 
@@ -130,6 +145,7 @@
   logic [1:0][35:0]       frame_word16;
   logic [1:0][19:0]       frame_word17;
   logic [1:0][27:0]       frame_word18;
+  logic [1:0][11:0]       frame_word19;
   logic                   current_bank_q;
   logic                   bank_switch;
 
@@ -149,6 +165,7 @@
     logic [35:0]       word16_q;
     logic [19:0]       word17_q;
     logic [27:0]       word18_q;
+    logic [11:0]       word19_q;
 
     always_ff @(posedge bank_clk) begin
       if (rst) begin
@@ -156,11 +173,13 @@
         word16_q <= '0;
         word17_q <= RESET_WORD17;
         word18_q <= '0;
+        word19_q <= '0;
       end else begin
         table_q <= pending_table;
         word16_q <= pending_word16;
         word17_q <= pending_word17;
         word18_q <= pending_word18;
+        word19_q <= pending_word19;
       end
     end
 
@@ -168,6 +187,7 @@
     assign frame_word16[bank] = word16_q;
     assign frame_word17[bank] = word17_q;
     assign frame_word18[bank] = word18_q;
+    assign frame_word19[bank] = word19_q;
   end
 
   always_ff @(posedge clk) begin
@@ -198,6 +218,8 @@
   // depth settings: taken at the window start, handed to the peak stage with the first product
   logic [27:0] window_depth_q;
   logic [27:0] peak_depth_q;
+  logic [11:0] window_minimum_q;
+  logic [11:0] peak_minimum_q;
   logic        window_clk;
   logic        peak_clk;
 
@@ -217,13 +239,16 @@
 
   always_ff @(posedge window_clk) begin
     window_depth_q <= frame_word18[window_bank];
+    window_minimum_q <= frame_word19[window_bank];
   end
 
   always_ff @(posedge peak_clk) begin
     peak_depth_q <= window_depth_q;
+    peak_minimum_q <= window_minimum_q;
   end
 
   assign bin_width = peak_depth_q[11:0];
   assign range_offset = peak_depth_q[27:12];
+  assign minimum_height = peak_minimum_q;
 
 endmodule
--- a/rtl/hdn_peak_stage.sv
+++ b/rtl/hdn_peak_stage.sv
@@ -4,7 +4,8 @@
 // network ranks the new maxima against the two held ones. The strongest keeps the numerator and
 // denominator of its centroid, so that after the last word a short restoring division, a multiply and
 // a saturating add give the depth. These final steps run on their own registers, because the next
-// window's first word arrives while they are busy.
+// window's first word arrives while they are busy. A strongest peak below the window's minimum height
+// is sent as no return, with depth 0 and position 2047.
 
 module hdn_peak_stage (
   input  logic             clk,
@@ -16,6 +17,7 @@
   input  logic             total_last,
   input  logic [11:0]      bin_width,
   input  logic [15:0]      range_offset,
+  input  logic [11:0]      minimum_height,
   output logic             peak_valid,
   output logic [15:0]      depth,
   output logic [10:0]      position,
@@ -223,10 +225,12 @@
   // window settings, taken with the last word
   logic [11:0] bin_width_q;
   logic [15:0] range_offset_q;
+  logic [11:0] minimum_q;
 
   always_ff @(posedge setting_clk) begin
     bin_width_q <= bin_width;
     range_offset_q <= range_offset;
+    minimum_q <= minimum_height;
   end
 
   // centroid division, first three quotient bits
@@ -247,13 +251,16 @@
   logic [2:0]  upper_quotient_q;
   logic [6:0]  strongest_bin_q;
   logic [6:0]  second_bin_final_q;
+  logic        below_q;
 
+  // A strongest peak below the window's minimum height is no return. Without a maximum its height is 0.
   always_ff @(posedge divide_clk) begin
     remainder_q <= upper_remainder[3][18:0];
     divisor_q <= strongest_q.divisor;
     upper_quotient_q <= {upper_bit[0], upper_bit[1], upper_bit[2]};
     strongest_bin_q <= strongest_q.rank.bin;
     second_bin_final_q <= second_q.bin;
+    below_q <= strongest_q.rank.height < minimum_q;
   end
 
   // last two quotient bits and the position in 1/16 bin
@@ -282,10 +289,12 @@
 
   logic [10:0] position_q;
   logic [6:0]  second_peak_q;
+  logic        no_return_q;
 
   always_ff @(posedge correct_clk) begin
     position_q <= position_next;
     second_peak_q <= second_bin_final_q;
+    no_return_q <= below_q;
   end
 
   // Depth in mm. The offset goes into the sum shifted by 8 bits, which gives the same result as adding it
@@ -302,9 +311,10 @@
   logic [10:0] position_out_q;
   logic [6:0]  second_peak_out_q;
 
+  // no return: depth 0 and position 2047, which no peak reaches
   always_ff @(posedge output_clk) begin
-    depth_q <= depth_next;
-    position_out_q <= position_q;
+    depth_q <= no_return_q ? 16'd0 : depth_next;
+    position_out_q <= no_return_q ? 11'd2047 : position_q;
     second_peak_out_q <= second_peak_q;
   end
 
--- a/rtl/hdn_pkg.sv
+++ b/rtl/hdn_pkg.sv
@@ -29,7 +29,7 @@
   localparam int LANES          = 10;
 
   // configuration
-  localparam int CONFIG_FIELD_WORDS = 19;
+  localparam int CONFIG_FIELD_WORDS = 20;
   localparam int TABLE_WORDS        = 16;
   localparam int WIDTH_MIN          = 3;
   localparam int WIDTH_MAX          = 184;
--- a/rtl/inanga_hdn.sv
+++ b/rtl/inanga_hdn.sv
@@ -108,6 +108,7 @@
   logic [3:0][11:0]      threshold;
   logic [11:0]           bin_width;
   logic [15:0]           range_offset;
+  logic [11:0]           minimum_height;
 
   hdn_config u_config (
     .clk             (clk),
@@ -129,7 +130,8 @@
     .range_table     (range_table),
     .threshold       (threshold),
     .bin_width       (bin_width),
-    .range_offset    (range_offset)
+    .range_offset    (range_offset),
+    .minimum_height  (minimum_height)
   );
 
   // delay lines: {restart, header, echo, payload} and {word ok, payload}
@@ -563,6 +565,7 @@
     .total_last   (total_last),
     .bin_width    (bin_width),
     .range_offset (range_offset),
+    .minimum_height (minimum_height),
     .peak_valid   (peak_valid),
     .depth        (depth),
     .position     (position),
