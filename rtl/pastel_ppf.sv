// pastel-ppf point packet framer.
// Records from twelve receiver ports cross into core_clk through the port fronts, are
// written into their reorder banks by slot, channel and return, and are read back a
// row of all twelve banks at a time when their firing retires. The squeeze drops empty
// entries, the lanes turn the rest into points and the packer frames them on the stream.
// The core clock reaches three regions through regional gates whose enables are
// registered here, one cycle ahead, from the units' busy and wake outputs.
module pastel_ppf
  import pastel_pkg::*;
(
  // receiver ports
  input  logic [PORTS*RECORD_W-1:0] rcv_data,
  input  logic [PORTS-1:0]          rcv_valid,
  output logic [PORTS-1:0]          rcv_ready,

  // firing port
  input  logic                      fire_valid,
  input  logic [SEQ_W-1:0]          fire_seq,
  input  logic [63:0]               fire_time,
  input  logic [15:0]               fire_azimuth,

  // stream
  output logic [255:0]              st_tdata,
  output logic                      st_tvalid,
  output logic                      st_tlast,
  input  logic                      st_tready,

  // AHB-Lite
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hresp,

  // pass-through
  input  logic [127:0]              wave_in_data,
  input  logic                      wave_in_valid,
  output logic [127:0]              wave_out_data,
  output logic                      wave_out_valid,

  // scan
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [23:0]               scan_in,
  output logic [23:0]               scan_out,

  // clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      rx_clk,
  input  logic                      rx_rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      scan_clk
);

  // clock selection
  logic core_clk_root;
  logic rx_clk_root;
  logic hclk_root;

  clock_mux u_mux_core (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk         (core_clk_root)
  );

  clock_mux u_mux_rx (
    .clk_func    (rx_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk         (rx_clk_root)
  );

  clock_mux u_mux_hclk (
    .clk_func    (hclk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk         (hclk_root)
  );

  // resets and the FIFO reset handshake
  logic core_rst_int_n;
  logic rx_rst_int_n;
  logic hresetn_int;
  logic rx_flush;
  logic rx_clear;
  logic core_flush;
  logic core_clear;

  reset_ctrl u_reset (
    .core_clk       (core_clk_root),
    .rx_clk         (rx_clk_root),
    .hclk           (hclk_root),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n),
    .hresetn        (hresetn),
    .scan_mode      (scan_mode),
    .core_rst_int_n (core_rst_int_n),
    .rx_rst_int_n   (rx_rst_int_n),
    .hresetn_int    (hresetn_int),
    .rx_flush       (rx_flush),
    .rx_clear       (rx_clear),
    .core_flush     (core_flush),
    .core_clear     (core_clear)
  );

  // regional gates
  logic ingress_clk;
  logic commit_clk;
  logic packer_clk;
  logic ingress_enable_q;
  logic commit_enable_q;
  logic packer_enable_q;
  logic ingress_wake;
  logic commit_wake;
  logic packer_wake;

  clock_gate u_gate_ingress (
    .clk         (core_clk_root),
    .enable      (ingress_enable_q),
    .test_enable (scan_en),
    .gclk        (ingress_clk)
  );

  clock_gate u_gate_commit (
    .clk         (core_clk_root),
    .enable      (commit_enable_q),
    .test_enable (scan_en),
    .gclk        (commit_clk)
  );

  clock_gate u_gate_packer (
    .clk         (core_clk_root),
    .enable      (packer_enable_q),
    .test_enable (scan_en),
    .gclk        (packer_clk)
  );

  // The regions run while the core is in reset, so that the synchronous FIFO clears
  // of the reset handshake reach the read pointers.
  always_ff @(posedge core_clk_root or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      ingress_enable_q <= 1'b1;
      commit_enable_q <= 1'b1;
      packer_enable_q <= 1'b1;
    end else begin
      ingress_enable_q <= ingress_wake;
      commit_enable_q <= commit_wake;
      packer_enable_q <= packer_wake;
    end
  end

  // configuration copies and status
  logic [TIMEOUT_W-1:0]            cfg_timeout;
  logic [FLUSH_W-1:0]              cfg_flush_cycles;
  logic [15:0]                     cfg_range_scale;
  logic [3:0]                      cfg_gain_shift;
  logic [GAIN_ENTRIES*GAIN_W-1:0]  cfg_gain;
  logic [STATUS_W-1:0]             late_count;
  logic [STATUS_W-1:0]             fire_drop_count;
  logic [STATUS_W-1:0]             invalid_count;
  logic [STATUS_W-1:0]             timeout_count;
  logic [STATUS_W-1:0]             forced_count;
  logic [STATUS_W-1:0]             block_count;
  logic [STATUS_W-1:0]             payload_count;

  logic                            cfg_written;
  logic                            cfg_hold;
  logic                            cfg_defaults_due;
  logic                            cfg_load_defaults;
  logic                            cfg_pending;
  logic [TIMEOUT_W-1:0]            reg_timeout;
  logic [FLUSH_W-1:0]              reg_flush_cycles;
  logic [15:0]                     reg_range_scale;
  logic [3:0]                      reg_gain_shift;
  logic [GAIN_ENTRIES*GAIN_W-1:0]  reg_gain;
  logic [STATUS_W-1:0]             status_late_count;
  logic [STATUS_W-1:0]             status_fire_drop_count;
  logic [STATUS_W-1:0]             status_invalid_count;
  logic [STATUS_W-1:0]             status_timeout_count;
  logic [STATUS_W-1:0]             status_forced_count;
  logic [STATUS_W-1:0]             status_block_count;
  logic [STATUS_W-1:0]             status_payload_count;

  ahb_regs u_regs (
    .hclk                   (hclk_root),
    .hresetn_int            (hresetn_int),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .cfg_written            (cfg_written),
    .reg_timeout            (reg_timeout),
    .reg_flush_cycles       (reg_flush_cycles),
    .reg_range_scale        (reg_range_scale),
    .reg_gain_shift         (reg_gain_shift),
    .reg_gain               (reg_gain),
    .cfg_hold               (cfg_hold),
    .cfg_defaults_due       (cfg_defaults_due),
    .cfg_load_defaults      (cfg_load_defaults),
    .cfg_pending            (cfg_pending),
    .status_late_count      (status_late_count),
    .status_fire_drop_count (status_fire_drop_count),
    .status_invalid_count   (status_invalid_count),
    .status_timeout_count   (status_timeout_count),
    .status_forced_count    (status_forced_count),
    .status_block_count     (status_block_count),
    .status_payload_count   (status_payload_count)
  );

  cfg_sync u_cfg (
    .hclk                   (hclk_root),
    .hresetn_int            (hresetn_int),
    .core_clk               (core_clk_root),
    .core_rst_int_n         (core_rst_int_n),
    .cfg_written            (cfg_written),
    .reg_timeout            (reg_timeout),
    .reg_flush_cycles       (reg_flush_cycles),
    .reg_range_scale        (reg_range_scale),
    .reg_gain_shift         (reg_gain_shift),
    .reg_gain               (reg_gain),
    .cfg_hold               (cfg_hold),
    .cfg_defaults_due       (cfg_defaults_due),
    .cfg_load_defaults      (cfg_load_defaults),
    .cfg_pending            (cfg_pending),
    .status_late_count      (status_late_count),
    .status_fire_drop_count (status_fire_drop_count),
    .status_invalid_count   (status_invalid_count),
    .status_timeout_count   (status_timeout_count),
    .status_forced_count    (status_forced_count),
    .status_block_count     (status_block_count),
    .status_payload_count   (status_payload_count),
    .cfg_timeout            (cfg_timeout),
    .cfg_flush_cycles       (cfg_flush_cycles),
    .cfg_range_scale        (cfg_range_scale),
    .cfg_gain_shift         (cfg_gain_shift),
    .cfg_gain               (cfg_gain),
    .late_count             (late_count),
    .fire_drop_count        (fire_drop_count),
    .invalid_count          (invalid_count),
    .timeout_count          (timeout_count),
    .forced_count           (forced_count),
    .block_count            (block_count),
    .payload_count          (payload_count)
  );

  // pass-through bus
  wave_pipe u_wave (
    .clk       (core_clk_root),
    .rst_n     (core_rst_int_n),
    .in_data   (wave_in_data),
    .in_valid  (wave_in_valid),
    .out_data  (wave_out_data),
    .out_valid (wave_out_valid)
  );

  // window state
  logic                        window_open;
  logic [SEQ_W-1:0]            base;
  logic [SLOT_W-1:0]           base_slot;
  logic                        retire_active;
  logic [SLOTS*EPOCH_W-1:0]    slot_epoch;

  // port fronts, ingress writers and banks
  logic [PORTS-1:0]            fifo_valid;
  logic [PORTS*RECORD_W-1:0]   fifo_data;
  logic [PORTS-1:0]            fifo_pop;
  logic [PORTS-1:0]            wr_en;
  logic [PORTS*ADDR_W-1:0]     wr_addr;
  logic [PORTS*ENTRY_W-1:0]    wr_data;
  logic [PORTS-1:0]            set_valid;
  logic [PORTS*SLOT_W-1:0]     set_slot;
  logic [PORTS*ROW_W-1:0]      set_row;
  logic [PORTS-1:0]            close_valid;
  logic [PORTS*SLOT_W-1:0]     close_slot;
  logic [PORTS-1:0]            late_drop;
  logic [PORTS-1:0]            ingress_busy;
  logic                        rd_en;
  logic [ADDR_W-1:0]           rd_addr;
  logic [PORTS*ENTRY_W-1:0]    bank_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    port_front u_port (
      .rx_clk     (rx_clk_root),
      .rx_rst_n   (rx_rst_int_n),
      .rx_flush   (rx_flush),
      .rx_clear   (rx_clear),
      .rcv_valid  (rcv_valid[p]),
      .rcv_data   (rcv_data[RECORD_W*p +: RECORD_W]),
      .rcv_ready  (rcv_ready[p]),
      .core_clk   (core_clk_root),
      .core_gclk  (ingress_clk),
      .core_rst_n (core_rst_int_n),
      .core_flush (core_flush),
      .core_clear (core_clear),
      .fifo_valid (fifo_valid[p]),
      .fifo_data  (fifo_data[RECORD_W*p +: RECORD_W]),
      .fifo_pop   (fifo_pop[p])
    );

    ingress_writer u_ingress (
      .clk           (ingress_clk),
      .rst_n         (core_rst_int_n),
      .flush         (core_flush),
      .fifo_valid    (fifo_valid[p]),
      .fifo_data     (fifo_data[RECORD_W*p +: RECORD_W]),
      .fifo_pop      (fifo_pop[p]),
      .window_open   (window_open),
      .base          (base),
      .base_slot     (base_slot),
      .retire_active (retire_active),
      .slot_epoch    (slot_epoch),
      .wr_en         (wr_en[p]),
      .wr_addr       (wr_addr[ADDR_W*p +: ADDR_W]),
      .wr_data       (wr_data[ENTRY_W*p +: ENTRY_W]),
      .set_valid     (set_valid[p]),
      .set_slot      (set_slot[SLOT_W*p +: SLOT_W]),
      .set_row       (set_row[ROW_W*p +: ROW_W]),
      .close_valid   (close_valid[p]),
      .close_slot    (close_slot[SLOT_W*p +: SLOT_W]),
      .late_drop     (late_drop[p]),
      .busy          (ingress_busy[p])
    );

    bank_ram u_bank (
      .clk_write (ingress_clk),
      .clk_read  (commit_clk),
      .wr_en     (wr_en[p]),
      .wr_addr   (wr_addr[ADDR_W*p +: ADDR_W]),
      .wr_data   (wr_data[ENTRY_W*p +: ENTRY_W]),
      .rd_en     (rd_en),
      .rd_addr   (rd_addr),
      .rd_data   (bank_data[ENTRY_W*p +: ENTRY_W])
    );
  end

  // written maps
  logic                   clear_valid;
  logic [SLOT_W-1:0]      clear_slot;
  logic [SLOT_W-1:0]      map_rd_slot;
  logic [ROW_BITS-1:0]    map_rd_data;
  logic [SLOTS-1:0]       slot_recorded;

  written_map u_maps (
    .clk           (ingress_clk),
    .rst_n         (core_rst_int_n),
    .set_valid     (set_valid),
    .set_slot      (set_slot),
    .set_row       (set_row),
    .close_valid   (close_valid),
    .close_slot    (close_slot),
    .clear_valid   (clear_valid),
    .clear_slot    (clear_slot),
    .rd_slot       (map_rd_slot),
    .rd_map        (map_rd_data),
    .slot_recorded (slot_recorded)
  );

  // firing table and commit scheduler
  logic                   row_valid;
  logic [PORTS-1:0]       row_mask;
  logic [EPOCH_W-1:0]     row_epoch;
  logic [RETURN_W-1:0]    row_return;
  logic                   row_last;
  logic [3:0]             credit_return;
  logic                   hdr_valid;
  logic                   hdr_ack;
  logic [63:0]            hdr_time;
  logic [15:0]            hdr_azimuth;
  logic [SEQ_W-1:0]       hdr_seq;
  logic [COUNT_W-1:0]     hdr_count;
  logic [2:0]             hdr_status;
  logic [ROW_BITS-1:0]    hdr_bitmap;
  logic                   upstream_busy;
  logic                   commit_wake_ingress;
  logic                   commit_wake_commit;

  logic                   capture_valid;
  logic [SEQ_W-1:0]       capture_seq;
  logic                   hold_load;
  logic [SEQ_W-1:0]       hold_seq;
  logic                   store_valid;
  logic [SLOT_W-1:0]      store_slot;
  logic [SLOT_W-1:0]      desc_slot;
  logic [63:0]            desc_time;
  logic [15:0]            desc_azimuth;

  firing_table u_fire (
    .clk           (core_clk_root),
    .gclk          (commit_clk),
    .rst_n         (core_rst_int_n),
    .fire_valid    (fire_valid),
    .fire_seq      (fire_seq),
    .fire_time     (fire_time),
    .fire_azimuth  (fire_azimuth),
    .capture_valid (capture_valid),
    .capture_seq   (capture_seq),
    .hold_load     (hold_load),
    .hold_seq      (hold_seq),
    .store_valid   (store_valid),
    .store_slot    (store_slot),
    .desc_slot     (desc_slot),
    .desc_time     (desc_time),
    .desc_azimuth  (desc_azimuth)
  );

  commit_sched u_commit (
    .clk             (core_clk_root),
    .gclk            (commit_clk),
    .rst_n           (core_rst_int_n),
    .cfg_timeout     (cfg_timeout),
    .capture_valid   (capture_valid),
    .capture_seq     (capture_seq),
    .hold_load       (hold_load),
    .hold_seq        (hold_seq),
    .store_valid     (store_valid),
    .store_slot      (store_slot),
    .desc_slot       (desc_slot),
    .desc_time       (desc_time),
    .desc_azimuth    (desc_azimuth),
    .window_open     (window_open),
    .base            (base),
    .base_slot       (base_slot),
    .retire_active   (retire_active),
    .slot_epoch      (slot_epoch),
    .slot_recorded   (slot_recorded),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .late_drop       (late_drop),
    .clear_valid     (clear_valid),
    .clear_slot      (clear_slot),
    .map_rd_slot     (map_rd_slot),
    .map_rd_data     (map_rd_data),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .row_valid       (row_valid),
    .row_mask        (row_mask),
    .row_epoch       (row_epoch),
    .row_return      (row_return),
    .row_last        (row_last),
    .credit_return   (credit_return),
    .hdr_valid       (hdr_valid),
    .hdr_ack         (hdr_ack),
    .hdr_time        (hdr_time),
    .hdr_azimuth     (hdr_azimuth),
    .hdr_seq         (hdr_seq),
    .hdr_count       (hdr_count),
    .hdr_status      (hdr_status),
    .hdr_bitmap      (hdr_bitmap),
    .late_count      (late_count),
    .fire_drop_count (fire_drop_count),
    .timeout_count   (timeout_count),
    .forced_count    (forced_count),
    .upstream_busy   (upstream_busy),
    .wake_ingress    (commit_wake_ingress),
    .wake_commit     (commit_wake_commit)
  );

  // squeeze and lanes
  logic [LANES-1:0]          lane_valid;
  logic [LANES*ENTRY_W-1:0]  lane_entry;
  logic                      advance;
  logic [3:0]                invalid_inc;
  logic                      squeeze_busy;
  logic [LANES-1:0]          pt_valid;
  logic [LANES*WORD_W-1:0]   pt_word;
  logic [LANES-1:0]          lane_busy;

  squeeze u_squeeze (
    .clk           (commit_clk),
    .rst_n         (core_rst_int_n),
    .row_valid     (row_valid),
    .row_mask      (row_mask),
    .row_epoch     (row_epoch),
    .row_return    (row_return),
    .row_last      (row_last),
    .bank_data     (bank_data),
    .lane_valid    (lane_valid),
    .lane_entry    (lane_entry),
    .advance       (advance),
    .credit_return (credit_return),
    .invalid_inc   (invalid_inc),
    .busy          (squeeze_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    point_lane u_lane (
      .clk             (commit_clk),
      .rst_n           (core_rst_int_n),
      .advance         (advance),
      .in_valid        (lane_valid[l]),
      .in_entry        (lane_entry[ENTRY_W*l +: ENTRY_W]),
      .cfg_range_scale (cfg_range_scale),
      .cfg_gain_shift  (cfg_gain_shift),
      .cfg_gain        (cfg_gain),
      .out_valid       (pt_valid[l]),
      .out_word        (pt_word[WORD_W*l +: WORD_W]),
      .busy            (lane_busy[l])
    );
  end

  // invalid point count, saturating at all ones until the core reset, with a flag for bits 15 to 4 at all ones
  // as the late count in the commit scheduler has
  logic       invalid_high_full_q;
  logic [4:0] invalid_low_sum;
  assign invalid_low_sum = {1'b0, invalid_count[3:0]} + {1'b0, invalid_inc};

  always_ff @(posedge commit_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      invalid_high_full_q <= 1'b0;
      invalid_count <= '0;
    end else begin
      invalid_high_full_q <= invalid_high_full_q || (invalid_low_sum[4] && invalid_count[STATUS_W-1:4] == 12'hFFE);
      if (!invalid_high_full_q) begin
        invalid_count[STATUS_W-1:4] <= invalid_count[STATUS_W-1:4] + 12'(invalid_low_sum[4]);
      end
      invalid_count[3:0] <= invalid_high_full_q && invalid_low_sum[4] ? 4'hF : invalid_low_sum[3:0];
    end
  end

  // packer
  logic packer_busy;
  logic upstream_idle;

  assign upstream_idle = !upstream_busy && !squeeze_busy && !(|lane_busy);

  packer u_packer (
    .clk              (packer_clk),
    .rst_n            (core_rst_int_n),
    .pt_valid         (pt_valid),
    .pt_word          (pt_word),
    .advance          (advance),
    .hdr_valid        (hdr_valid),
    .hdr_ack          (hdr_ack),
    .hdr_time         (hdr_time),
    .hdr_azimuth      (hdr_azimuth),
    .hdr_seq          (hdr_seq),
    .hdr_count        (hdr_count),
    .hdr_status       (hdr_status),
    .hdr_bitmap       (hdr_bitmap),
    .upstream_idle    (upstream_idle),
    .cfg_flush_cycles (cfg_flush_cycles),
    .late_count       (late_count),
    .fire_drop_count  (fire_drop_count),
    .invalid_count    (invalid_count),
    .st_tdata         (st_tdata),
    .st_tvalid        (st_tvalid),
    .st_tlast         (st_tlast),
    .st_tready        (st_tready),
    .block_count      (block_count),
    .payload_count    (payload_count),
    .busy             (packer_busy)
  );

  // region wake-up
  assign ingress_wake = (|fifo_valid) || (|ingress_busy) || core_flush || commit_wake_ingress;
  assign commit_wake = commit_wake_commit || squeeze_busy || (|lane_busy) || hdr_valid;
  assign packer_wake = packer_busy || (|pt_valid) || hdr_valid;

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
