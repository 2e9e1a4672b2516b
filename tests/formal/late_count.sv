// The step limit is the cycle's count of late records, which late_step bounds by PORTS
bind commit_sched saturation_props late_count_props (
  .rst_n (rst_n),
  .count (late_count_q),
  .limit (STATUS_W'(late_sum_q))
);

bind commit_sched next_count_props late_next_props (
  .rst_n     (rst_n),
  .clock     (clk),
  .count     (late_count_q),
  .increment (STATUS_W'(late_sum_q))
);
