// Inanga-HDN histogram denoising block.
//
// Each pixel or flush packet on the raw stream completes the 3 x 3 window of the pixel W + 1 packets
// before it. The weight unit computes the window's weights from the tap headers in cycles 1 to 8, while
// the line buffer reads the eight stored taps from cycle 9. Ten lanes weight the taps and the prior
// histogram, and the sums leave as a 33-word packet from cycle 18. This level holds the window sequence
// that steps the lanes, the accumulate array and the peak stage.

module inanga_hdn
  import hdn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        raw_tvalid,
  input  logic [38:0] raw_tdata,
  input  logic        prior_tvalid,
  input  logic [38:0] prior_tdata,
  output logic        filt_tvalid,
  output logic [38:0] filt_tdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // reset
  logic rst;

  hdn_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // input side
  logic        pending_valid;
  logic [7:0]  pending_width;
  logic        config_start;
  logic        config_write;
  logic [4:0]  config_index;
  logic [35:0] config_data;
  logic        config_complete;
  logic        frame_start;
  logic [18:0] header;
  logic        packet_take;
  logic        packet_restart;
  logic        packet_pixel;
  logic        packet_sof;
  logic        packet_new_line;
  logic [7:0]  width;
  logic [7:0]  column;
  logic        line_valid;
  logic [38:0] line_data;
  logic        window_sendable;
  logic        window_start;
  logic        prior_present;
  logic [6:0]  prior_peak;
  logic [11:0] prior_amplitude;
  logic        prior_line_valid;
  logic [36:0] prior_line_data;
  logic        closing_framing_error;
  logic        closing_missing_prior;

  hdn_ingress u_ingress (
    .clk                   (clk),
    .rst                   (rst),
    .raw_tvalid            (raw_tvalid),
    .raw_tdata             (raw_tdata),
    .prior_tvalid          (prior_tvalid),
    .prior_tdata           (prior_tdata),
    .pending_valid         (pending_valid),
    .pending_width         (pending_width),
    .config_start          (config_start),
    .config_write          (config_write),
    .config_index          (config_index),
    .config_data           (config_data),
    .config_complete       (config_complete),
    .frame_start           (frame_start),
    .header                (header),
    .packet_take           (packet_take),
    .packet_restart        (packet_restart),
    .packet_pixel          (packet_pixel),
    .packet_sof            (packet_sof),
    .packet_new_line       (packet_new_line),
    .width                 (width),
    .column                (column),
    .line_valid            (line_valid),
    .line_data             (line_data),
    .window_sendable       (window_sendable),
    .window_start          (window_start),
    .prior_present         (prior_present),
    .prior_peak            (prior_peak),
    .prior_amplitude       (prior_amplitude),
    .prior_line_valid      (prior_line_valid),
    .prior_line_data       (prior_line_data),
    .closing_framing_error (closing_framing_error),
    .closing_missing_prior (closing_missing_prior)
  );

  // configuration banks
  logic                  current_bank;
  logic                  new_frame_bank;
  logic                  window_bank;
  logic                  depth_load;
  logic [3:0][15:0][7:0] range_table;
  logic [3:0][11:0]      threshold;
  logic [11:0]           bin_width;
  logic [15:0]           range_offset;

  hdn_config u_config (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .config_start    (config_start),
    .config_write    (config_write),
    .config_index    (config_index),
    .config_data     (config_data),
    .config_complete (config_complete),
    .frame_start     (frame_start),
    .pending_valid   (pending_valid),
    .pending_width   (pending_width),
    .current_bank    (current_bank),
    .new_frame_bank  (new_frame_bank),
    .window_bank     (window_bank),
    .window_start    (window_start),
    .depth_load      (depth_load),
    .range_table     (range_table),
    .threshold       (threshold),
    .bin_width       (bin_width),
    .range_offset    (range_offset)
  );

  // delay lines: {restart, header, echo, payload} and {word ok, payload}
  logic [8:1]       raw_valid;
  logic [8:1][38:0] raw_stage;
  logic [8:1]       prior_valid;
  logic [8:1][36:0] prior_stage;

  hdn_delay_line #(
    .WIDTH  (39),
    .STAGES (8)
  ) u_raw_delay (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (line_valid),
    .in_data     (line_data),
    .stage_valid (raw_valid),
    .stage_data  (raw_stage)
  );

  hdn_delay_line #(
    .WIDTH  (37),
    .STAGES (8)
  ) u_prior_delay (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (prior_line_valid),
    .in_data     (prior_line_data),
    .stage_valid (prior_valid),
    .stage_data  (prior_stage)
  );

  // line buffer
  logic                window_first;
  logic [8:0][6:0]     tap_peak;
  logic [8:0][11:0]    tap_amplitude;
  logic [8:0]          tap_inside;
  logic [8:0][3:0]     lane_tap;
  logic                weight_load;
  logic                word_live;
  logic [8:0]          lane_select_raw;
  logic [8:0]          lane_force_zero;
  logic [8:0][35:0]    sram_data;

  hdn_line_buffer u_line_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .header            (header),
    .packet_take       (packet_take),
    .packet_restart    (packet_restart),
    .packet_pixel      (packet_pixel),
    .packet_sof        (packet_sof),
    .packet_new_line   (packet_new_line),
    .width             (width),
    .column            (column),
    .current_bank      (current_bank),
    .new_frame_bank    (new_frame_bank),
    .stage6_valid      (raw_valid[6]),
    .stage6_marks      (raw_stage[6][38:36]),
    .write_data        (raw_stage[7][35:0]),
    .window_sendable   (window_sendable),
    .window_bank       (window_bank),
    .window_first      (window_first),
    .tap_peak          (tap_peak),
    .tap_amplitude     (tap_amplitude),
    .tap_inside        (tap_inside),
    .lane_tap          (lane_tap),
    .window_word_first (weight_load),
    .word_live         (word_live),
    .lane_select_raw   (lane_select_raw),
    .lane_force_zero   (lane_force_zero),
    .sram_data         (sram_data)
  );

  // weight unit
  logic [9:0][8:0] lane_weight;
  logic [8:0]      lane_is_center;
  logic [8:0]      center_temporal_weight;

  hdn_weight_unit u_weight_unit (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .start                  (window_start),
    .tap_peak               (tap_peak),
    .tap_amplitude          (tap_amplitude),
    .tap_inside             (tap_inside),
    .prior_present          (prior_present),
    .prior_peak             (prior_peak & {7{prior_present}}),
    .prior_amplitude        (prior_amplitude & {12{prior_present}}),
    .range_table            (range_table),
    .threshold              (threshold),
    .lane_tap               (lane_tap),
    .lane_weight            (lane_weight),
    .lane_is_center         (lane_is_center),
    .center_temporal_weight (center_temporal_weight)
  );

  // window sequence: lead in cycles 2 to 9, bin words at the lane operands in cycles 10 to 41
  logic [3:0] lead_q;
  logic       lead_last;
  logic       body_q;
  logic [4:0] body_word_q;
  logic       body_last;
  logic [6:1] body_delay_q;
  logic [2:1] first_delay_q;
  logic [2:1] last_delay_q;
  logic       lead_first_q;
  logic       lead_prior_q;
  logic       body_first_q;
  logic       body_prior_q;
  logic       prior_broken_q;
  logic       prior_word_ok;
  logic       operand_load;
  logic       prior_break;
  logic       prior_force_zero;
  logic       lane_active;
  logic       accumulate_active;

  assign lead_last = (lead_q == 4'd8);
  assign body_last = body_q & (body_word_q == 5'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_q <= 4'd0;
      body_q <= 1'b0;
      body_word_q <= 5'd0;
      body_delay_q <= '0;
      first_delay_q <= '0;
      last_delay_q <= '0;
    end else begin
      if (window_start) begin
        lead_q <= 4'd1;
      end else if (lead_q != 4'd0) begin
        lead_q <= lead_last ? 4'd0 : lead_q + 4'd1;
      end
      if (lead_last) begin
        body_q <= 1'b1;
        body_word_q <= 5'd0;
      end else if (body_q) begin
        body_q <= ~body_last;
        body_word_q <= body_word_q + 5'd1;
      end
      body_delay_q <= {body_delay_q[5:1], body_q};
      first_delay_q <= {first_delay_q[1], weight_load};
      last_delay_q <= {last_delay_q[1], body_last};
    end
  end

  // window marks: taken at the start, handed on when the bin words begin
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_first_q <= 1'b0;
      lead_prior_q <= 1'b0;
      body_first_q <= 1'b0;
      body_prior_q <= 1'b0;
    end else begin
      if (window_start) begin
        lead_first_q <= window_first;
        lead_prior_q <= prior_present;
      end
      if (lead_last) begin
        body_first_q <= lead_first_q;
        body_prior_q <= lead_prior_q;
      end
    end
  end

  assign weight_load = body_q & (body_word_q == 5'd0);
  assign operand_load = body_q;
  assign lane_active = lead_last | body_q | (|body_delay_q[3:1]);
  assign accumulate_active = |body_delay_q;
  assign depth_load = first_delay_q[2];

  // prior lane: a word that is missing or not a bin word moves the temporal weight onto the center
  assign prior_word_ok = prior_valid[8] & prior_stage[8][36];
  assign prior_break = body_q & body_prior_q & ~prior_word_ok & (weight_load | ~prior_broken_q);
  assign prior_force_zero = ~word_live | ~body_prior_q | ~prior_word_ok | (prior_broken_q & ~weight_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      prior_broken_q <= 1'b0;
    end else if (body_q) begin
      prior_broken_q <= (prior_broken_q & ~weight_load) | ~prior_word_ok;
    end
  end

  // lanes
  logic [35:0]          raw_operand;
  logic [35:0]          prior_operand;
  logic [9:0][2:0][19:0] product;

  assign raw_operand = raw_stage[8][35:0];
  assign prior_operand = prior_stage[8][35:0];

  hdn_lane #(
    .PRIOR_LANE (0)
  ) u_lane_0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (lane_active),
    .weight_load     (weight_load),
    .weight_in       (lane_weight[0]),
    .is_center_in    (lane_is_center[0]),
    .prior_break     (prior_break),
    .break_weight_in (center_temporal_weight),
    .operand_load    (operand_load),
    .select_raw      (lane_select_raw[0]),
    .force_zero      (lane_force_zero[0]),
    .sram_data       (sram_data[0]),
    .raw_data        (raw_operand),
    .product         (product[0])
  );

  hdn_lane #(
    .PRIOR_LANE (0)
  ) u_lane_1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (lane_active),
    .weight_load     (weight_load),
    .weight_in       (lane_weight[1]),
    .is_center_in    (lane_is_center[1]),
    .prior_break     (prior_break),
    .break_weight_in (center_temporal_weight),
    .operand_load    (operand_load),
    .select_raw      (lane_select_raw[1]),
    .force_zero      (lane_force_zero[1]),
    .sram_data       (sram_data[1]),
    .raw_data        (raw_operand),
    .product         (product[1])
  );

  hdn_lane #(
    .PRIOR_LANE (0)
  ) u_lane_2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (lane_active),
    .weight_load     (weight_load),
    .weight_in       (lane_weight[2]),
    .is_center_in    (lane_is_center[2]),
    .prior_break     (prior_break),
    .break_weight_in (center_temporal_weight),
    .operand_load    (operand_load),
    .select_raw      (lane_select_raw[2]),
    .force_zero      (lane_force_zero[2]),
    .sram_data       (sram_data[2]),
    .raw_data        (raw_operand),
    .product         (product[2])
  );

  hdn_lane #(
    .PRIOR_LANE (0)
  ) u_lane_3 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (lane_active),
    .weight_load     (weight_load),
    .weight_in       (lane_weight[3]),
    .is_center_in    (lane_is_center[3]),
    .prior_break     (prior_break),
    .break_weight_in (center_temporal_weight),
    .operand_load    (operand_load),
    .select_raw      (lane_select_raw[3]),
    .force_zero      (lane_force_zero[3]),
    .sram_data       (sram_data[3]),
    .raw_data        (raw_operand),
    .product         (product[3])
  );

  hdn_lane #(
    .PRIOR_LANE (0)
  ) u_lane_4 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (lane_active),
    .weight_load     (weight_load),
    .weight_in       (lane_weight[4]),
    .is_center_in    (lane_is_center[4]),
    .prior_break     (prior_break),
    .break_weight_in (center_temporal_weight),
    .operand_load    (operand_load),
    .select_raw      (lane_select_raw[4]),
    .force_zero      (lane_force_zero[4]),
    .sram_data       (sram_data[4]),
    .raw_data        (raw_operand),
    .product         (product[4])
  );

  hdn_lane #(
    .PRIOR_LANE (0)
  ) u_lane_5 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (lane_active),
    .weight_load     (weight_load),
    .weight_in       (lane_weight[5]),
    .is_center_in    (lane_is_center[5]),
    .prior_break     (prior_break),
    .break_weight_in (center_temporal_weight),
    .operand_load    (operand_load),
    .select_raw      (lane_select_raw[5]),
    .force_zero      (lane_force_zero[5]),
    .sram_data       (sram_data[5]),
    .raw_data        (raw_operand),
    .product         (product[5])
  );

  hdn_lane #(
    .PRIOR_LANE (0)
  ) u_lane_6 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (lane_active),
    .weight_load     (weight_load),
    .weight_in       (lane_weight[6]),
    .is_center_in    (lane_is_center[6]),
    .prior_break     (prior_break),
    .break_weight_in (center_temporal_weight),
    .operand_load    (operand_load),
    .select_raw      (lane_select_raw[6]),
    .force_zero      (lane_force_zero[6]),
    .sram_data       (sram_data[6]),
    .raw_data        (raw_operand),
    .product         (product[6])
  );

  hdn_lane #(
    .PRIOR_LANE (0)
  ) u_lane_7 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (lane_active),
    .weight_load     (weight_load),
    .weight_in       (lane_weight[7]),
    .is_center_in    (lane_is_center[7]),
    .prior_break     (prior_break),
    .break_weight_in (center_temporal_weight),
    .operand_load    (operand_load),
    .select_raw      (lane_select_raw[7]),
    .force_zero      (lane_force_zero[7]),
    .sram_data       (sram_data[7]),
    .raw_data        (raw_operand),
    .product         (product[7])
  );

  hdn_lane #(
    .PRIOR_LANE (0)
  ) u_lane_8 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (lane_active),
    .weight_load     (weight_load),
    .weight_in       (lane_weight[8]),
    .is_center_in    (lane_is_center[8]),
    .prior_break     (prior_break),
    .break_weight_in (center_temporal_weight),
    .operand_load    (operand_load),
    .select_raw      (lane_select_raw[8]),
    .force_zero      (lane_force_zero[8]),
    .sram_data       (sram_data[8]),
    .raw_data        (raw_operand),
    .product         (product[8])
  );

  hdn_lane #(
    .PRIOR_LANE (1)
  ) u_lane_9 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (lane_active),
    .weight_load     (weight_load),
    .weight_in       (lane_weight[9]),
    .is_center_in    (1'b0),
    .prior_break     (prior_break),
    .break_weight_in (center_temporal_weight),
    .operand_load    (operand_load),
    .select_raw      (1'b0),
    .force_zero      (prior_force_zero),
    .sram_data       (prior_operand),
    .raw_data        (36'd0),
    .product         (product[9])
  );

  // accumulate array and peak stage
  logic [2:0][11:0] total;
  logic             total_valid;
  logic             total_first;
  logic             total_last;
  logic             peak_valid;
  logic [15:0]      depth;
  logic [10:0]      position;
  logic [6:0]       second_peak;

  hdn_accumulate u_accumulate (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .active        (accumulate_active),
    .product       (product),
    .product_valid (body_delay_q[2]),
    .product_first (first_delay_q[2]),
    .product_last  (last_delay_q[2]),
    .total         (total),
    .total_valid   (total_valid),
    .total_first   (total_first),
    .total_last    (total_last)
  );

  hdn_peak_stage u_peak_stage (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .total        (total),
    .total_valid  (total_valid),
    .total_first  (total_first),
    .total_last   (total_last),
    .bin_width    (bin_width),
    .range_offset (range_offset),
    .peak_valid   (peak_valid),
    .depth        (depth),
    .position     (position),
    .second_peak  (second_peak)
  );

  // output
  hdn_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .total         (total),
    .total_valid   (total_valid),
    .total_first   (total_first),
    .window_first  (body_first_q),
    .peak_valid    (peak_valid),
    .depth         (depth),
    .position      (position),
    .second_peak   (second_peak),
    .framing_error (closing_framing_error),
    .missing_prior (closing_missing_prior),
    .echo_valid    (raw_valid[8] & raw_stage[8][36]),
    .echo_data     ({raw_stage[8][37], raw_stage[8][35:0]}),
    .filt_tvalid   (filt_tvalid),
    .filt_tdata    (filt_tdata)
  );

endmodule
