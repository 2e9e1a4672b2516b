bind commit_sched reset_start late_reset_start (.rst_n (rst_n));

// The flag follows bits 15 to 4 alone, so bits 3 to 0 go in as ones
bind commit_sched full_flag_props late_full_props (
  .count ({late_count_q[15:4], 4'hF}),
  .full  (late_high_full_q)
);
