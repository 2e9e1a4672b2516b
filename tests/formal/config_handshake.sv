bind pastel_ppf handshake_props config_handshake_props (
  .core_rst_n          (core_rst_int_n),
  .core_reset_edges    (core_reset_edge_count.count),
  .quiet_edges         (quiet_edge_count.count),
  .update_request      (u_cfg.update_request),
  .request_stage       (u_cfg.u_core_request.stage_1),
  .update_request_seen (u_cfg.update_request_seen),
  .update_ack          (u_cfg.update_ack),
  .ack_stage           (u_cfg.u_hclk_inputs.stage_1[0]),
  .update_ack_seen     (u_cfg.update_ack_seen),
  .running_stage       (u_cfg.u_hclk_inputs.stage_1[1]),
  .core_running_seen   (u_cfg.core_running_seen),
  .update_busy         (u_cfg.update_busy),
  .defaults_due        (u_cfg.defaults_due)
);
