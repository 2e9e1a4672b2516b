bind commit_sched saturation_props timeout_count_props (
  .rst_n (rst_n),
  .count (timeout_count_q),
  .limit (16'd1)
);

bind commit_sched next_count_props timeout_next_props (
  .rst_n     (rst_n),
  .clock     (clk),
  .count     (timeout_count_q),
  .increment (STATUS_W'(start_pulse_q && retire_status_q[1]))
);
