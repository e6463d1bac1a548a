// Configuration banks: one pending bank written by configuration packets and two frame banks.
//
// A configuration packet writes the pending bank word by word and marks it valid after its last word.
// At every start of frame a valid pending bank is copied into the frame bank that the running frame
// does not use. Every window selects its frame's bank for the weight tables in its first cycle and
// keeps its own copy of the bin width and range offset, so a later bank copy can't reach its depth.

module hdn_config
  import hdn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // configuration packet
  input  logic                   config_start,
  input  logic                   config_write,
  input  logic [4:0]             config_index,
  input  logic [35:0]            config_data,
  input  logic                   config_complete,

  // frame starts
  input  logic                   frame_start,
  output logic                   pending_valid,
  output logic [7:0]             pending_width,
  output logic                   current_bank,
  output logic                   new_frame_bank,

  // window settings
  input  logic                   window_bank,
  input  logic                   window_start,
  input  logic                   depth_load,
  output logic [3:0][15:0][7:0]  range_table,
  output logic [3:0][11:0]       threshold,
  output logic [11:0]            bin_width,
  output logic [15:0]            range_offset
);

  localparam logic [19:0] RESET_WORD17 = {RESET_WIDTH, 12'd0};

  // pending bank
  logic [15:0][31:0] pending_table;
  logic [35:0]       pending_word16;
  logic [19:0]       pending_word17;
  logic [27:0]       pending_word18;
  logic              pending_valid_q;
  logic [7:0]        width_field;
  logic              width_legal;

  for (genvar word = 0; word < CONFIG_FIELD_WORDS; word++) begin : g_pending
    logic word_clk;

    hdn_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (config_write & (config_index == 5'(word)))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    if (word < TABLE_WORDS) begin : g_table
      logic [31:0] field_q;

      always_ff @(posedge word_clk) begin
        if (rst) begin
          field_q <= '0;
        end else begin
          field_q <= config_data[31:0];
        end
      end

      assign pending_table[word] = field_q;
    end else if (word == 16) begin : g_thresholds
      logic [35:0] field_q;

      always_ff @(posedge word_clk) begin
        if (rst) begin
          field_q <= '0;
        end else begin
          field_q <= config_data[35:0];
        end
      end

      assign pending_word16 = field_q;
    end else if (word == 17) begin : g_width
      logic [19:0] field_q;

      always_ff @(posedge word_clk) begin
        if (rst) begin
          field_q <= RESET_WORD17;
        end else begin
          field_q <= config_data[19:0];
        end
      end

      assign pending_word17 = field_q;
    end else begin : g_depth
      logic [27:0] field_q;

      always_ff @(posedge word_clk) begin
        if (rst) begin
          field_q <= '0;
        end else begin
          field_q <= config_data[27:0];
        end
      end

      assign pending_word18 = field_q;
    end
  end

  assign width_field = pending_word17[19:12];
  assign width_legal = (width_field >= 8'(WIDTH_MIN)) && (width_field <= 8'(WIDTH_MAX));

  // valid bit: cleared by a header, set by a whole packet with a legal width
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= 1'b1;
    end else if (config_start) begin
      pending_valid_q <= 1'b0;
    end else if (config_complete) begin
      pending_valid_q <= width_legal;
    end
  end

  assign pending_valid = pending_valid_q;
  assign pending_width = width_field;

  // frame banks
  logic [1:0][15:0][31:0] frame_table;
  logic [1:0][35:0]       frame_word16;
  logic [1:0][19:0]       frame_word17;
  logic [1:0][27:0]       frame_word18;
  logic                   current_bank_q;
  logic                   bank_switch;

  assign bank_switch = frame_start & pending_valid_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_frame
    logic bank_clk;

    hdn_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (bank_switch & (current_bank_q != 1'(bank)))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [15:0][31:0] table_q;
    logic [35:0]       word16_q;
    logic [19:0]       word17_q;
    logic [27:0]       word18_q;

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        table_q <= '0;
        word16_q <= '0;
        word17_q <= RESET_WORD17;
        word18_q <= '0;
      end else begin
        table_q <= pending_table;
        word16_q <= pending_word16;
        word17_q <= pending_word17;
        word18_q <= pending_word18;
      end
    end

    assign frame_table[bank] = table_q;
    assign frame_word16[bank] = word16_q;
    assign frame_word17[bank] = word17_q;
    assign frame_word18[bank] = word18_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_bank_q <= 1'b0;
    end else if (bank_switch) begin
      current_bank_q <= ~current_bank_q;
    end
  end

  assign current_bank = current_bank_q;
  assign new_frame_bank = current_bank_q ^ pending_valid_q;

  // tables of the starting window
  for (genvar table_class = 0; table_class < 4; table_class++) begin : g_class
    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
      for (genvar entry = 0; entry < 4; entry++) begin : g_entry
        assign range_table[table_class][4*quad+entry] = frame_table[window_bank][4*table_class+quad][8*entry +: 8];
      end
    end
  end

  assign threshold[0] = frame_word16[window_bank][11:0];
  assign threshold[1] = frame_word16[window_bank][23:12];
  assign threshold[2] = frame_word16[window_bank][35:24];
  assign threshold[3] = frame_word17[window_bank][11:0];

  // depth settings: taken at the window start, handed to the peak stage with the first product
  logic [27:0] window_depth_q;
  logic [27:0] peak_depth_q;
  logic        window_clk;
  logic        peak_clk;

  hdn_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_start),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  hdn_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (depth_load),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge window_clk) begin
    window_depth_q <= frame_word18[window_bank];
  end

  always_ff @(posedge peak_clk) begin
    peak_depth_q <= window_depth_q;
  end

  assign bin_width = peak_depth_q[11:0];
  assign range_offset = peak_depth_q[27:12];

endmodule
