// The step limit is the squeeze's count of invalid points, which invalid_step bounds by PORTS
bind pastel_ppf saturation_props invalid_count_props (
  .rst_n (core_rst_int_n),
  .count (invalid_count),
  .limit (STATUS_W'(invalid_inc))
);

bind pastel_ppf next_count_props invalid_next_props (
  .rst_n     (core_rst_int_n),
  .clock     (commit_clk),
  .count     (invalid_count),
  .increment (STATUS_W'(invalid_inc))
);
