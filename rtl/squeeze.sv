// The squeeze keeps the entries of each row that the written map marks, packs them down in
// port order and merges them into a carry buffer, from which up to LANES entries a cycle go
// to the lanes as one group. A marked entry with a stale epoch tag becomes an invalid point,
// so the point count still matches the block header. The buffer has twelve banks with entry
// k in bank k mod 12, so a row enters through one rotator and a group leaves through another,
// and a short queue of block ends keeps every group inside one block.
module squeeze
  import pastel_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      row_valid,
  input  logic [PORTS-1:0]          row_mask,
  input  logic [EPOCH_W-1:0]        row_epoch,
  input  logic [RETURN_W-1:0]       row_return,
  input  logic                      row_last,
  input  logic [PORTS*WORD_W-1:0]   bank_data,
  output logic [LANES-1:0]          lane_valid,
  output logic [ENTRY_W*LANES-1:0]  lane_entry,
  input  logic                      advance,
  output logic [3:0]                credit_return,
  output logic [3:0]                invalid_inc,
  output logic                      busy
);

  // buffer geometry
  localparam int BANKS = PORTS;
  localparam int DEPTH = (CARRY_ENTRIES + BANKS - 1) / BANKS;
  localparam int CAPACITY = BANKS * DEPTH;
  localparam int POINTER_W = $clog2(CAPACITY + 1);
  localparam int BANK_W = $clog2(BANKS);
  localparam int KEEP_W = $clog2(PORTS + 1);
  localparam int TAKE_W = $clog2(LANES + 1);

  // Two block ends at most are ever queued: the commit issues the rows of a block only after
  // its header is loaded, and the packer takes that header only after every point of the
  // block before it, so a third block cannot reach the squeeze while the first is still here.
  localparam int ENDS = 2;
  localparam int END_W = $clog2(ENDS);

  // bank b takes bit b - step, modulo the bank count
  function automatic logic [BANKS-1:0] rotate_up(logic [BANKS-1:0] value, int step);
    return (value << step) | (value >> (BANKS - step));
  endfunction

  // side band, first delay
  logic                s1_valid;
  logic [PORTS-1:0]    s1_mask;
  logic [EPOCH_W-1:0]  s1_epoch;
  logic [RETURN_W-1:0] s1_return;
  logic                s1_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      s1_mask <= row_mask;
      s1_epoch <= row_epoch;
      s1_return <= row_return;
      s1_last <= row_last;
    end
  end

  // compaction control
  // Every entry moves down by the number of dropped entries below it, one bit of that
  // distance per network stage and lowest bit first. A kept entry then never meets another
  // entry, kept or dropped, so the dropped ones need no valid bit of their own.
  logic [KEEP_W-1:0] drop_below [PORTS];
  logic [KEEP_W-1:0] keep_count;
  logic [PORTS-1:0]  net_move [4];

  always_comb begin
    drop_below[0] = '0;
    for (int i = 1; i < PORTS; i++) begin
      drop_below[i] = drop_below[i-1] + KEEP_W'(!s1_mask[i-1]);
    end
    keep_count = KEEP_W'(PORTS) - drop_below[PORTS-1] - KEEP_W'(!s1_mask[PORTS-1]);
  end

  always_comb begin
    logic [KEEP_W-1:0] drop [PORTS];
    logic [KEEP_W-1:0] drop_next [PORTS];

    drop = drop_below;
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < PORTS; q++) begin
        net_move[k][q] = 1'b0;
        drop_next[q] = drop[q];
        if (q + (1 << k) < PORTS) begin
          net_move[k][q] = drop[q + (1 << k)][k];
        end
        if (net_move[k][q]) begin
          drop_next[q] = drop[q + (1 << k)];
        end
      end
      drop = drop_next;
    end
  end

  // side band, second delay, aligned with the bank data
  logic                s2_valid;
  logic [PORTS-1:0]    s2_mask;
  logic [EPOCH_W-1:0]  s2_epoch;
  logic [RETURN_W-1:0] s2_return;
  logic                s2_last;
  logic [KEEP_W-1:0]   s2_count;
  logic [PORTS-2:0]    s2_move_1;
  logic [PORTS-3:0]    s2_move_2;
  logic [PORTS-5:0]    s2_move_4;
  logic [PORTS-9:0]    s2_move_8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_mask <= s1_mask;
      s2_epoch <= s1_epoch;
      s2_return <= s1_return;
      s2_last <= s1_last;
      s2_count <= keep_count;
      s2_move_1 <= net_move[0][PORTS-2:0];
      s2_move_2 <= net_move[1][PORTS-3:0];
      s2_move_4 <= net_move[2][PORTS-5:0];
      s2_move_8 <= net_move[3][PORTS-9:0];
    end
  end

  // entries from the bank words
  // The return index is the same for the whole row, so it joins the entry only at the write.
  localparam int BODY_W = ENTRY_W - RETURN_W;

  logic [BODY_W-1:0] fresh [PORTS];
  logic [PORTS-1:0]  stale;

  // the spare bit of a bank word carries nothing
  logic [PORTS-1:0] unused_spare;

  for (genvar p = 0; p < PORTS; p++) begin : g_fresh
    logic [WORD_W-1:1] word;

    assign word = bank_data[WORD_W*p+1 +: WORD_W-1];
    assign unused_spare[p] = bank_data[WORD_W*p];
    assign stale[p] = word[BANK_EPOCH_LSB +: EPOCH_W] != s2_epoch;
    assign fresh[p] = stale[p] ? BODY_W'(1)
                               : {word[BANK_RANGE_LSB +: RANGE_W],
                                  word[BANK_INTENSITY_LSB +: INTENSITY_W],
                                  word[BANK_FLAGS_LSB +: FLAGS_W],
                                  1'b0};
  end

  // compaction, first three stages
  logic [BODY_W-1:0] packed_1 [PORTS];
  logic [BODY_W-1:0] packed_2 [PORTS];
  logic [BODY_W-1:0] packed_4 [PORTS];

  for (genvar q = 0; q < PORTS; q++) begin : g_pack
    if (q + 1 < PORTS) begin : g_step_1
      assign packed_1[q] = s2_move_1[q] ? fresh[q+1] : fresh[q];
    end else begin : g_hold_1
      assign packed_1[q] = fresh[q];
    end
    if (q + 2 < PORTS) begin : g_step_2
      assign packed_2[q] = s2_move_2[q] ? packed_1[q+2] : packed_1[q];
    end else begin : g_hold_2
      assign packed_2[q] = packed_1[q];
    end
    if (q + 4 < PORTS) begin : g_step_4
      assign packed_4[q] = s2_move_4[q] ? packed_2[q+4] : packed_2[q];
    end else begin : g_hold_4
      assign packed_4[q] = packed_2[q];
    end
  end

  // write position of the row
  // The row ahead writes at the same edge at which this row is registered, so this row
  // starts where that one ends. At its own write the tail has moved there too.
  logic [BANK_W-1:0] tail_bank;
  logic [BANK_W-1:0] base_bank;
  logic [BANK_W-1:0] end_bank;
  logic [BANKS-1:0]  bank_hit;

  logic                s3_valid;
  logic [BODY_W-1:0]   s3_entry [PORTS];
  logic [RETURN_W-1:0] s3_return;
  logic [PORTS-9:0]    s3_move_8;
  logic [KEEP_W-1:0]   s3_count;
  logic                s3_last;
  logic [PORTS-1:0]    s3_bad;
  logic [BANK_W-1:0]   s3_end;
  logic [BANKS-1:0]    s3_hit;

  assign base_bank = s3_valid ? s3_end : tail_bank;

  always_comb begin
    logic [BANK_W:0] sum;

    sum = {1'b0, base_bank} + (BANK_W+1)'(s2_count);
    if (sum >= (BANK_W+1)'(BANKS)) begin
      end_bank = BANK_W'(sum - (BANK_W+1)'(BANKS));
    end else begin
      end_bank = sum[BANK_W-1:0];
    end
  end

  // banks that the row writes
  always_comb begin
    logic [BANKS-1:0] level;

    for (int b = 0; b < BANKS; b++) begin
      level[b] = b < int'(s2_count);
    end
    for (int k = 0; k < 4; k++) begin
      if (base_bank[k]) begin
        level = rotate_up(level, (1 << k) % BANKS);
      end
    end
    bank_hit = level;
  end

  // row stage, third register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      tail_bank <= '0;
    end else begin
      s3_valid <= s2_valid;
      if (s3_valid) begin
        tail_bank <= s3_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_entry <= packed_4;
      s3_return <= s2_return;
      s3_move_8 <= s2_move_8;
      s3_count <= s2_count;
      s3_last <= s2_last;
      s3_bad <= s2_mask & stale;
      s3_end <= end_bank;
      s3_hit <= bank_hit;
    end
  end

  // compaction, last stage
  logic [BODY_W-1:0] packed_8 [PORTS];

  for (genvar q = 0; q < PORTS; q++) begin : g_pack_8
    if (q + 8 < PORTS) begin : g_step_8
      assign packed_8[q] = s3_move_8[q] ? s3_entry[q+8] : s3_entry[q];
    end else begin : g_hold_8
      assign packed_8[q] = s3_entry[q];
    end
  end

  // rotation into the banks
  logic [BODY_W-1:0] spin [BANKS];

  always_comb begin
    logic [BODY_W-1:0] level [BANKS];
    logic [BODY_W-1:0] level_next [BANKS];

    level = packed_8;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        level_next[b] = tail_bank[k] ? level[(b + BANKS - ((1 << k) % BANKS)) % BANKS] : level[b];
      end
      level = level_next;
    end
    spin = level;
  end

  // carry buffer
  logic [ENTRY_W-1:0] store [BANKS][DEPTH];
  logic [DEPTH-1:0]   write_depth [BANKS];
  logic [DEPTH-1:0]   read_depth [BANKS];
  logic [BANKS-1:0]   consumed;

  for (genvar b = 0; b < BANKS; b++) begin : g_store
    logic write;

    assign write = s3_valid && s3_hit[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_depth[b] <= DEPTH'(1);
        read_depth[b] <= DEPTH'(1);
      end else begin
        if (write) begin
          write_depth[b] <= {write_depth[b][DEPTH-2:0], write_depth[b][DEPTH-1]};
        end
        if (consumed[b]) begin
          read_depth[b] <= {read_depth[b][DEPTH-2:0], read_depth[b][DEPTH-1]};
        end
      end
    end

    for (genvar d = 0; d < DEPTH; d++) begin : g_entry
      always_ff @(posedge clk) begin
        if (write && write_depth[b][d]) begin
          store[b][d] <= {spin[b][BODY_W-1:1], s3_return, spin[b][0]};
        end
      end
    end
  end

  // merge side pointers and counters
  logic [POINTER_W-1:0] merged;
  logic [POINTER_W-1:0] merged_next;
  logic [POINTER_W-1:0] sent;
  logic [POINTER_W-1:0] held;

  assign merged_next = merged + POINTER_W'(s3_count);
  assign held = merged - sent;

  logic [3:0] bad_count;

  always_comb begin
    bad_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      bad_count = bad_count + 4'(s3_bad[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged <= '0;
      invalid_inc <= '0;
    end else begin
      if (s3_valid) begin
        merged <= merged_next;
      end
      invalid_inc <= s3_valid ? bad_count : 4'd0;
    end
  end

  // block end queue
  logic [POINTER_W-1:0] end_at [ENDS];
  logic [END_W-1:0]     end_read;
  logic [END_W-1:0]     end_write;
  logic [END_W:0]       end_used;
  logic                 end_pending;
  logic                 push;
  logic                 pop;
  logic [POINTER_W-1:0] head_left;

  assign end_pending = end_used != '0;
  assign push = s3_valid && s3_last;
  assign head_left = end_at[end_read] - sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_read <= '0;
      end_write <= '0;
      end_used <= '0;
    end else begin
      if (push) begin
        end_write <= end_write + 1'b1;
      end
      if (pop) begin
        end_read <= end_read + 1'b1;
      end
      if (push && !pop) begin
        end_used <= end_used + 1'b1;
      end else if (pop && !push) begin
        end_used <= end_used - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      end_at[end_write] <= merged_next;
    end
  end

  // group at the head
  logic [LANES-1:0]  take;
  logic [TAKE_W-1:0] take_count;

  always_comb begin
    take_count = '0;
    for (int j = 0; j < LANES; j++) begin
      take[j] = advance && (held > POINTER_W'(j)) && (!end_pending || head_left > POINTER_W'(j));
      take_count = take_count + TAKE_W'(take[j]);
    end
  end

  assign pop = end_pending && (head_left == POINTER_W'(take_count));

  // banks consumed by the group
  logic [BANK_W-1:0] head_bank;

  always_comb begin
    logic [BANKS-1:0] level;

    level = BANKS'(take);
    for (int k = 0; k < 4; k++) begin
      if (head_bank[k]) begin
        level = rotate_up(level, (1 << k) % BANKS);
      end
    end
    consumed = level;
  end

  // read and rotation out of the banks
  logic [ENTRY_W-1:0] bank_out [BANKS];
  logic [ENTRY_W-1:0] turn [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_out[b] = '0;
      for (int d = 0; d < DEPTH; d++) begin
        bank_out[b] = bank_out[b] | (store[b][d] & {ENTRY_W{read_depth[b][d]}});
      end
    end
  end

  always_comb begin
    logic [ENTRY_W-1:0] level [BANKS];
    logic [ENTRY_W-1:0] level_next [BANKS];

    level = bank_out;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        level_next[b] = head_bank[k] ? level[(b + (1 << k)) % BANKS] : level[b];
      end
      level = level_next;
    end
    turn = level;
  end

  // head pointers and lane registers
  logic [BANK_W:0] head_sum;

  assign head_sum = {1'b0, head_bank} + (BANK_W+1)'(take_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_bank <= '0;
      sent <= '0;
      lane_valid <= '0;
      credit_return <= '0;
    end else begin
      if (head_sum >= (BANK_W+1)'(BANKS)) begin
        head_bank <= BANK_W'(head_sum - (BANK_W+1)'(BANKS));
      end else begin
        head_bank <= head_sum[BANK_W-1:0];
      end
      sent <= sent + POINTER_W'(take_count);
      if (advance) begin
        lane_valid <= take;
      end
      credit_return <= 4'(take_count);
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_ff @(posedge clk) begin
      if (take[j]) begin
        lane_entry[ENTRY_W*j +: ENTRY_W] <= turn[j];
      end
    end
  end

  assign busy = row_valid || s1_valid || s2_valid || s3_valid || (held != '0) || end_pending
             || (|lane_valid) || (credit_return != 4'd0) || (invalid_inc != 4'd0);

endmodule
