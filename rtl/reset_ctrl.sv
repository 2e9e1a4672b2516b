// Reset synchronizers and the handshake that empties the port FIFOs.
// Either pin reset raises a flush request, which each side of the FIFOs sees through a
// synchronizer: it stops, reports that, and clears its own pointers while it sees the
// other side stopped. The receiver side leaves the flush only after it has seen the
// core side leave, and the minimum reset lengths give both clears time to finish
// first. The core enters its own reset only once the receiver side has stopped, so
// every rcv_ready is low by then.
module reset_ctrl (
  input  logic core_clk,
  input  logic rx_clk,
  input  logic hclk,
  input  logic core_rst_n,
  input  logic rx_rst_n,
  input  logic hresetn,
  input  logic scan_mode,
  output logic core_rst_int_n,
  output logic rx_rst_int_n,
  output logic hresetn_int,
  output logic rx_flush,
  output logic rx_clear,
  output logic core_flush,
  output logic core_clear
);

  logic flush_request;
  logic core_hold_request;

  // hclk has no synchronizer here, because hresetn is already timed to it
  logic hclk_unused;

  assign hclk_unused = hclk;

  // requests from the pins
  assign flush_request = !(core_rst_n && rx_rst_n) && !scan_mode;
  assign core_hold_request = !core_rst_n && !scan_mode;

  // AHB reset
  assign hresetn_int = hresetn || scan_mode;

  // receiver side
  logic rx_request;
  logic core_stopped_seen;
  logic core_stopped;
  logic rx_flush_q;
  logic rx_flush_level;
  logic rx_stopped;

  reset_sync u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .bypass     (scan_mode),
    .rst_sync_n (rx_rst_int_n)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_rx_request (
    .clk   (rx_clk),
    .rst_n (rx_rst_int_n),
    .d     (flush_request),
    .q     (rx_request)
  );

  // The receiver side must see the core stop while its own reset is held, so that it
  // can clear the write pointers before the reset ends.
  sync_2ff #(
    .WIDTH (1)
  ) u_rx_core_stopped (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (core_stopped),
    .q     (core_stopped_seen)
  );

  // flush until the core side has left its own
  assign rx_flush_level = rx_request || rx_flush_q;

  always_ff @(posedge rx_clk or negedge rx_rst_int_n) begin
    if (!rx_rst_int_n) begin
      rx_flush_q <= 1'b1;
      rx_stopped <= 1'b1;
    end else begin
      rx_flush_q <= rx_request || (rx_flush_q && core_stopped_seen);
      rx_stopped <= rx_flush_level;
    end
  end

  assign rx_flush = rx_flush_level && !scan_mode;
  assign rx_clear = rx_flush_q && core_stopped_seen && !scan_mode;

  // core side
  // These flops run through the core's own reset. Their inputs come from the pins
  // through synchronizers, which sets them within four edges of power-up.
  logic core_request;
  logic core_hold;
  logic rx_stopped_seen;
  logic core_flush_q;
  logic core_enter_reset;
  logic core_reset_clear_n;

  sync_2ff #(
    .WIDTH (3)
  ) u_core_inputs (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({flush_request, core_hold_request, rx_stopped}),
    .q     ({core_request, core_hold, rx_stopped_seen})
  );

  always_ff @(posedge core_clk) begin
    core_flush_q <= core_request;
    core_enter_reset <= core_hold && rx_stopped_seen;
  end

  assign core_stopped = core_flush_q;
  assign core_flush = (core_request || core_flush_q) && !scan_mode;
  assign core_clear = core_flush_q && rx_stopped_seen && !scan_mode;

  // core reset
  // Asserted just after the edge that registers core_enter_reset, and released two
  // edges after core_rst_n rises, because the pin itself lifts the clear.
  assign core_reset_clear_n = core_rst_n || !core_enter_reset;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_reset_clear_n),
    .bypass     (scan_mode),
    .rst_sync_n (core_rst_int_n)
  );

endmodule
