// The clocks and resets are the cut outputs of the boxed clock muxes and reset control

// hclk edges in each reset
bind pastel_ppf edge_count hreset_edge_count (
  .clock (hclk_root),
  .level (!hresetn_int),
  .count ()
);

bind pastel_ppf edge_count core_reset_edge_count (
  .clock (hclk_root),
  .level (!core_rst_int_n),
  .count ()
);

bind pastel_ppf edge_count quiet_edge_count (
  .clock (hclk_root),
  .level (!core_rst_int_n && hresetn_int),
  .count ()
);

bind pastel_ppf crossing_env config_env (
  .hclk             (hclk_root),
  .hresetn          (hresetn_int),
  .core_clk         (core_clk_root),
  .core_rst_n       (core_rst_int_n),
  .hreset_edges     (hreset_edge_count.count),
  .core_reset_edges (core_reset_edge_count.count)
);

bind pastel_ppf copy_window_props config_window_props (
  .core_rst_n          (core_rst_int_n),
  .update_request      (u_cfg.update_request),
  .request_stage       (u_cfg.u_core_request.stage_1),
  .update_request_seen (u_cfg.update_request_seen),
  .update_ack          (u_cfg.update_ack),
  .registers           ({reg_timeout, reg_flush_cycles, reg_range_scale, reg_gain_shift, reg_gain})
);

bind pastel_ppf write_wait_props config_write_props (
  .hclk          (hclk_root),
  .quiet_edges   (quiet_edge_count.count),
  .ahb_hsel      (ahb_hsel),
  .ahb_haddr     (ahb_haddr),
  .ahb_htrans    (ahb_htrans),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_hsize     (ahb_hsize),
  .ahb_hready    (ahb_hready),
  .ahb_hreadyout (ahb_hreadyout)
);
