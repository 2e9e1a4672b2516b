// The commit scheduler owns the reorder window. On the ungated clock it decides each captured
// firing, keeps the close bits, descriptor valid bits and timeout stamps, and starts the retire of
// the oldest firing when it is closed, timed out or must make room for a held firing. In the
// commit region it loads the header from the retiring slot's maps and descriptor, then walks the
// slot's 48 rows and reads each row that has entries out of the twelve banks, on credits.
module commit_sched
  import pastel_pkg::*;
(
  input  logic                      clk,
  input  logic                      gclk,
  input  logic                      rst_n,
  input  logic [TIMEOUT_W-1:0]      cfg_timeout,
  input  logic                      capture_valid,
  input  logic [SEQ_W-1:0]          capture_seq,
  output logic                      hold_load,
  input  logic [SEQ_W-1:0]          hold_seq,
  output logic                      store_valid,
  output logic [SLOT_W-1:0]         store_slot,
  output logic [SLOT_W-1:0]         desc_slot,
  input  logic [63:0]               desc_time,
  input  logic [15:0]               desc_azimuth,
  output logic                      window_open,
  output logic [SEQ_W-1:0]          base,
  output logic [SLOT_W-1:0]         base_slot,
  output logic                      retire_active,
  output logic [SLOTS*EPOCH_W-1:0]  slot_epoch,
  input  logic [SLOTS-1:0]          slot_recorded,
  input  logic [PORTS-1:0]          close_valid,
  input  logic [PORTS*SLOT_W-1:0]   close_slot,
  input  logic [PORTS-1:0]          late_drop,
  output logic                      clear_valid,
  output logic [SLOT_W-1:0]         clear_slot,
  output logic [SLOT_W-1:0]         map_rd_slot,
  input  logic [ROW_BITS-1:0]       map_rd_data,
  output logic                      rd_en,
  output logic [ADDR_W-1:0]         rd_addr,
  output logic                      row_valid,
  output logic [PORTS-1:0]          row_mask,
  output logic [EPOCH_W-1:0]        row_epoch,
  output logic [1:0]                row_return,
  output logic                      row_last,
  input  logic [3:0]                credit_return,
  output logic                      hdr_valid,
  input  logic                      hdr_ack,
  output logic [63:0]               hdr_time,
  output logic [15:0]               hdr_azimuth,
  output logic [SEQ_W-1:0]          hdr_seq,
  output logic [COUNT_W-1:0]        hdr_count,
  output logic [2:0]                hdr_status,
  output logic [ROW_BITS-1:0]       hdr_bitmap,
  output logic [STATUS_W-1:0]       late_count,
  output logic [STATUS_W-1:0]       fire_drop_count,
  output logic [STATUS_W-1:0]       timeout_count,
  output logic [STATUS_W-1:0]       forced_count,
  output logic                      upstream_busy,
  output logic                      wake_ingress,
  output logic                      wake_commit
);

  localparam int CREDIT_W = $clog2(CARRY_ENTRIES + 1);
  localparam int SUM1_W = 6;
  localparam int SUM2_W = 8;

  // The age pipeline and the start decision take four cycles, so the limit is taken two cycles
  // early and a timed-out slot starts its retire TIMEOUT + 2 cycles after its start
  localparam int AGE_LEAD = 2;

  function automatic logic [SLOT_W-1:0] slot_add(input logic [SLOT_W-1:0] slot,
                                                 input logic [3:0] step);
    logic [SLOT_W:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    return (sum >= 5'(SLOTS)) ? SLOT_W'(sum - 5'(SLOTS)) : sum[SLOT_W-1:0];
  endfunction

  function automatic logic pick(input logic [SLOTS-1:0] bits, input logic [SLOT_W-1:0] slot);
    logic result;
    result = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == SLOT_W'(s)) begin
        result = bits[s];
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] count_ports(input logic [PORTS-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int p = 0; p < PORTS; p++) begin
      total = total + 4'(bits[p]);
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Ungated branch
  // ---------------------------------------------------------------------------------------------

  logic                     window_open_q;
  logic [SEQ_W-1:0]         base_q;
  logic [SLOT_W-1:0]        base_slot_q;
  logic [EPOCH_W-1:0]       epoch_q [SLOTS];
  logic [PORTS-1:0]         closed_q [SLOTS];
  logic [SLOTS-1:0]         desc_valid_q;

  logic                     retire_active_q;
  logic                     start_pulse_q;
  logic                     retire_id_q;
  logic [SLOT_W-1:0]        retire_slot_q;
  logic [SEQ_W-1:0]         retire_seq_q;
  logic [EPOCH_W-1:0]       retire_epoch_q;
  logic [2:0]               retire_status_q;
  logic                     clear_valid_q;

  logic                     hold_valid_q;
  logic                     hold_checked_q;
  logic                     hold_far_q;
  logic                     hold_near_q;
  logic                     hold_edge_q;
  logic [SLOT_W-1:0]        hold_slot_q;
  logic [TIMEOUT_W-1:0]     hold_stamp_q;
  logic [1:0]               hold_laps_q;
  logic                     store_valid_q;
  logic [SLOT_W-1:0]        store_slot_q;

  logic [TIMEOUT_W-1:0]     now_q;
  logic [TIMEOUT_W-1:0]     stamp_q [SLOTS];
  logic [1:0]               laps_q [SLOTS];
  logic [SLOTS-1:0]         started_q;
  logic [TIMEOUT_W-1:0]     timeout_limit_q;
  logic [SLOT_W-1:0]        age_slot_a_q;
  logic                     age_started_a_q;
  logic [TIMEOUT_W-1:0]     age_now_a_q;
  logic [TIMEOUT_W-1:0]     age_stamp_a_q;
  logic [1:0]               age_laps_a_q;
  logic [SLOT_W-1:0]        age_slot_b_q;
  logic                     age_started_b_q;
  logic                     age_borrow_b_q;
  logic [TIMEOUT_W-1:0]     age_diff_b_q;
  logic [1:0]               age_laps_b_q;
  logic                     expired_q;
  logic [SLOT_W-1:0]        expired_slot_q;

  logic [3:0]               late_sum_q;
  logic                     fire_drop_q;
  logic [STATUS_W-1:0]      late_count_q;
  logic [STATUS_W-1:0]      fire_drop_count_q;
  logic [STATUS_W-1:0]      timeout_count_q;
  logic [STATUS_W-1:0]      forced_count_q;
  logic                     late_high_full_q;
  logic                     fire_drop_full_q;
  logic                     timeout_full_q;
  logic                     forced_full_q;
  logic [4:0]               late_low_sum;

  // Commit-region state read by the ungated branch
  logic                     finished_id_q;

  // Firing decision
  logic [SEQ_W-1:0]         fire_distance;
  logic                     fire_in_window;
  logic                     fire_stale;
  logic [SLOT_W-1:0]        fire_slot;
  logic                     fire_occupied;
  logic                     firing;
  logic                     open_now;
  logic                     drop_held;
  logic                     drop_stale;
  logic                     drop_duplicate;
  logic                     store_capture;
  logic                     hold_capture;
  logic                     store_held;
  logic                     store_now;
  logic [SLOT_W-1:0]        store_slot_d;
  logic [SEQ_W-1:0]         hold_distance;

  assign fire_distance = capture_seq - base_q;
  assign fire_in_window = fire_distance[SEQ_W-1:4] == '0
                       && (fire_distance[3:0] < 4'd9 || (fire_distance[3:0] == 4'd9 && !retire_active_q));
  assign fire_stale = fire_distance[SEQ_W-1];
  assign fire_slot = slot_add(base_slot_q, fire_distance[3:0]);
  assign fire_occupied = pick(desc_valid_q, fire_slot);

  assign firing = capture_valid && window_open_q;
  assign open_now = capture_valid && !window_open_q;
  assign drop_held = firing && hold_valid_q;
  assign drop_stale = firing && !hold_valid_q && fire_stale;
  assign drop_duplicate = firing && !hold_valid_q && !fire_stale && fire_in_window && fire_occupied;
  assign store_capture = firing && !hold_valid_q && !fire_stale && fire_in_window && !fire_occupied;
  assign hold_capture = firing && !hold_valid_q && !fire_stale && !fire_in_window;
  assign store_held = hold_valid_q && hold_checked_q && (hold_near_q || (hold_edge_q && !retire_active_q));
  assign store_now = open_now || store_capture || store_held;

  always_comb begin
    if (open_now) begin
      store_slot_d = base_slot_q;
    end else if (store_capture) begin
      store_slot_d = fire_slot;
    end else begin
      store_slot_d = hold_slot_q;
    end
  end

  // The holding register takes every capture while it is free, to stage the descriptor store
  assign hold_load = capture_valid && !hold_valid_q;

  assign hold_distance = hold_seq - base_q;

  // Retire trigger
  logic [SLOTS-1:0]         slot_ready;
  logic                     normal_ready;
  logic                     timeout_ready;
  logic                     forced_ready;
  logic                     base_described;
  logic                     start;
  logic [2:0]               start_status;
  logic                     clear_valid_d;

  for (genvar s = 0; s < SLOTS; s++) begin : g_ready
    assign slot_ready[s] = desc_valid_q[s] && (&closed_q[s]);
  end

  assign normal_ready = pick(slot_ready, base_slot_q);
  assign timeout_ready = expired_q && expired_slot_q == base_slot_q;
  assign forced_ready = hold_valid_q && hold_checked_q && hold_far_q;
  assign base_described = pick(desc_valid_q, base_slot_q) || (store_capture && fire_distance == '0);
  assign start = window_open_q && (normal_ready || timeout_ready || forced_ready)
              && (!retire_active_q || clear_valid_q);

  always_comb begin
    if (normal_ready) begin
      start_status = 3'b000;
    end else if (timeout_ready) begin
      start_status = {2'b01, !base_described};
    end else begin
      start_status = {2'b10, !base_described};
    end
  end

  // The retire ends two edges after its last row address, once the commit region reports it
  assign clear_valid_d = retire_active_q && !clear_valid_q && finished_id_q == retire_id_q;

  // Window and retire state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open_q <= 1'b0;
      base_q <= '0;
      base_slot_q <= '0;
      retire_active_q <= 1'b0;
      start_pulse_q <= 1'b0;
      retire_id_q <= 1'b0;
      retire_slot_q <= '0;
      retire_seq_q <= '0;
      retire_epoch_q <= '0;
      retire_status_q <= '0;
      clear_valid_q <= 1'b0;
    end else begin
      start_pulse_q <= start;
      clear_valid_q <= clear_valid_d;

      if (open_now) begin
        window_open_q <= 1'b1;
        base_q <= capture_seq;
      end

      if (start) begin
        base_q <= base_q + 1'b1;
        base_slot_q <= slot_add(base_slot_q, 4'd1);
        retire_active_q <= 1'b1;
        retire_id_q <= !retire_id_q;
        retire_slot_q <= base_slot_q;
        retire_seq_q <= base_q;
        retire_epoch_q <= epoch_q[base_slot_q];
        retire_status_q <= start_status;
      end else if (clear_valid_q) begin
        retire_active_q <= 1'b0;
      end
    end
  end

  // Epochs, close bits and descriptor valid bits of each slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clear;

    assign slot_clear = clear_valid_q && retire_slot_q == SLOT_W'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        epoch_q[s] <= '0;
      end else if (slot_clear) begin
        epoch_q[s] <= epoch_q[s] + 1'b1;
      end
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          closed_q[s][p] <= 1'b0;
        end else if (slot_clear) begin
          closed_q[s][p] <= 1'b0;
        end else if (close_valid[p] && close_slot[SLOT_W*p +: SLOT_W] == SLOT_W'(s)) begin
          closed_q[s][p] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_valid_q[s] <= 1'b0;
      end else if (slot_clear) begin
        desc_valid_q[s] <= 1'b0;
      end else if (store_now && store_slot_d == SLOT_W'(s)) begin
        desc_valid_q[s] <= 1'b1;
      end
    end
  end

  // Holding register state and the distance of the held firing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_checked_q <= 1'b0;
      hold_far_q <= 1'b0;
      hold_near_q <= 1'b0;
      hold_edge_q <= 1'b0;
      hold_slot_q <= '0;
      store_valid_q <= 1'b0;
      store_slot_q <= '0;
    end else begin
      if (hold_capture) begin
        hold_valid_q <= 1'b1;
      end else if (store_held) begin
        hold_valid_q <= 1'b0;
      end
      hold_checked_q <= hold_valid_q;
      hold_far_q <= hold_distance[SEQ_W-1:4] != '0 || hold_distance[3:0] >= 4'd10;
      hold_near_q <= hold_distance[SEQ_W-1:4] == '0 && hold_distance[3:0] <= 4'd8;
      hold_edge_q <= hold_distance == SEQ_W'(9);
      hold_slot_q <= slot_add(base_slot_q, hold_distance[3:0]);
      store_valid_q <= store_now;
      if (store_now) begin
        store_slot_q <= store_slot_d;
      end
    end
  end

  // Timeout stamps
  logic                     now_wraps_q;
  logic                     later_firing;
  logic [SLOTS-1:0]         other_slots;

  for (genvar s = 0; s < SLOTS; s++) begin : g_other
    assign other_slots[s] = base_slot_q != SLOT_W'(s) && !(retire_active_q && retire_slot_q == SLOT_W'(s));
  end

  assign later_firing = hold_valid_q || |(desc_valid_q & other_slots);

  // Free-running time and the wrap of its count, which the saturating laps follow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_q <= '0;
      now_wraps_q <= 1'b0;
    end else begin
      now_q <= now_q + 1'b1;
      now_wraps_q <= now_q == {{(TIMEOUT_W-1){1'b1}}, 1'b0};
    end
  end

  // Every capture that the holding register takes is stamped with it
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_stamp_q <= now_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_laps_q <= '0;
    end else if (hold_load) begin
      hold_laps_q <= {1'b0, now_wraps_q};
    end else if (now_wraps_q && hold_laps_q != 2'd3) begin
      hold_laps_q <= hold_laps_q + 1'b1;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_stamp
    logic stamp_store;
    logic stamp_missing;

    // The first start of a slot counts, a firing that arrives after its missing start keeps it. The oldest slot
    // without its descriptor starts once a later firing has come or a record of its own has been accepted
    assign stamp_store = !started_q[s] && store_valid_q && store_slot_q == SLOT_W'(s);
    assign stamp_missing = !started_q[s] && window_open_q && base_slot_q == SLOT_W'(s)
                        && (later_firing || slot_recorded[s]);

    always_ff @(posedge clk) begin
      if (stamp_store) begin
        stamp_q[s] <= hold_stamp_q;
      end else if (stamp_missing) begin
        stamp_q[s] <= now_q;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        laps_q[s] <= '0;
        started_q[s] <= 1'b0;
      end else begin
        if (stamp_store) begin
          laps_q[s] <= (now_wraps_q && hold_laps_q != 2'd3) ? hold_laps_q + 1'b1 : hold_laps_q;
        end else if (stamp_missing) begin
          laps_q[s] <= {1'b0, now_wraps_q};
        end else if (now_wraps_q && laps_q[s] != 2'd3) begin
          laps_q[s] <= laps_q[s] + 1'b1;
        end

        if (clear_valid_q && retire_slot_q == SLOT_W'(s)) begin
          started_q[s] <= 1'b0;
        end else if (stamp_store || stamp_missing) begin
          started_q[s] <= 1'b1;
        end
      end
    end
  end

  // Age of the oldest slot, in three stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_limit_q <= '0;
      age_slot_a_q <= '0;
      age_started_a_q <= 1'b0;
      age_laps_a_q <= '0;
      age_slot_b_q <= '0;
      age_started_b_q <= 1'b0;
      age_laps_b_q <= '0;
      age_borrow_b_q <= 1'b0;
      expired_q <= 1'b0;
      expired_slot_q <= '0;
    end else begin
      timeout_limit_q <= (cfg_timeout > TIMEOUT_W'(AGE_LEAD)) ? cfg_timeout - TIMEOUT_W'(AGE_LEAD) : '0;

      age_slot_a_q <= base_slot_q;
      age_started_a_q <= pick(started_q, base_slot_q);
      age_laps_a_q <= laps_q[base_slot_q];

      age_slot_b_q <= age_slot_a_q;
      age_started_b_q <= age_started_a_q;
      age_laps_b_q <= age_laps_a_q;
      age_borrow_b_q <= age_now_a_q < age_stamp_a_q;

      expired_slot_q <= age_slot_b_q;
      expired_q <= age_started_b_q
                && (age_laps_b_q[1] || (age_laps_b_q[0] && !age_borrow_b_q) || age_diff_b_q >= timeout_limit_q);
    end
  end

  always_ff @(posedge clk) begin
    age_now_a_q <= now_q;
    age_stamp_a_q <= stamp_q[base_slot_q];
    age_diff_b_q <= age_now_a_q - age_stamp_a_q;
  end

  // Status counters
  // The error counts saturate at all ones until the core reset. Each keeps a flag of its own that is set as it
  // reaches all ones (for the late count, as bits 15 to 4 do), so that the wide compare is a cycle ahead of its
  // use and off the adder's path.
  assign late_low_sum = {1'b0, late_count_q[3:0]} + {1'b0, late_sum_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_sum_q <= '0;
      fire_drop_q <= 1'b0;
      late_high_full_q <= 1'b0;
      fire_drop_full_q <= 1'b0;
      timeout_full_q <= 1'b0;
      forced_full_q <= 1'b0;
      late_count_q <= '0;
      fire_drop_count_q <= '0;
      timeout_count_q <= '0;
      forced_count_q <= '0;
    end else begin
      late_sum_q <= count_ports(late_drop);
      fire_drop_q <= drop_held || drop_stale || drop_duplicate;
      late_high_full_q <= late_high_full_q || (late_low_sum[4] && late_count_q[STATUS_W-1:4] == 12'hFFE);
      fire_drop_full_q <= fire_drop_full_q || (fire_drop_q && fire_drop_count_q == 16'hFFFE);
      timeout_full_q <= timeout_full_q || (start_pulse_q && retire_status_q[1] && timeout_count_q == 16'hFFFE);
      forced_full_q <= forced_full_q || (start_pulse_q && retire_status_q[2] && forced_count_q == 16'hFFFE);
      if (!late_high_full_q) begin
        late_count_q[STATUS_W-1:4] <= late_count_q[STATUS_W-1:4] + 12'(late_low_sum[4]);
      end
      late_count_q[3:0] <= late_high_full_q && late_low_sum[4] ? 4'hF : late_low_sum[3:0];
      if (fire_drop_q && !fire_drop_full_q) begin
        fire_drop_count_q <= fire_drop_count_q + 1'b1;
      end
      if (start_pulse_q && retire_status_q[1] && !timeout_full_q) begin
        timeout_count_q <= timeout_count_q + 1'b1;
      end
      if (start_pulse_q && retire_status_q[2] && !forced_full_q) begin
        forced_count_q <= forced_count_q + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Commit region
  // ---------------------------------------------------------------------------------------------

  logic                     hdr_valid_q;
  logic [63:0]              hdr_time_q;
  logic [15:0]              hdr_azimuth_q;
  logic [SEQ_W-1:0]         hdr_seq_q;
  logic [COUNT_W-1:0]       hdr_count_q;
  logic [2:0]               hdr_status_q;
  logic [ROW_BITS-1:0]      hdr_bitmap_q;
  logic                     loaded_id_q;
  logic [2:0]               build_q;
  logic [3:0]               row_count_q [ROWS];
  logic [SUM1_W-1:0]        sum1_q [ROWS/4];
  logic [SUM2_W-1:0]        sum2_q [ROWS/16];

  logic                     walk_q;
  logic [ROW_W-1:0]         row_q;
  logic [CREDIT_W-1:0]      credits_q;
  logic [3:0]               pending_q;
  logic                     row_issue_q;
  logic [ADDR_W-1:0]        rd_addr_q;
  logic [PORTS-1:0]         row_mask_q;
  logic [EPOCH_W-1:0]       row_epoch_q;
  logic [1:0]               row_return_q;
  logic                     row_last_q;

  logic                     load_header;
  logic [PORTS-1:0]         map_rows [ROWS];
  logic [PORTS-1:0]         row_bits [ROWS];
  logic [3:0]               map_counts [ROWS];
  logic                     map_rest_empty;
  logic                     counts_rest_empty;
  logic [3:0]               row_head;
  logic                     row_empty;
  logic [ROW_W-1:0]         walk_row;
  logic [CREDIT_W:0]        row_short;
  logic [CREDIT_W:0]        full_short;
  logic                     rows_after_empty;
  logic                     row_fits;
  logic                     row_advance;
  logic                     row_issue;
  logic                     walk_finish;
  logic [PORTS-1:0]         walk_mask;

  // Header load, no earlier than two edges after the retire started (write fence)
  assign load_header = retire_active_q && !start_pulse_q && loaded_id_q != retire_id_q
                    && !hdr_valid_q && build_q == '0;

  always_ff @(posedge gclk) begin
    if (load_header) begin
      hdr_bitmap_q <= map_rd_data;
      hdr_time_q <= retire_status_q[0] ? '0 : desc_time;
      hdr_azimuth_q <= retire_status_q[0] ? '0 : desc_azimuth;
      hdr_seq_q <= retire_seq_q;
      hdr_status_q <= retire_status_q;
    end
  end

  // Point count: row counts taken with the maps, then three adder stages
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar p = 0; p < PORTS; p++) begin : g_bit
      assign map_rows[r][p] = map_rd_data[ROWS*p + r];
      assign row_bits[r][p] = hdr_bitmap_q[ROWS*p + r];
    end
  end

  // A first row issued at the header load has left the row counts, and its count is pending
  for (genvar g = 0; g < ROWS/4; g++) begin : g_sum1
    logic [SUM1_W-1:0] first_count;

    if (g == ROWS/4 - 1) begin : g_first
      assign first_count = SUM1_W'(pending_q);
    end else begin : g_other
      assign first_count = '0;
    end

    always_ff @(posedge gclk) begin
      if (build_q[0]) begin
        sum1_q[g] <= SUM1_W'(row_count_q[4*g]) + SUM1_W'(row_count_q[4*g+1])
                   + SUM1_W'(row_count_q[4*g+2]) + SUM1_W'(row_count_q[4*g+3]) + first_count;
      end
    end
  end

  for (genvar g = 0; g < ROWS/16; g++) begin : g_sum2
    always_ff @(posedge gclk) begin
      if (build_q[1]) begin
        sum2_q[g] <= SUM2_W'(sum1_q[4*g]) + SUM2_W'(sum1_q[4*g+1])
                   + SUM2_W'(sum1_q[4*g+2]) + SUM2_W'(sum1_q[4*g+3]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (build_q[2]) begin
      hdr_count_q <= COUNT_W'(sum2_q[0]) + COUNT_W'(sum2_q[1]) + COUNT_W'(sum2_q[2]);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid_q <= 1'b0;
      loaded_id_q <= 1'b0;
      build_q <= '0;
    end else begin
      build_q <= {build_q[1:0], load_header};
      if (load_header) begin
        loaded_id_q <= retire_id_q;
      end
      if (build_q[2]) begin
        hdr_valid_q <= 1'b1;
      end else if (hdr_ack) begin
        hdr_valid_q <= 1'b0;
      end
    end
  end

  // Row walk, one row a cycle, skipping rows without entries. Its first step is taken on the edge
  // that loads the header, straight from the maps, and there a full row is held against the credits
  // because the exact count of the row comes too late for the decision.
  for (genvar r = 0; r < ROWS; r++) begin : g_map_count
    assign map_counts[r] = count_ports(map_rows[r]);
  end

  always_comb begin
    map_rest_empty = 1'b1;
    counts_rest_empty = 1'b1;
    for (int r = 1; r < ROWS; r++) begin
      if (map_rows[r] != '0) begin
        map_rest_empty = 1'b0;
      end
      if (row_count_q[r] != '0) begin
        counts_rest_empty = 1'b0;
      end
    end
  end

  // Returned credits count in the cycle they arrive, or full rows would wait a cycle longer.
  // The shortfall comes from registers alone, so the returned credits meet only a short compare.
  assign row_short = (CREDIT_W+1)'(row_count_q[0]) + (CREDIT_W+1)'(pending_q) - {1'b0, credits_q};
  assign full_short = (CREDIT_W+1)'(PORTS) + (CREDIT_W+1)'(pending_q) - {1'b0, credits_q};

  always_comb begin
    if (load_header) begin
      row_head = map_counts[0];
      row_empty = map_rows[0] == '0;
      rows_after_empty = map_rest_empty;
      row_fits = full_short[CREDIT_W] || full_short <= (CREDIT_W+1)'(credit_return);
      walk_row = '0;
      walk_mask = map_rows[0];
    end else begin
      row_head = row_count_q[0];
      row_empty = row_count_q[0] == '0;
      rows_after_empty = counts_rest_empty;
      row_fits = row_short[CREDIT_W] || row_short <= (CREDIT_W+1)'(credit_return);
      walk_row = row_q;
      walk_mask = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (row_q == ROW_W'(r)) begin
          walk_mask = row_bits[r];
        end
      end
    end
  end

  assign row_advance = (load_header || walk_q) && (row_empty || row_fits);
  assign row_issue = (load_header || walk_q) && !row_empty && row_fits;
  assign walk_finish = row_advance && rows_after_empty;

  for (genvar r = 0; r < ROWS; r++) begin : g_count
    logic [3:0] next_count;
    logic [3:0] next_map_count;

    if (r == ROWS - 1) begin : g_last
      assign next_count = '0;
      assign next_map_count = '0;
    end else begin : g_inner
      assign next_count = row_count_q[r + 1];
      assign next_map_count = map_counts[r + 1];
    end

    always_ff @(posedge gclk) begin
      if (load_header) begin
        row_count_q[r] <= row_advance ? next_map_count : map_counts[r];
      end else if (row_advance) begin
        row_count_q[r] <= next_count;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      walk_q <= 1'b0;
      row_q <= '0;
      finished_id_q <= 1'b0;
    end else begin
      if (load_header || row_advance) begin
        walk_q <= !walk_finish;
      end
      if (load_header) begin
        row_q <= ROW_W'(row_advance);
      end else if (row_advance) begin
        row_q <= row_q + 1'b1;
      end
      if (walk_finish) begin
        finished_id_q <= retire_id_q;
      end
    end
  end

  // Credits, debited a cycle after the issue
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= CREDIT_W'(CARRY_ENTRIES);
      pending_q <= '0;
    end else begin
      pending_q <= row_issue ? row_head : '0;
      if (pending_q != '0 || credit_return != '0) begin
        credits_q <= credits_q - CREDIT_W'(pending_q) + CREDIT_W'(credit_return);
      end
    end
  end

  // Row issue to the banks and the squeeze
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_issue_q <= 1'b0;
      rd_addr_q <= '0;
      row_mask_q <= '0;
      row_epoch_q <= '0;
      row_return_q <= '0;
      row_last_q <= 1'b0;
    end else begin
      row_issue_q <= row_issue;
      if (row_issue) begin
        rd_addr_q <= ADDR_W'(retire_slot_q) * ADDR_W'(ROWS) + ADDR_W'(walk_row);
        row_mask_q <= walk_mask;
        row_epoch_q <= retire_epoch_q;
        row_return_q <= 2'(walk_row % ROW_W'(RETURNS));
        row_last_q <= rows_after_empty;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------------------------

  for (genvar s = 0; s < SLOTS; s++) begin : g_epoch
    assign slot_epoch[EPOCH_W*s +: EPOCH_W] = epoch_q[s];
  end

  assign window_open = window_open_q;
  assign base = base_q;
  assign base_slot = base_slot_q;
  assign retire_active = retire_active_q;
  assign store_valid = store_valid_q;
  assign store_slot = store_slot_q;
  assign desc_slot = retire_slot_q;
  assign clear_valid = clear_valid_q;
  assign clear_slot = retire_slot_q;
  assign map_rd_slot = retire_slot_q;
  assign rd_en = row_issue_q;
  assign rd_addr = rd_addr_q;
  assign row_valid = row_issue_q;
  assign row_mask = row_mask_q;
  assign row_epoch = row_epoch_q;
  assign row_return = row_return_q;
  assign row_last = row_last_q;
  assign hdr_valid = hdr_valid_q;
  assign hdr_time = hdr_time_q;
  assign hdr_azimuth = hdr_azimuth_q;
  assign hdr_seq = hdr_seq_q;
  assign hdr_count = hdr_count_q;
  assign hdr_status = hdr_status_q;
  assign hdr_bitmap = hdr_bitmap_q;
  assign late_count = late_count_q;
  assign fire_drop_count = fire_drop_count_q;
  assign timeout_count = timeout_count_q;
  assign forced_count = forced_count_q;

  assign upstream_busy = retire_active_q || hdr_valid_q || build_q != '0;
  assign wake_ingress = clear_valid_d || clear_valid_q || open_now;
  assign wake_commit = retire_active_q || hdr_valid_q || build_q != '0 || capture_valid || hold_valid_q
                    || store_valid_q || pending_q != '0 || credit_return != '0;

endmodule
