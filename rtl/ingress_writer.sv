// The ingress writer of one port checks the record at the head of its FIFO against the window
// state that the commit registers, and writes an accepted return to the port's bank with a map
// set request beside it. A record ahead of the window waits at the head, and a late one is
// dropped and reported. Two head entries let the FIFO pop depend on registered state only, so
// the pop does not wait for the check across the die.
module ingress_writer
  import pastel_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,
  input  logic                        fifo_valid,
  input  logic [RECORD_W-1:0]         fifo_data,
  output logic                        fifo_pop,
  input  logic                        window_open,
  input  logic [SEQ_W-1:0]            base,
  input  logic [SLOT_W-1:0]           base_slot,
  input  logic                        retire_active,
  input  logic [SLOTS*EPOCH_W-1:0]    slot_epoch,
  output logic                        wr_en,
  output logic [ADDR_W-1:0]           wr_addr,
  output logic [ENTRY_W-1:0]          wr_data,
  output logic                        set_valid,
  output logic [SLOT_W-1:0]           set_slot,
  output logic [ROW_W-1:0]            set_row,
  output logic                        close_valid,
  output logic [SLOT_W-1:0]           close_slot,
  output logic                        late_drop,
  output logic                        busy
);

  typedef struct packed {
    logic [SEQ_W-1:0]       seq;
    logic [ROW_W-1:0]       row;
    logic                   close_only;
    logic                   end_of_firing;
    logic [FLAGS_W-1:0]     flags;
    logic [INTENSITY_W-1:0] intensity;
    logic [RANGE_W-1:0]     range_raw;
  } entry_t;

  entry_t                   incoming;
  entry_t                   entry_q [2];
  entry_t                   head;
  logic [1:0]               count_q;
  logic                     read_q;
  logic                     write_slot_q;
  logic                     head_valid;

  logic [SEQ_W-1:0]         distance;
  logic                     in_window;
  logic                     is_late;
  logic                     checking;
  logic                     accept;
  logic                     drop;
  logic                     consume;
  logic [SLOT_W:0]          slot_sum;
  logic [SLOT_W-1:0]        slot;
  logic [EPOCH_W-1:0]       epoch;
  logic [ADDR_W-1:0]        address;

  logic                     write_q;
  logic                     close_q;
  logic                     late_q;
  logic [ADDR_W-1:0]        wr_addr_q;
  logic [ENTRY_W-1:0]       wr_data_q;
  logic [SLOT_W-1:0]        set_slot_q;
  logic [ROW_W-1:0]         set_row_q;
  logic [SLOT_W-1:0]        close_slot_q;

  // Record fields, with the row formed on the way in
  assign incoming.seq = fifo_data[REC_SEQ_LSB +: SEQ_W];
  assign incoming.row = ROW_W'(fifo_data[REC_CHANNEL_LSB +: CHANNEL_W]) * ROW_W'(RETURNS)
                      + ROW_W'(fifo_data[REC_RETURN_LSB +: RETURN_W]);
  assign incoming.close_only = fifo_data[REC_RETURN_LSB +: RETURN_W] == 2'd3;
  assign incoming.end_of_firing = fifo_data[REC_EOF_BIT];
  assign incoming.flags = fifo_data[REC_FLAGS_LSB +: FLAGS_W];
  assign incoming.intensity = fifo_data[REC_INTENSITY_LSB +: INTENSITY_W];
  assign incoming.range_raw = fifo_data[REC_RANGE_LSB +: RANGE_W];

  // Window check of the head entry
  assign head = entry_q[read_q];
  assign head_valid = count_q != 2'd0;
  assign distance = head.seq - base;
  assign in_window = distance[SEQ_W-1:4] == '0
                  && (distance[3:0] < 4'd9 || (distance[3:0] == 4'd9 && !retire_active));
  assign is_late = distance[SEQ_W-1];
  assign checking = head_valid && window_open && !flush;
  assign accept = checking && in_window;
  assign drop = checking && is_late;
  assign consume = accept || drop;

  // Slot, epoch and bank address
  assign slot_sum = {1'b0, base_slot} + {1'b0, distance[3:0]};
  assign slot = (slot_sum >= 5'(SLOTS)) ? SLOT_W'(slot_sum - 5'(SLOTS)) : slot_sum[SLOT_W-1:0];

  always_comb begin
    epoch = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == SLOT_W'(s)) begin
        epoch = slot_epoch[EPOCH_W*s +: EPOCH_W];
      end
    end
  end

  assign address = {5'(slot) * 5'd3 + 5'(head.row[5:4]), head.row[3:0]};

  // Head entries, a ping-pong pair, so that the check only moves the read pointer
  assign fifo_pop = fifo_valid && count_q != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      read_q <= 1'b0;
      write_slot_q <= 1'b0;
    end else if (flush) begin
      count_q <= '0;
      read_q <= 1'b0;
      write_slot_q <= 1'b0;
    end else begin
      count_q <= count_q + 2'(fifo_pop) - 2'(consume);
      if (consume) begin
        read_q <= !read_q;
      end
      if (fifo_pop) begin
        write_slot_q <= !write_slot_q;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (fifo_pop && write_slot_q == 1'(e)) begin
        entry_q[e] <= incoming;
      end
    end
  end

  // Write, map set, close and late pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      close_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      write_q <= accept && !head.close_only;
      close_q <= accept && head.end_of_firing;
      late_q <= drop;
    end
  end

  // The data registers follow the head, because the pulses above qualify them
  always_ff @(posedge clk) begin
    if (head_valid) begin
      wr_addr_q <= address;
      wr_data_q <= {epoch, head.flags, head.intensity, head.range_raw, 1'b0};
      set_slot_q <= slot;
      set_row_q <= head.row;
      close_slot_q <= slot;
    end
  end

  assign wr_en = write_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;
  assign set_valid = write_q;
  assign set_slot = set_slot_q;
  assign set_row = set_row_q;
  assign close_valid = close_q;
  assign close_slot = close_slot_q;
  assign late_drop = late_q;

  // A waiting head keeps the region running, which is cheaper than the full check in the wake path
  assign busy = head_valid || fifo_valid || write_q || close_q || late_q;

endmodule
