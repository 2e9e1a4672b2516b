// The packer frames block headers and points into 128-beat payloads on the stream.
// A block's 24 header words enter the word FIFO eight a cycle, followed by its points
// from the lanes. Beat assembly forms the payload header, beats of eight FIFO words and
// a last beat of seven words and the CRC-32, whose data term is registered one stage
// ahead of the state step. A two-entry slice drives the stream.
module packer
  import pastel_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    pt_valid,
  input  logic [32*LANES-1:0] pt_word,
  output logic                advance,
  input  logic                hdr_valid,
  output logic                hdr_ack,
  input  logic [63:0]         hdr_time,
  input  logic [15:0]         hdr_azimuth,
  input  logic [11:0]         hdr_seq,
  input  logic [9:0]          hdr_count,
  input  logic [2:0]          hdr_status,
  input  logic [575:0]        hdr_bitmap,
  input  logic                upstream_idle,
  input  logic [15:0]         cfg_flush_cycles,
  input  logic [15:0]         late_count,
  input  logic [15:0]         fire_drop_count,
  input  logic [15:0]         invalid_count,
  output logic [255:0]        st_tdata,
  output logic                st_tvalid,
  output logic                st_tlast,
  input  logic                st_tready,
  output logic [15:0]         block_count,
  output logic [15:0]         payload_count,
  output logic                busy
);

  // More than eight lanes swing the level by more than a beat, so the FIFO takes a row
  // more to keep a short last group from starving the next beat.
  localparam int FIFO_ROWS = (LANES > BEAT_WORDS) ? 4 : 3;
  localparam int FIFO_WORDS = BEAT_WORDS * FIFO_ROWS;
  localparam int HEADER_ROOM = (FIFO_WORDS - BEAT_WORDS < HEADER_WORDS - 1) ? FIFO_WORDS - BEAT_WORDS : HEADER_WORDS - 1;
  localparam int INPUTS = (LANES > BEAT_WORDS) ? LANES : BEAT_WORDS;
  localparam int LEVEL_W = $clog2(FIFO_WORDS + 1);
  localparam int LENGTH_W = 10;
  localparam int BEAT_W = $clog2(PAYLOAD_BEATS);
  localparam int TAKEN_W = $clog2(LANES + 1);
  localparam int PUSH_W = $clog2(INPUTS + 1);
  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(PAYLOAD_BEATS - 1);

  logic [LEVEL_W-1:0] level;
  logic [255:0]       head_word;
  logic [3:0]         pop_count;
  logic               slice_ready;
  logic               crc_valid;
  logic               quiet;
  logic               expired;

  // header push
  logic [1:0]         header_part;
  logic [COUNT_W-1:0] points_left;
  logic [31:0]        block_number;
  logic               taking;
  logic               header_room;
  logic               header_push;
  logic               header_done;

  assign taking = points_left != '0;
  assign header_room = level <= LEVEL_W'(HEADER_ROOM);
  assign advance = taking && (level <= LEVEL_W'(FIFO_WORDS - LANES));
  assign header_push = header_room && (header_part != 2'd0 || (hdr_valid && !hdr_ack && !taking));
  assign header_done = header_push && header_part == 2'd2;

  logic [31:0] header_word [HEADER_WORDS];

  always_comb begin
    header_word[0] = BLOCK_MARKER;
    header_word[1] = hdr_time[31:0];
    header_word[2] = hdr_time[63:32];
    header_word[3] = {hdr_azimuth, 4'h0, hdr_seq};
    header_word[4] = {5'h0, hdr_status, 14'h0, hdr_count};
    for (int i = 0; i < 18; i++) begin
      header_word[5+i] = hdr_bitmap[32*i +: 32];
    end
    header_word[23] = block_number;
  end

  logic [31:0] part_word [BEAT_WORDS];

  always_comb begin
    for (int j = 0; j < BEAT_WORDS; j++) begin
      case (header_part)
        2'd0: part_word[j] = header_word[j];
        2'd1: part_word[j] = header_word[BEAT_WORDS+j];
        default: part_word[j] = header_word[2*BEAT_WORDS+j];
      endcase
    end
  end

  // FIFO inputs
  logic [INPUTS-1:0]    push_valid;
  logic [32*INPUTS-1:0] push_word;
  logic [PUSH_W-1:0]    push_count;
  logic [TAKEN_W-1:0]   point_count;

  // We count pt_valid on its own and let advance select the count afterwards, because
  // advance arrives late through the level compare.
  always_comb begin
    point_count = '0;
    for (int l = 0; l < LANES; l++) begin
      point_count = point_count + TAKEN_W'(pt_valid[l]);
    end
  end

  assign push_count = advance ? PUSH_W'(point_count) : header_push ? PUSH_W'(BEAT_WORDS) : '0;

  always_comb begin
    for (int j = 0; j < INPUTS; j++) begin
      push_valid[j] = 1'b0;
      push_word[32*j +: 32] = '0;
      if (j < LANES) begin
        push_valid[j] = advance && pt_valid[j];
        push_word[32*j +: 32] = pt_word[32*j +: 32];
      end
      if (j < BEAT_WORDS && !taking) begin
        push_valid[j] = header_push;
        push_word[32*j +: 32] = part_word[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_part <= '0;
      points_left <= '0;
      block_number <= '0;
      hdr_ack <= 1'b0;
    end else begin
      hdr_ack <= header_done;
      if (header_push) begin
        header_part <= (header_part == 2'd2) ? 2'd0 : header_part + 2'd1;
      end
      if (hdr_ack) begin
        block_number <= block_number + 32'd1;
      end
      if (header_done) begin
        points_left <= hdr_count;
      end else if (advance) begin
        points_left <= points_left - COUNT_W'(point_count);
      end
    end
  end

  packer_fifo #(
    .ROWS   (FIFO_ROWS),
    .INPUTS (INPUTS)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (push_valid),
    .push_word  (push_word),
    .push_count (push_count),
    .pop_count  (pop_count),
    .head_word  (head_word),
    .level      (level)
  );

  // Length of the block whose header is in the FIFO, for the offset of the next payload.
  // One register is enough, because a header starts only with fewer words in the FIFO
  // than a whole block has, so two block starts never wait at once.
  logic [LENGTH_W-1:0] next_length;
  logic [LENGTH_W-1:0] block_left;

  // beat assembly state
  logic               payload_open;
  logic [BEAT_W-1:0]  beat_index;
  logic               flush_pending;
  logic               padding;
  logic [31:0]        payload_number;
  logic               payload_step;
  logic               last_due;
  logic [3:0]         need;
  logic [3:0]         take_words;
  logic               beat_valid;
  logic [255:0]       beat_data;
  logic               beat_first;
  logic               beat_last;
  logic               crc_ready;
  logic               can_form;
  logic               form_header;
  logic               form_words;
  logic               form_flush;
  logic               form_pad;
  logic               form;

  assign need = last_due ? 4'd7 : 4'd8;
  assign can_form = !beat_valid || crc_ready;
  assign form_header = can_form && !payload_open && level != '0;
  assign form_words = can_form && payload_open && !padding && !flush_pending && level >= LEVEL_W'(need);
  assign form_flush = can_form && payload_open && flush_pending;
  assign form_pad = can_form && payload_open && padding;
  assign form = form_header || form_words || form_flush || form_pad;

  // Block words left after a pop of 7 or 8 words, both formed ahead of the select. At a
  // crossing fewer than 8 words were left, so the next length loses a 4-bit shortfall.
  function automatic logic [LENGTH_W-1:0] left_after(input logic [LENGTH_W-1:0] left,
                                                     input logic [LENGTH_W-1:0] length,
                                                     input logic [3:0] words);
    if (left < LENGTH_W'(words)) begin
      return length - LENGTH_W'(words - {1'b0, left[2:0]});
    end
    return left - LENGTH_W'(words);
  endfunction

  logic [LENGTH_W-1:0] left_next;

  assign left_next = last_due ? left_after(block_left, next_length, 4'd7) : left_after(block_left, next_length, 4'd8);

  // A flush beat takes what the FIFO holds, which is less than a beat, and is the tail
  // of the last block. Padding beats take nothing.
  assign take_words = padding ? 4'd0 : flush_pending ? 4'(level) : need;
  assign pop_count = (form_words || form_flush) ? take_words : 4'd0;

  logic [255:0] beat_next;

  always_comb begin
    for (int k = 0; k < BEAT_WORDS; k++) begin
      beat_next[32*k +: 32] = (4'(k) < take_words) ? head_word[32*k +: 32] : PAD_WORD;
    end
    if (!payload_open) begin
      beat_next = '0;
      beat_next[31:0] = payload_number;
      beat_next[63:32] = {16'h0, 16'(block_left) + 16'(BEAT_WORDS)};
      beat_next[95:64] = {fire_drop_count, late_count};
      beat_next[127:96] = {16'h0, invalid_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_open <= 1'b0;
      beat_index <= '0;
      last_due <= 1'b0;
      payload_step <= 1'b0;
      flush_pending <= 1'b0;
      padding <= 1'b0;
      payload_number <= '0;
      block_left <= '0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      if (can_form) begin
        beat_valid <= form;
      end
      if (form) begin
        beat_first <= form_header;
        beat_last <= last_due;
        beat_index <= beat_index + BEAT_W'(1);
        last_due <= beat_index == LAST_BEAT - BEAT_W'(1);
      end
      if (form_header) begin
        payload_open <= 1'b1;
      end

      // word 0 is read only at the next payload header, so the count may step a cycle late
      payload_step <= form_header;
      if (payload_step) begin
        payload_number <= payload_number + 32'd1;
      end
      if ((form_words || form_flush || form_pad) && last_due) begin
        payload_open <= 1'b0;
        padding <= 1'b0;
      end else if (form_flush) begin
        padding <= 1'b1;
      end
      if (form_flush) begin
        flush_pending <= 1'b0;
        block_left <= '0;
      end else if (form_words) begin
        block_left <= left_next;
      end
      if (quiet && expired) begin
        flush_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      beat_data <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_push && header_part == 2'd0) begin
      next_length <= LENGTH_W'(HEADER_WORDS) + LENGTH_W'(hdr_count);
    end
  end

  // flush timer
  logic [15:0] idle_count;

  // upstream_idle covers a waiting header and points on their way, padding beats keep
  // beat_valid high, and the spare slice entry fills only behind a valid output
  assign quiet = payload_open && !flush_pending && upstream_idle && level < LEVEL_W'(need)
                 && !beat_valid && !crc_valid && !st_tvalid;
  assign expired = idle_count >= cfg_flush_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (quiet && !expired) begin
      idle_count <= idle_count + 16'd1;
    end else begin
      idle_count <= '0;
    end
  end

  // CRC stage
  logic [255:0] crc_beat;
  logic [31:0]  crc_term;
  logic         crc_first;
  logic         crc_last;
  logic [31:0]  crc_state;
  logic [31:0]  data_term;
  logic [31:0]  state_full;
  logic [31:0]  state_short;
  logic [255:0] slice_data;

  assign crc_ready = !crc_valid || slice_ready;

  crc32_256 u_crc (
    .data        (beat_data),
    .data_term   (data_term),
    .state       (crc_state),
    .start       (crc_first),
    .beat_term   (crc_term),
    .state_full  (state_full),
    .state_short (state_short)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
    end else if (crc_ready) begin
      crc_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && crc_ready) begin
      crc_beat <= beat_data;
      crc_term <= data_term;
      crc_first <= beat_first;
      crc_last <= beat_last;
    end
    if (crc_valid && slice_ready) begin
      crc_state <= state_full;
    end
  end

  assign slice_data = crc_last ? {~state_short, crc_beat[223:0]} : crc_beat;

  packer_slice #(
    .WIDTH (256)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (crc_valid),
    .in_data   (slice_data),
    .in_last   (crc_last),
    .in_ready  (slice_ready),
    .st_tdata  (st_tdata),
    .st_tvalid (st_tvalid),
    .st_tlast  (st_tlast),
    .st_tready (st_tready)
  );

  // status copies
  assign block_count = block_number[15:0];
  assign payload_count = payload_number[15:0];

  // hdr_valid stays high through the header parts and the hdr_ack cycle, a payload step
  // follows a formed beat, and the spare slice entry is full only behind a valid output
  assign busy = hdr_valid || taking || level != '0 || payload_open || beat_valid || crc_valid || st_tvalid;

endmodule
