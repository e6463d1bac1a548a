// Shared constants of the histogram denoising block

package hdn_pkg;

  // stream words
  localparam int WORD_BITS    = 39;
  localparam int PAYLOAD_BITS = 36;
  localparam int TAG_LSB      = 36;

  localparam logic [2:0] TAG_DATA      = 3'd0;
  localparam logic [2:0] TAG_PIXEL     = 3'd1;
  localparam logic [2:0] TAG_CONFIG    = 3'd2;
  localparam logic [2:0] TAG_FLUSH     = 3'd3;
  localparam logic [2:0] TAG_CLOSING   = 3'd4;
  localparam logic [2:0] TAG_FIRST_BIN = 3'd5;
  localparam logic [2:0] TAG_FIRST_SOF = 3'd6;

  // pixel header fields
  localparam int AMPLITUDE_LSB = 0;
  localparam int PEAK_LSB      = 12;
  localparam int SOL_BIT       = 19;
  localparam int SOF_BIT       = 20;

  // packet and line buffer sizes
  localparam int BIN_WORDS      = 32;
  localparam int PIXEL_WORDS    = 33;
  localparam int SRAM_ADDR_BITS = 11;
  localparam int TAPS           = 9;
  localparam int LANES          = 10;

  // configuration
  localparam int CONFIG_FIELD_WORDS = 19;
  localparam int TABLE_WORDS        = 16;
  localparam int WIDTH_MIN          = 3;
  localparam int WIDTH_MAX          = 184;
  localparam logic [7:0] RESET_WIDTH = 8'd184;

endpackage
