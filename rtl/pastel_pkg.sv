// pastel-ppf sizes and formats
package pastel_pkg;

  // sizing parameter, 2 to 10
  localparam int LANES = 2;

  // geometry
  localparam int PORTS = 12;
  localparam int CHANNELS = 16;
  localparam int RETURNS = 3;
  localparam int ROWS = CHANNELS * RETURNS;
  localparam int SLOTS = 10;
  localparam int ROW_BITS = PORTS * ROWS;

  // widths
  localparam int SEQ_W = 12;
  localparam int SLOT_W = 4;
  localparam int ROW_W = 6;
  localparam int ADDR_W = 9;
  localparam int EPOCH_W = 2;
  localparam int RECORD_W = 48;
  localparam int ENTRY_W = 32;
  localparam int WORD_W = 32;
  localparam int COUNT_W = 10;
  localparam int TIMEOUT_W = 20;
  localparam int FLUSH_W = 16;
  localparam int STATUS_W = 16;
  localparam int GAIN_ENTRIES = 32;
  localparam int GAIN_W = 16;

  // record fields
  localparam int REC_SEQ_LSB = 36;
  localparam int REC_CHANNEL_LSB = 32;
  localparam int REC_RETURN_LSB = 30;
  localparam int REC_RANGE_LSB = 13;
  localparam int REC_INTENSITY_LSB = 5;
  localparam int REC_FLAGS_LSB = 1;
  localparam int REC_EOF_BIT = 0;
  localparam int RANGE_W = 17;
  localparam int INTENSITY_W = 8;
  localparam int FLAGS_W = 4;
  localparam int RETURN_W = 2;
  localparam int CHANNEL_W = 4;

  // bank entry fields
  localparam int BANK_EPOCH_LSB = 30;
  localparam int BANK_FLAGS_LSB = 26;
  localparam int BANK_INTENSITY_LSB = 18;
  localparam int BANK_RANGE_LSB = 1;

  // squeeze entry fields, as sent to a lane
  localparam int ENTRY_RANGE_LSB = 15;
  localparam int ENTRY_INTENSITY_LSB = 7;
  localparam int ENTRY_FLAGS_LSB = 3;
  localparam int ENTRY_RETURN_LSB = 1;
  localparam int ENTRY_INVALID_BIT = 0;

  // squeeze round trip from row issue to credit return, in core_clk cycles
  localparam int SQUEEZE_ROUND_TRIP = 7;
  localparam int CARRY_ENTRIES = LANES * SQUEEZE_ROUND_TRIP + PORTS - 1;

  // lane pipeline depth
  localparam int LANE_STAGES = 8;

  // stream format
  localparam int BEAT_WORDS = 8;
  localparam int PAYLOAD_BEATS = 128;
  localparam int PAYLOAD_WORDS = BEAT_WORDS * PAYLOAD_BEATS;
  localparam int HEADER_WORDS = 24;
  localparam logic [31:0] BLOCK_MARKER = 32'h5050_4642;
  localparam logic [31:0] PAD_WORD = 32'h0000_0000;
  localparam logic [31:0] ID_VALUE = 32'h5050_4602;

  // configuration defaults
  localparam logic [TIMEOUT_W-1:0] TIMEOUT_DEFAULT = 20'd2560;
  localparam logic [FLUSH_W-1:0] FLUSH_DEFAULT = 16'd512;
  localparam logic [15:0] RANGE_SCALE_DEFAULT = 16'h8000;
  localparam logic [3:0] GAIN_SHIFT_DEFAULT = 4'd8;
  localparam logic [GAIN_W-1:0] GAIN_DEFAULT = 16'h0100;

endpackage
