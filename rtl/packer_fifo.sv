// Word FIFO between the header and point inputs and the beat assembly.
// The words sit in eight columns, one for each word position of a beat, so a push
// rotates its contiguous input words into the columns from the write pointer on, and a
// read rotates the eight words from the read pointer back into beat order. The caller
// pops up to eight of them.
module packer_fifo #(
  parameter int ROWS = 3,
  parameter int INPUTS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [INPUTS-1:0]                   push_valid,
  input  logic [32*INPUTS-1:0]                push_word,
  input  logic [$clog2(INPUTS+1)-1:0]         push_count,
  input  logic [3:0]                          pop_count,
  output logic [255:0]                        head_word,
  output logic [$clog2(8*ROWS+1)-1:0]         level
);

  localparam int COLUMNS = 8;
  localparam int WORDS = COLUMNS * ROWS;
  localparam int GROUPS = (INPUTS + COLUMNS - 1) / COLUMNS;
  localparam int ROW_W = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int LEVEL_W = $clog2(WORDS + 1);

  // row arithmetic modulo ROWS
  function automatic logic [ROW_W-1:0] row_add(input logic [ROW_W-1:0] row, input int step);
    int sum;
    sum = int'(row) + step;
    if (sum >= ROWS) begin
      sum -= ROWS;
    end
    if (sum >= ROWS) begin
      sum -= ROWS;
    end
    return ROW_W'(sum);
  endfunction

  logic [31:0]         entry [ROWS][COLUMNS];
  logic [ROW_W-1:0]    write_row;
  logic [2:0]          write_column;
  logic [ROW_W-1:0]    read_row;
  logic [2:0]          read_column;

  // input words padded to whole groups of eight
  logic [31:0]         input_word [GROUPS*COLUMNS];
  logic                input_valid [GROUPS*COLUMNS];

  always_comb begin
    for (int j = 0; j < GROUPS * COLUMNS; j++) begin
      if (j < INPUTS) begin
        input_word[j] = push_word[32*j +: 32];
        input_valid[j] = push_valid[j];
      end else begin
        input_word[j] = '0;
        input_valid[j] = 1'b0;
      end
    end
  end

  // column writes
  logic [2:0]          column_offset [COLUMNS];
  logic [31:0]         column_word [COLUMNS][GROUPS];
  logic                column_valid [COLUMNS][GROUPS];
  logic [ROW_W-1:0]    column_row [COLUMNS][GROUPS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_offset[c] = 3'(c) - write_column;
      for (int g = 0; g < GROUPS; g++) begin
        column_word[c][g] = input_word[COLUMNS*g + int'(column_offset[c])];
        column_valid[c][g] = input_valid[COLUMNS*g + int'(column_offset[c])];
        column_row[c][g] = row_add(write_row, g + ((3'(c) < write_column) ? 1 : 0));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (column_valid[c][g] && column_row[c][g] == ROW_W'(r)) begin
            entry[r][c] <= column_word[c][g];
          end
        end
      end
    end
  end

  // head words
  logic [31:0]         read_word [COLUMNS];
  logic [2:0]          head_column [COLUMNS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      read_word[c] = entry[row_add(read_row, (3'(c) < read_column) ? 1 : 0)][c];
    end
    for (int k = 0; k < COLUMNS; k++) begin
      head_column[k] = 3'(k) + read_column;
      head_word[32*k +: 32] = read_word[head_column[k]];
    end
  end

  // pointers and level
  logic [4:0]          write_sum;
  logic [4:0]          read_sum;

  assign write_sum = 5'(write_column) + 5'(push_count);
  assign read_sum = 5'(read_column) + 5'(pop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      write_column <= '0;
      read_row <= '0;
      read_column <= '0;
      level <= '0;
    end else begin
      write_row <= row_add(write_row, int'(write_sum[4:3]));
      write_column <= write_sum[2:0];
      read_row <= row_add(read_row, int'(read_sum[4:3]));
      read_column <= read_sum[2:0];
      level <= level + LEVEL_W'(push_count) - LEVEL_W'(pop_count);
    end
  end

endmodule
