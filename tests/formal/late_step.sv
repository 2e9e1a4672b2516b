bind commit_sched bound_props late_step_props (
  .rst_n (rst_n),
  .value (16'(late_sum_q)),
  .limit (16'(PORTS))
);
