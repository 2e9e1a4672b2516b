// Receiver port front: input register and an 8-entry asynchronous FIFO into the core.
// The write side runs on rx_clk and the read side on the ingress region clock. The
// pointers cross in Gray code through two-stage synchronizers, and the FIFO words are
// held in flops that the read side uses only once the synchronized write pointer
// covers them. rcv_ready counts the input register as a ninth place, so a port with
// a drained FIFO takes one record every cycle and a full one never overflows.
module port_front
  import pastel_pkg::*;
(
  input  logic                rx_clk,
  input  logic                rx_rst_n,
  input  logic                rx_flush,
  input  logic                rx_clear,
  input  logic                rcv_valid,
  input  logic [RECORD_W-1:0] rcv_data,
  output logic                rcv_ready,
  input  logic                core_clk,
  input  logic                core_gclk,
  input  logic                core_rst_n,
  input  logic                core_flush,
  input  logic                core_clear,
  output logic                fifo_valid,
  output logic [RECORD_W-1:0] fifo_data,
  input  logic                fifo_pop
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = 4;

  logic [RECORD_W-1:0] words [DEPTH];

  // write side signals
  logic                 in_valid;
  logic [RECORD_W-1:0]  in_data;
  logic                 accept;
  logic                 write;
  logic                 full;
  logic [POINTER_W-1:0] write_bin;
  logic [POINTER_W-1:0] write_bin_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray_seen;
  logic [POINTER_W-1:0] read_bin_seen;
  logic [POINTER_W-1:0] used;
  logic [POINTER_W-1:0] occupied;

  // read side signals
  logic [POINTER_W-1:0] read_bin;
  logic [POINTER_W-1:0] read_bin_next;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] write_gray_seen;
  logic                 pop;

  // read pointer into rx_clk
  sync_2ff #(
    .WIDTH       (POINTER_W),
    .RESET_VALUE ('0)
  ) u_read_pointer (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  always_comb begin
    read_bin_seen[POINTER_W-1] = read_gray_seen[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      read_bin_seen[i] = read_bin_seen[i+1] ^ read_gray_seen[i];
    end
  end

  // occupancy as the receiver side sees it
  assign used = write_bin - read_bin_seen;
  assign full = used[POINTER_W-1];
  assign occupied = used + POINTER_W'(in_valid);
  assign accept = rcv_valid && rcv_ready;
  assign write = in_valid && !full && !rx_flush;
  assign write_bin_next = write_bin + 1'b1;

  // input register
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_valid <= 1'b0;
      rcv_ready <= 1'b0;
    end else begin
      in_valid <= !rx_flush && (accept || (in_valid && !write));
      rcv_ready <= !rx_flush && (accept ? (occupied < POINTER_W'(DEPTH)) : (occupied <= POINTER_W'(DEPTH)));
    end
  end

  always_ff @(posedge rx_clk) begin
    if (accept) begin
      in_data <= rcv_data;
    end
  end

  // FIFO words
  always_ff @(posedge rx_clk) begin
    if (write) begin
      words[write_bin[POINTER_W-2:0]] <= in_data;
    end
  end

  // write pointer
  // The pointers are cleared only by the reset handshake, at a time when the other
  // side neither writes nor reads, so a synchronized pointer never jumps while used.
  always_ff @(posedge rx_clk) begin
    if (rx_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // write pointer into the core
  sync_2ff #(
    .WIDTH       (POINTER_W),
    .RESET_VALUE ('0)
  ) u_write_pointer (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign fifo_valid = !core_flush && (read_gray != write_gray_seen);
  assign fifo_data = words[read_bin[POINTER_W-2:0]];
  assign pop = fifo_pop && fifo_valid;
  assign read_bin_next = read_bin + 1'b1;

  // read pointer
  always_ff @(posedge core_gclk) begin
    if (core_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
