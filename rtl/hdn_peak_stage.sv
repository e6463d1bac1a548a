// Two highest local maxima of the filtered histogram, centroid of the strongest and its depth
//
// Each word judges the last bin of the word before and its own first two bins, and a compare-exchange
// network ranks the new maxima against the two held ones. The strongest keeps the numerator and
// denominator of its centroid, so that after the last word a short restoring division, a multiply and
// a saturating add give the depth. These final steps run on their own registers, because the next
// window's first word arrives while they are busy.

module hdn_peak_stage (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0][11:0] total,
  input  logic             total_valid,
  input  logic             total_first,
  input  logic             total_last,
  input  logic [11:0]      bin_width,
  input  logic [15:0]      range_offset,
  output logic             peak_valid,
  output logic [15:0]      depth,
  output logic [10:0]      position,
  output logic [6:0]       second_peak
);

  // A candidate's centroid is floor((32 (h+ - h-) + S3) / (2 S3)), between -8 and 8 for a local maximum.
  // We keep it as numerator = 32 (h+ - h-) + 17 S3, which is never negative, and divisor = 2 S3, so that
  // the quotient plus 8 comes from an unsigned division with five quotient bits.
  typedef struct packed {
    logic [6:0]  bin;
    logic [11:0] height;
  } rank_t;

  typedef struct packed {
    rank_t       rank;
    logic [18:0] numerator;
    logic [14:0] divisor;
  } peak_t;

  // final step valid bits, index = cycle of the register minus 46
  logic [3:0] finish_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_q <= '0;
    end else begin
      finish_q <= {finish_q[2:0], total_valid & total_last};
    end
  end

  // clock gates
  logic stream_clk;
  logic setting_clk;
  logic divide_clk;
  logic correct_clk;
  logic output_clk;

  hdn_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  hdn_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (total_valid & total_last),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  hdn_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (finish_q[0]),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  hdn_clock_gate u_correct_gate (
    .clk         (clk),
    .enable      (finish_q[1]),
    .test_enable (scan_en),
    .gated_clk   (correct_clk)
  );

  hdn_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (finish_q[2]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // streaming state
  logic [11:0] previous_low_q;
  logic [11:0] previous_high_q;
  logic [6:0]  base_q;
  peak_t       strongest_q;
  rank_t       second_q;

  // word inputs, cleared for the first word
  logic [11:0] low;
  logic [11:0] high;
  logic [6:0]  base;
  peak_t       held_first;
  rank_t       held_second;

  always_comb begin
    low = total_first ? 12'd0 : previous_low_q;
    high = total_first ? 12'd0 : previous_high_q;
    base = total_first ? 7'd0 : base_q;
    held_first = total_first ? '0 : strongest_q;
    held_second = total_first ? '0 : second_q;
  end

  // Local maxima. Two adjacent bins are never both maxima, so of bins 3j - 1 and 3j at most one is,
  // and likewise of 3j + 1 and, in the last word, bin 95. Each pair shares one candidate slot.
  logic        previous_is_peak;
  logic        zero_is_peak;
  logic        one_is_peak;
  logic        two_is_peak;

  always_comb begin
    previous_is_peak = (high > low) && (high >= total[0]);
    zero_is_peak = (total[0] > high) && (total[0] >= total[1]);
    one_is_peak = (total[1] > total[0]) && (total[1] >= total[2]);
    two_is_peak = total_last && (total[2] > total[1]);
  end

  // candidate slots, lower bins in slot a
  logic [6:0]  a_bin;
  logic [11:0] a_left;
  logic [11:0] a_height;
  logic [11:0] a_right;
  logic [6:0]  b_bin;
  logic [11:0] b_left;
  logic [11:0] b_height;
  logic [11:0] b_right;

  always_comb begin
    if (previous_is_peak) begin
      a_bin = base - 7'd1;
      a_left = low;
      a_height = high;
      a_right = total[0];
    end else begin
      a_bin = base;
      a_left = high;
      a_height = zero_is_peak ? total[0] : 12'd0;
      a_right = total[1];
    end
    if (two_is_peak) begin
      b_bin = base + 7'd2;
      b_left = total[1];
      b_height = total[2];
      b_right = 12'd0;
    end else begin
      b_bin = base + 7'd1;
      b_left = total[0];
      b_height = one_is_peak ? total[1] : 12'd0;
      b_right = total[2];
    end
  end

  // centroid terms: 32 (h+ - h-) + 17 S3 = 49 h+ + 17 h - 15 h-
  peak_t a_peak;
  peak_t b_peak;

  always_comb begin
    a_peak.rank.bin = a_bin;
    a_peak.rank.height = a_height;
    a_peak.numerator = 19'(49 * a_right) + 19'(17 * a_height) - 19'(15 * a_left);
    a_peak.divisor = {14'(a_left) + 14'(a_height) + 14'(a_right), 1'b0};
    b_peak.rank.bin = b_bin;
    b_peak.rank.height = b_height;
    b_peak.numerator = 19'(49 * b_right) + 19'(17 * b_height) - 19'(15 * b_left);
    b_peak.divisor = {14'(b_left) + 14'(b_height) + 14'(b_right), 1'b0};
  end

  // Compare-exchange network after section 5.3 of "The Design of an Instruction Scheduler in a
  // Simultaneous Multi-threaded Processor", cut down to the two largest of the held pair and the new
  // pair. A slot without a maximum has height 0 and never wins. Held maxima lie in lower bins than new
  // ones, and slot a below slot b, so a comparison that ties keeps the lower bin.
  logic  b_over_a;
  logic  a_over_first;
  logic  b_over_first;
  logic  a_over_second;
  logic  b_over_second;
  logic  top_over_first;
  logic  next_over_first;
  logic  top_over_second;
  peak_t new_top;
  rank_t new_next;
  peak_t strongest_next;
  rank_t second_next;

  always_comb begin
    b_over_a = b_height > a_height;
    a_over_first = a_height > held_first.rank.height;
    b_over_first = b_height > held_first.rank.height;
    a_over_second = a_height > held_second.height;
    b_over_second = b_height > held_second.height;
    new_top = b_over_a ? b_peak : a_peak;
    new_next = b_over_a ? a_peak.rank : b_peak.rank;
    top_over_first = b_over_a ? b_over_first : a_over_first;
    next_over_first = b_over_a ? a_over_first : b_over_first;
    top_over_second = b_over_a ? b_over_second : a_over_second;
    if (top_over_first) begin
      strongest_next = new_top;
      second_next = next_over_first ? new_next : held_first.rank;
    end else begin
      strongest_next = held_first;
      second_next = top_over_second ? new_top.rank : held_second;
    end
  end

  always_ff @(posedge stream_clk) begin
    previous_low_q <= total[1];
    previous_high_q <= total[2];
    base_q <= base + 7'd3;
    strongest_q <= strongest_next;
    second_q <= second_next;
  end

  // window settings, taken with the last word
  logic [11:0] bin_width_q;
  logic [15:0] range_offset_q;

  always_ff @(posedge setting_clk) begin
    bin_width_q <= bin_width;
    range_offset_q <= range_offset;
  end

  // centroid division, first three quotient bits
  logic [3:0][19:0] upper_remainder;
  logic [2:0]       upper_bit;
  logic [2:0][19:0] upper_difference;

  assign upper_remainder[0] = 20'(strongest_q.numerator);

  for (genvar i = 0; i < 3; i++) begin : g_upper_step
    assign upper_difference[i] = upper_remainder[i] - (20'(strongest_q.divisor) << (4 - i));
    assign upper_bit[i] = ~upper_difference[i][19];
    assign upper_remainder[i + 1] = upper_bit[i] ? upper_difference[i] : upper_remainder[i];
  end

  logic [18:0] remainder_q;
  logic [14:0] divisor_q;
  logic [2:0]  upper_quotient_q;
  logic [6:0]  strongest_bin_q;
  logic [6:0]  second_bin_final_q;

  always_ff @(posedge divide_clk) begin
    remainder_q <= upper_remainder[3][18:0];
    divisor_q <= strongest_q.divisor;
    upper_quotient_q <= {upper_bit[0], upper_bit[1], upper_bit[2]};
    strongest_bin_q <= strongest_q.rank.bin;
    second_bin_final_q <= second_q.bin;
  end

  // last two quotient bits and the position in 1/16 bin
  logic [1:0][19:0] lower_remainder;
  logic [1:0]       lower_bit;
  logic [1:0][19:0] lower_difference;
  logic [4:0]       quotient;
  logic [4:0]       correction;
  logic [10:0]      position_next;

  assign lower_remainder[0] = 20'(remainder_q);

  for (genvar i = 0; i < 2; i++) begin : g_lower_step
    assign lower_difference[i] = lower_remainder[i] - (20'(divisor_q) << (1 - i));
    assign lower_bit[i] = ~lower_difference[i][19];
    if (i == 0) begin : g_remainder
      assign lower_remainder[i + 1] = lower_bit[i] ? lower_difference[i] : lower_remainder[i];
    end
  end

  always_comb begin
    quotient = {upper_quotient_q, lower_bit[0], lower_bit[1]};
    correction = (divisor_q == '0) ? 5'd0 : quotient - 5'd8;
    position_next = {strongest_bin_q, 4'd0} + {{6{correction[4]}}, correction};
  end

  logic [10:0] position_q;
  logic [6:0]  second_peak_q;

  always_ff @(posedge correct_clk) begin
    position_q <= position_next;
    second_peak_q <= second_bin_final_q;
  end

  // Depth in mm. The offset goes into the sum shifted by 8 bits, which gives the same result as adding it
  // after the rounding shift and saves a carry chain.
  logic [16:0] depth_sum;
  logic [15:0] depth_next;

  always_comb begin
    depth_sum = 17'((25'(position_q) * 25'(bin_width_q) + 25'd128 + {1'b0, range_offset_q, 8'd0}) >> 8);
    depth_next = depth_sum[16] ? 16'hffff : depth_sum[15:0];
  end

  logic [15:0] depth_q;
  logic [10:0] position_out_q;
  logic [6:0]  second_peak_out_q;

  always_ff @(posedge output_clk) begin
    depth_q <= depth_next;
    position_out_q <= position_q;
    second_peak_out_q <= second_peak_q;
  end

  assign peak_valid = finish_q[3];
  assign depth = depth_q;
  assign position = position_out_q;
  assign second_peak = second_peak_out_q;

endmodule
