bind commit_sched reset_start fire_drop_reset_start (.rst_n (rst_n));

bind commit_sched full_flag_props fire_drop_full_props (
  .count (fire_drop_count_q),
  .full  (fire_drop_full_q)
);
