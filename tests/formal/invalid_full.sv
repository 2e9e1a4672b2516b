// The core reset comes from the boxed reset control, so the first step asserts its cut output
bind pastel_ppf reset_start invalid_reset_start (.rst_n (core_rst_int_n));

// The flag follows bits 15 to 4 alone, so bits 3 to 0 go in as ones
bind pastel_ppf full_flag_props invalid_full_props (
  .count ({invalid_count[15:4], 4'hF}),
  .full  (invalid_high_full_q)
);
