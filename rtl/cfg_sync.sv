// Configuration and status crossings between hclk and the core.
// An update toggles a request while the hclk registers hold still, and the core loads
// its copies on the synchronized toggle edge and answers with its own toggle. The
// counters go the other way as a snapshot that the core captures and flags with a
// toggle, and that the hclk side copies and acknowledges, over and over. After a core
// reset, seen through a synchronizer, the hclk side sends the whole configuration
// again. hresetn leaves the request and its synchronizer as they are, so that it never
// starts or cuts short a copy; the registers take their reset values once no update is
// open, and the hclk side then sends them.
module cfg_sync
  import pastel_pkg::*;
(
  input  logic                           hclk,
  input  logic                           hresetn_int,
  input  logic                           core_clk,
  input  logic                           core_rst_int_n,

  // hclk registers
  input  logic                           cfg_written,
  input  logic [TIMEOUT_W-1:0]           reg_timeout,
  input  logic [FLUSH_W-1:0]             reg_flush_cycles,
  input  logic [15:0]                    reg_range_scale,
  input  logic [3:0]                     reg_gain_shift,
  input  logic [GAIN_ENTRIES*GAIN_W-1:0] reg_gain,
  output logic                           cfg_hold,
  output logic                           cfg_defaults_due,
  output logic                           cfg_load_defaults,
  output logic                           cfg_pending,
  output logic [STATUS_W-1:0]            status_late_count,
  output logic [STATUS_W-1:0]            status_fire_drop_count,
  output logic [STATUS_W-1:0]            status_invalid_count,
  output logic [STATUS_W-1:0]            status_timeout_count,
  output logic [STATUS_W-1:0]            status_forced_count,
  output logic [STATUS_W-1:0]            status_block_count,
  output logic [STATUS_W-1:0]            status_payload_count,

  // core copies
  output logic [TIMEOUT_W-1:0]           cfg_timeout,
  output logic [FLUSH_W-1:0]             cfg_flush_cycles,
  output logic [15:0]                    cfg_range_scale,
  output logic [3:0]                     cfg_gain_shift,
  output logic [GAIN_ENTRIES*GAIN_W-1:0] cfg_gain,

  // core counters
  input  logic [STATUS_W-1:0]            late_count,
  input  logic [STATUS_W-1:0]            fire_drop_count,
  input  logic [STATUS_W-1:0]            invalid_count,
  input  logic [STATUS_W-1:0]            timeout_count,
  input  logic [STATUS_W-1:0]            forced_count,
  input  logic [STATUS_W-1:0]            block_count,
  input  logic [STATUS_W-1:0]            payload_count
);

  localparam int SNAPSHOT_W = 7 * STATUS_W;

  // handshake signals
  logic                  update_request;
  logic                  update_request_seen;
  logic                  update_ack;
  logic                  update_ack_seen;
  logic                  update_idle;
  logic                  update_busy;
  logic                  defaults_due;
  logic                  load_defaults;
  logic                  update_start;
  logic                  update_done;
  logic                  update_arrived;
  logic                  core_running_seen;
  logic                  send_needed;
  logic                  snapshot_toggle;
  logic                  snapshot_toggle_seen;
  logic                  snapshot_last;
  logic                  snapshot_ack_seen;
  logic                  snapshot_capture;
  logic [SNAPSHOT_W-1:0] snapshot_held;

  // configuration request, hclk side
  // hresetn resets neither the request nor this synchronizer: a request toggled by the
  // reset would start a copy of registers that the reset is about to change. While the
  // core is in reset the request follows the core's reset state, so the core sees no
  // toggle when it comes out and the writes meanwhile need not wait.
  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_hclk_inputs (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({core_rst_int_n, update_ack}),
    .q     ({core_running_seen, update_ack_seen})
  );

  assign update_idle = update_request == update_ack_seen;
  assign update_start = (send_needed || cfg_written) && update_idle && core_running_seen && !defaults_due;

  always_ff @(posedge hclk) begin
    update_request <= core_running_seen && (update_request ^ update_start);
  end

  // After hresetn the registers take their reset values at the first edge with no update
  // open, and the update that sends them starts from the next edge on
  assign load_defaults = defaults_due && update_idle;

  always_ff @(posedge hclk or negedge hresetn_int) begin
    if (!hresetn_int) begin
      send_needed <= 1'b1;
      defaults_due <= 1'b1;
    end else begin
      send_needed <= (send_needed || cfg_written || !core_running_seen) && !update_start;
      defaults_due <= defaults_due && !load_defaults;
    end
  end

  // A write waits while an update that it started is on its way. A core reset clears the
  // acknowledge, which then differs from the request without an update; the busy flag
  // keeps that from holding a write, whichever synchronizer bit sees the reset first.
  always_ff @(posedge hclk or negedge hresetn_int) begin
    if (!hresetn_int) begin
      update_busy <= 1'b0;
    end else begin
      update_busy <= update_start || (update_busy && !update_idle && core_running_seen);
    end
  end

  assign cfg_hold = defaults_due || (update_busy && !update_idle);
  assign cfg_defaults_due = defaults_due;
  assign cfg_load_defaults = load_defaults;

  // CFG_STATUS follows the writes alone, so the defaults that go out after hresetn
  // and the copy sent again after a core reset leave it at 0. A core reset also clears
  // the acknowledge, which can look like an arrival one edge before the reset itself
  // is seen, so the arrival must hold for two edges with the core still running.
  assign update_arrived = update_done && update_idle && !send_needed && core_running_seen;

  always_ff @(posedge hclk or negedge hresetn_int) begin
    if (!hresetn_int) begin
      update_done <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      update_done <= update_idle && !send_needed;
      cfg_pending <= cfg_written || (cfg_pending && !update_arrived);
    end
  end

  // configuration copies, core side
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_request (
    .clk   (core_clk),
    .rst_n (core_rst_int_n),
    .d     (update_request),
    .q     (update_request_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      update_ack <= 1'b0;
    end else begin
      update_ack <= update_request_seen;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      cfg_timeout <= TIMEOUT_DEFAULT;
      cfg_flush_cycles <= FLUSH_DEFAULT;
      cfg_range_scale <= RANGE_SCALE_DEFAULT;
      cfg_gain_shift <= GAIN_SHIFT_DEFAULT;
      cfg_gain <= {GAIN_ENTRIES{GAIN_DEFAULT}};
    end else if (update_request_seen != update_ack) begin
      cfg_timeout <= reg_timeout;
      cfg_flush_cycles <= reg_flush_cycles;
      cfg_range_scale <= reg_range_scale;
      cfg_gain_shift <= reg_gain_shift;
      cfg_gain <= reg_gain;
    end
  end

  // status snapshot, core side
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_snapshot_ack (
    .clk   (core_clk),
    .rst_n (core_rst_int_n),
    .d     (snapshot_last),
    .q     (snapshot_ack_seen)
  );

  // The toggle and its acknowledge reset to different values, so nothing is captured
  // while the core is in reset and the hclk side can finish a copy meanwhile.
  assign snapshot_capture = snapshot_toggle == snapshot_ack_seen;

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      snapshot_toggle <= 1'b1;
    end else if (snapshot_capture) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (snapshot_capture) begin
      snapshot_held <= {
        payload_count, block_count, forced_count, timeout_count,
        invalid_count, fire_drop_count, late_count
      };
    end
  end

  // status copies, hclk side
  // A core reset clears the counters, so the copies read 0 while it lasts.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_hclk_snapshot (
    .clk   (hclk),
    .rst_n (hresetn_int),
    .d     (snapshot_toggle),
    .q     (snapshot_toggle_seen)
  );

  always_ff @(posedge hclk or negedge hresetn_int) begin
    if (!hresetn_int) begin
      snapshot_last <= 1'b0;
      status_late_count <= '0;
      status_fire_drop_count <= '0;
      status_invalid_count <= '0;
      status_timeout_count <= '0;
      status_forced_count <= '0;
      status_block_count <= '0;
      status_payload_count <= '0;
    end else begin
      snapshot_last <= snapshot_toggle_seen;
      if (!core_running_seen) begin
        status_late_count <= '0;
        status_fire_drop_count <= '0;
        status_invalid_count <= '0;
        status_timeout_count <= '0;
        status_forced_count <= '0;
        status_block_count <= '0;
        status_payload_count <= '0;
      end else if (snapshot_toggle_seen != snapshot_last) begin
        {
          status_payload_count, status_block_count, status_forced_count, status_timeout_count,
          status_invalid_count, status_fire_drop_count, status_late_count
        } <= snapshot_held;
      end
    end
  end

endmodule
