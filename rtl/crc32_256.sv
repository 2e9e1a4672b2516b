// CRC-32 (IEEE 802.3, reflected) update of one 256-bit beat as XOR matrices.
// We split the 32-byte update into a data term, which the packer registers, and a state
// step that folds the term into the running CRC. The last beat of a payload covers only
// 28 bytes and has a zero word 7, so its data term is the 28-byte term advanced over four
// zero bytes, and a step back over those four bytes gives the 28-byte update.
module crc32_256 (
  input  logic [255:0] data,
  output logic [31:0]  data_term,
  input  logic [31:0]  state,
  input  logic         start,
  input  logic [31:0]  beat_term,
  output logic [31:0]  state_full,
  output logic [31:0]  state_short
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  typedef logic [31:0][255:0] data_rows_t;
  typedef logic [31:0][31:0] state_rows_t;

  // one zero bit through the register, forwards and backwards
  function automatic logic [31:0] shift_zero(input logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? POLYNOMIAL : 32'h0);
  endfunction

  function automatic logic [31:0] unshift_zero(input logic [31:0] value);
    return {value[30:0] ^ (value[31] ? POLYNOMIAL[30:0] : 31'h0), value[31]};
  endfunction

  // Row i holds the inputs that feed output bit i. A data bit j sets the register to the
  // polynomial and then moves through the remaining 255 - j bit times.
  function automatic data_rows_t data_matrix();
    data_rows_t rows;
    logic [31:0] column;
    rows = '0;
    column = POLYNOMIAL;
    for (int j = 255; j >= 0; j--) begin
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
      column = shift_zero(column);
    end
    return rows;
  endfunction

  function automatic state_rows_t state_matrix(input int bits, input bit backwards);
    state_rows_t rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'h1 << j;
      for (int step = 0; step < bits; step++) begin
        column = backwards ? unshift_zero(column) : shift_zero(column);
      end
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam data_rows_t DATA_ROWS = data_matrix();
  localparam state_rows_t FULL_ROWS = state_matrix(256, 1'b0);
  localparam state_rows_t SHORT_ROWS = state_matrix(224, 1'b0);
  localparam state_rows_t UNDO_ROWS = state_matrix(32, 1'b1);

  logic [31:0] state_in;

  assign state_in = start ? 32'hFFFF_FFFF : state;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_term[i] = ^(data & DATA_ROWS[i]);
      state_full[i] = (^(state_in & FULL_ROWS[i])) ^ beat_term[i];
      state_short[i] = (^(state & SHORT_ROWS[i])) ^ (^(beat_term & UNDO_ROWS[i]));
    end
  end

endmodule
