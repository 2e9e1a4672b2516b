// Checkers that the configuration crossing proof binds into the RTL

// Yosys's own frontend reads this file for $global_clock, as it reads the counter checkers.
// The edge counts come in from edge_count, which slang reads with the RTL.

// The interface's rules for hclk, core_clk and their resets
module crossing_env #(
  parameter int CORE_RESET_EDGES = 3
) (
  input logic       hclk,
  input logic       hresetn,
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [4:0] hreset_edges,
  input logic [4:0] core_reset_edges
);

  logic       started = 1'b0;
  logic       hclk_before;
  logic       core_clk_before;
  logic       hresetn_before;
  logic       core_rst_before;
  logic [4:0] hreset_edges_before;
  logic [4:0] core_reset_edges_before;

  always @($global_clock) begin
    started <= 1'b1;
    hclk_before <= hclk;
    core_clk_before <= core_clk;
    hresetn_before <= hresetn;
    core_rst_before <= core_rst_n;
    hreset_edges_before <= hreset_edges;
    core_reset_edges_before <= core_reset_edges;
  end

  always @* begin
    // Resets: the interface defines the block from a reset on, so the run starts in the core reset
    if (!started) begin
      assume (!core_rst_n);
    end

    // Resets: hresetn is released synchronously to hclk and lasts at least 2 hclk cycles
    if (started && !hresetn_before && hresetn) begin
      assume (hclk_before && hclk);
      assume (hreset_edges_before >= 2);
    end

    // Resets: the core's reset is released through a synchronizer clocked by core_clk
    if (started && !core_rst_before && core_rst_n) begin
      assume (core_clk_before && core_clk);
    end

    // Resets and Ports: core_rst_n lasts at least 32 cycles of the 108 MHz core_clk (296 ns),
    // and the core enters its reset at most 3 rx_clk and 4 core_clk cycles (75 ns) after the pin
    // falls, so the core's reset spans at least 11 edges of the 50 MHz hclk. Only 3 are assumed:
    // with 2, the core can leave its reset before the hclk side has lowered the request.
    if (started && !core_rst_before && core_rst_n) begin
      assume (core_reset_edges_before >= CORE_RESET_EDGES);
    end
  end

endmodule

// From the request's toggle to the core's acknowledge, the registers that the core copies
// keep their values
module copy_window_props #(
  parameter int WIDTH = 568
) (
  input logic             core_rst_n,
  input logic             update_request,
  input logic             request_stage,
  input logic             update_request_seen,
  input logic             update_ack,
  input logic [WIDTH-1:0] registers
);

  logic             started = 1'b0;
  logic             open;
  logic             open_before;
  logic [WIDTH-1:0] registers_before;

  // copy window
  assign open = core_rst_n && (update_request != update_ack || request_stage != update_ack
                               || update_request_seen != update_ack);

  always @($global_clock) begin
    started <= 1'b1;
    open_before <= open;
    registers_before <= registers;
  end

  // A core reset in the same step clears the copy, so that step is left unchecked.
  always @* begin
    if (started && open_before && core_rst_n) begin
      held: assert (registers == registers_before);
    end
  end

endmodule

// A configuration write gets no wait state once the core has been in reset, with hresetn
// high, for QUIET_EDGES edges of hclk
module write_wait_props #(
  parameter int QUIET_EDGES = 16
) (
  input logic        hclk,
  input logic [4:0]  quiet_edges,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic        ahb_hready,
  input logic        ahb_hreadyout
);

  logic       started = 1'b0;
  logic       hclk_before;
  logic [9:0] word;
  logic       writable;
  logic       config_write;
  logic       config_write_before;
  logic       data_phase;
  logic       data_phase_before = 1'b0;

  // Registers: transfer taken, writable words
  assign word = ahb_haddr[11:2];
  assign writable = (word >= 10'h004 && word <= 10'h007) || (word >= 10'h020 && word <= 10'h03f);
  assign config_write = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite && ahb_hsize == 3'd2
                        && ahb_haddr[1:0] == 2'b00 && writable;

  // data phase up to the next edge
  assign data_phase = started && !hclk_before && hclk ? config_write_before : data_phase_before;

  always @($global_clock) begin
    started <= 1'b1;
    hclk_before <= hclk;
    config_write_before <= config_write;
    data_phase_before <= data_phase;
  end

  // Configuration updates: while the core is in reset no write waits. The interface gives the
  // hclk side no time to see the reset, so the check allows the 16 hclk cycles in which an update
  // reaches the core, for one that the reset meets and for the reset values after hresetn.
  always @* begin
    if (data_phase && quiet_edges >= QUIET_EDGES) begin
      no_wait: assert (ahb_hreadyout);
    end
  end

endmodule

// Invariants of the handshake that make the two checks above inductive, proved with them.
// The toggle runs from the request through the core's two stages to the acknowledge and back
// through the hclk side's two stages; a core reset clears the core's part of that path.
module handshake_props (
  input logic       core_rst_n,
  input logic [4:0] core_reset_edges,
  input logic [4:0] quiet_edges,
  input logic       update_request,
  input logic       request_stage,
  input logic       update_request_seen,
  input logic       update_ack,
  input logic       ack_stage,
  input logic       update_ack_seen,
  input logic       running_stage,
  input logic       core_running_seen,
  input logic       update_busy,
  input logic       defaults_due
);

  logic [2:0] changes;

  assign changes = 3'(update_request != request_stage) + 3'(request_stage != update_request_seen)
                   + 3'(update_request_seen != update_ack) + 3'(update_ack != ack_stage)
                   + 3'(ack_stage != update_ack_seen);

  always @* begin
    if (!core_rst_n) begin
      // core reset reaching hclk
      if (core_reset_edges >= 1) begin
        first_stage: assert (!ack_stage && !running_stage);
      end
      if (core_reset_edges >= 2) begin
        second_stage: assert (!update_ack_seen && !core_running_seen);
      end
      if (core_reset_edges >= 3) begin
        request_low: assert (!update_request && !update_busy);
      end
      quiet_within_reset: assert (quiet_edges <= core_reset_edges);
    end else begin
      // toggle on its way
      one_change: assert (changes <= 3'd1);
      running_seen: assert (running_stage || !core_running_seen);
      if (!core_running_seen) begin
        settled: assert (!update_request && !request_stage && !update_request_seen && !update_ack
                         && !ack_stage && !update_ack_seen);
      end
      if (update_request != update_ack_seen) begin
        holding: assert (update_busy || defaults_due);
      end
    end
  end

endmodule
