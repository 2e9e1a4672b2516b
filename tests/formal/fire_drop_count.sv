bind commit_sched saturation_props fire_drop_count_props (
  .rst_n (rst_n),
  .count (fire_drop_count_q),
  .limit (16'd1)
);

bind commit_sched next_count_props fire_drop_next_props (
  .rst_n     (rst_n),
  .clock     (clk),
  .count     (fire_drop_count_q),
  .increment (STATUS_W'(fire_drop_q))
);
