bind commit_sched saturation_props forced_count_props (
  .rst_n (rst_n),
  .count (forced_count_q),
  .limit (16'd1)
);

bind commit_sched next_count_props forced_next_props (
  .rst_n     (rst_n),
  .clock     (clk),
  .count     (forced_count_q),
  .increment (STATUS_W'(start_pulse_q && retire_status_q[2]))
);
