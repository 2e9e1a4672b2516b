bind commit_sched saturation_props forced_count_props (
  .rst_n (rst_n),
  .count (forced_count_q),
  .limit (16'd1)
);
