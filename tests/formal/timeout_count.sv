bind commit_sched saturation_props timeout_count_props (
  .rst_n (rst_n),
  .count (timeout_count_q),
  .limit (16'd1)
);
