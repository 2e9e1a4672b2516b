bind commit_sched reset_start forced_reset_start (.rst_n (rst_n));

bind commit_sched full_flag_props forced_full_props (
  .count (forced_count_q),
  .full  (forced_full_q)
);
