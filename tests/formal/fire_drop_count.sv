bind commit_sched saturation_props fire_drop_count_props (
  .rst_n (rst_n),
  .count (fire_drop_count_q),
  .limit (16'd1)
);
