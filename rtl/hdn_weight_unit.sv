// Tap weights of one window, normalized to a sum of exactly 256
//
// Each raw weight is read from the range table of its tap's class and gated by the tap's amplitude. Nine
// dividers then form floor(256 w / S) for every tap but the center, which takes what is left of 256, and
// the weights are rotated onto the SRAM lanes and held until the next window. Windows are at least 33
// cycles apart, so each register is written once per window and keeps its value for the later steps.

module hdn_weight_unit (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [8:0][6:0]       tap_peak,
  input  logic [8:0][11:0]      tap_amplitude,
  input  logic [8:0]            tap_inside,
  input  logic                  prior_present,
  input  logic [6:0]            prior_peak,
  input  logic [11:0]           prior_amplitude,
  input  logic [3:0][15:0][7:0] range_table,
  input  logic [3:0][11:0]      threshold,
  input  logic [8:0][3:0]       lane_tap,
  output logic [9:0][8:0]       lane_weight,
  output logic [8:0]            lane_is_center,
  output logic [8:0]            center_temporal_weight
);

  localparam int CENTER = 4;
  localparam int TEMPORAL = 9;

  // tap classes: 0 center, 1 edge, 2 corner, 3 temporal
  localparam logic [9:0][1:0] TAP_CLASS = {2'd3, 2'd2, 2'd1, 2'd2, 2'd1, 2'd0, 2'd1, 2'd2, 2'd1, 2'd2};

  // stage valid bits, index = cycle of the register
  logic [8:2] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[7:2], start};
    end
  end

  // clock gates
  logic lookup_clk;
  logic partial_clk;
  logic sum_clk;
  logic divide_clk;
  logic center_clk;
  logic result_clk;

  hdn_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  hdn_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  hdn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_q[3]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  hdn_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (valid_q[4] | valid_q[5] | valid_q[6]),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  hdn_clock_gate u_center_gate (
    .clk         (clk),
    .enable      (valid_q[7]),
    .test_enable (scan_en),
    .gated_clk   (center_clk)
  );

  hdn_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_q[8]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // range lookup and amplitude gating
  logic [9:0][6:0]  peak;
  logic [9:0][11:0] amplitude;
  logic [9:0]       present;
  logic [9:0][6:0]  distance;
  logic [9:0][3:0]  table_index;
  logic [9:0][7:0]  raw_weight;

  always_comb begin
    peak = {prior_peak, tap_peak};
    amplitude = {prior_amplitude, tap_amplitude};
    present = {prior_present, tap_inside};
    for (int t = 0; t < 10; t++) begin
      if (peak[t] >= tap_peak[CENTER]) begin
        distance[t] = peak[t] - tap_peak[CENTER];
      end else begin
        distance[t] = tap_peak[CENTER] - peak[t];
      end
      table_index[t] = (distance[t] > 7'd15) ? 4'd15 : distance[t][3:0];
      if (present[t] && amplitude[t] >= threshold[TAP_CLASS[t]]) begin
        raw_weight[t] = range_table[TAP_CLASS[t]][table_index[t]];
      end else begin
        raw_weight[t] = '0;
      end
    end
  end

  logic [9:0][7:0] raw_weight_q;
  logic [8:0][3:0] lane_tap_q;

  always_ff @(posedge lookup_clk) begin
    raw_weight_q <= raw_weight;
    lane_tap_q <= lane_tap;
  end

  // weight sum
  logic [10:0] low_sum;
  logic [10:0] high_sum;
  logic [10:0] low_sum_q;
  logic [10:0] high_sum_q;
  logic [11:0] weight_sum_q;

  always_comb begin
    low_sum = '0;
    high_sum = '0;
    for (int t = 0; t < 5; t++) begin
      low_sum = low_sum + 11'(raw_weight_q[t]);
      high_sum = high_sum + 11'(raw_weight_q[t + 5]);
    end
  end

  always_ff @(posedge partial_clk) begin
    low_sum_q <= low_sum;
    high_sum_q <= high_sum;
  end

  always_ff @(posedge sum_clk) begin
    weight_sum_q <= 12'(low_sum_q) + 12'(high_sum_q);
  end

  // normalization
  logic [9:0][8:0] quotient;

  for (genvar t = 0; t < 10; t++) begin : g_tap
    if (t == CENTER) begin : g_center
      assign quotient[t] = '0;
    end else begin : g_divider
      hdn_divider u_divider (
        .clk      (divide_clk),
        .first    (valid_q[4]),
        .weight   (raw_weight_q[t]),
        .divisor  (weight_sum_q),
        .quotient (quotient[t])
      );
    end
  end

  // With a zero sum the quotients are meaningless and every tap but the center gets weight 0.
  logic            sum_zero;
  logic [9:0][8:0] tap_weight;

  always_comb begin
    sum_zero = (weight_sum_q == '0);
    for (int t = 0; t < 10; t++) begin
      tap_weight[t] = sum_zero ? 9'd0 : quotient[t];
    end
  end

  // center weight
  logic [11:0] spatial_sum;
  logic [8:0]  center_weight_q;
  logic [8:0]  center_temporal_q;

  always_comb begin
    spatial_sum = '0;
    for (int t = 0; t < 9; t++) begin
      spatial_sum = spatial_sum + 12'(tap_weight[t]);
    end
  end

  always_ff @(posedge center_clk) begin
    center_temporal_q <= 9'(12'd256 - spatial_sum);
    center_weight_q <= 9'(12'd256 - spatial_sum - 12'(tap_weight[TEMPORAL]));
  end

  // rotation onto the lanes
  logic [15:0][8:0] tap_final;
  logic [8:0][8:0]  lane_select;

  always_comb begin
    tap_final = '0;
    tap_final[8:0] = tap_weight[8:0];
    tap_final[CENTER] = center_weight_q;
    for (int k = 0; k < 9; k++) begin
      lane_select[k] = tap_final[lane_tap_q[k]];
    end
  end

  // held result
  logic [9:0][8:0] lane_weight_q;
  logic [8:0]      lane_is_center_q;
  logic [8:0]      center_temporal_weight_q;

  always_ff @(posedge result_clk) begin
    lane_weight_q <= {tap_weight[TEMPORAL], lane_select};
    for (int k = 0; k < 9; k++) begin
      lane_is_center_q[k] <= (lane_tap_q[k] == 4'(CENTER));
    end
    center_temporal_weight_q <= center_temporal_q;
  end

  assign lane_weight = lane_weight_q;
  assign lane_is_center = lane_is_center_q;
  assign center_temporal_weight = center_temporal_weight_q;

endmodule
