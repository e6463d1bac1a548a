// Output side: filtered words, closing word and configuration echo into the output register.
//
// Filtered bin words wait three cycles so that the closing word, ready four cycles after the last
// total, follows bin word 31 directly. Configuration words take their own delay from the raw delay
// line. A configuration echo can only meet a window's output after a framing error has cut that
// window's packet; the echo is sent and the rest of the window, closing word included, is dropped.

module hdn_egress
  import hdn_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // filtered bins, cycle 14 + j
  input  logic [2:0][11:0]  total,
  input  logic              total_valid,
  input  logic              total_first,
  input  logic              window_first,

  // closing word, cycle 49
  input  logic              peak_valid,
  input  logic [15:0]       depth,
  input  logic [10:0]       position,
  input  logic [6:0]        second_peak,
  input  logic              framing_error,
  input  logic              missing_prior,

  // configuration words from raw delay stage 8: {header, payload}
  input  logic              echo_valid,
  input  logic [36:0]       echo_data,

  output logic              filt_tvalid,
  output logic [38:0]       filt_tdata
);

  // filtered words, cycles 15 to 17
  logic [2:0]       bin_tag;
  logic [3:1]       bin_valid;
  logic [3:1][38:0] bin_word;

  assign bin_tag = total_first ? (window_first ? TAG_FIRST_SOF : TAG_FIRST_BIN) : TAG_DATA;

  hdn_delay_line #(
    .WIDTH  (39),
    .STAGES (3)
  ) u_bin_delay (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (total_valid),
    .in_data     ({bin_tag, total[2], total[1], total[0]}),
    .stage_valid (bin_valid),
    .stage_data  (bin_word)
  );

  // configuration words, cycles 10 to 17
  logic [8:1]       echo_stage_valid;
  logic [8:1][36:0] echo_stage_data;
  logic [38:0]      echo_word;

  hdn_delay_line #(
    .WIDTH  (37),
    .STAGES (8)
  ) u_echo_delay (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (echo_valid),
    .in_data     (echo_data),
    .stage_valid (echo_stage_valid),
    .stage_data  (echo_stage_data)
  );

  assign echo_word = {echo_stage_data[8][36] ? TAG_CONFIG : TAG_DATA, echo_stage_data[8][35:0]};

  // output choice
  logic        window_open_q;
  logic        dropped_q;
  logic        send_echo;
  logic        send_bin;
  logic        send_closing;
  logic [38:0] closing_word;
  logic        next_valid;
  logic [38:0] next_data;

  assign send_echo = echo_stage_valid[8];
  assign send_bin = bin_valid[3] & ~send_echo & ~dropped_q;
  assign send_closing = peak_valid & ~send_echo & ~dropped_q;
  assign closing_word = {TAG_CLOSING, missing_prior, framing_error, second_peak, position, depth};

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open_q <= 1'b0;
      dropped_q <= 1'b0;
    end else if (peak_valid) begin
      window_open_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      if (bin_valid[3]) begin
        window_open_q <= 1'b1;
      end
      if (send_echo & (window_open_q | bin_valid[3])) begin
        dropped_q <= 1'b1;
      end
    end
  end

  always_comb begin
    next_valid = send_echo | send_bin | send_closing;
    if (send_echo) begin
      next_data = echo_word;
    end else if (send_bin) begin
      next_data = bin_word[3];
    end else if (send_closing) begin
      next_data = closing_word;
    end else begin
      next_data = '0;
    end
  end

  // output register at the east pins
  always_ff @(posedge clk) begin
    if (rst) begin
      filt_tvalid <= 1'b0;
      filt_tdata <= '0;
    end else begin
      filt_tvalid <= next_valid;
      filt_tdata <= next_data;
    end
  end

endmodule
