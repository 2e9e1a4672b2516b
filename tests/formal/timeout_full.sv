bind commit_sched reset_start timeout_reset_start (.rst_n (rst_n));

bind commit_sched full_flag_props timeout_full_props (
  .count (timeout_count_q),
  .full  (timeout_full_q)
);
