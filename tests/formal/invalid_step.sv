bind squeeze bound_props invalid_step_props (
  .rst_n (rst_n),
  .value (16'(invalid_inc)),
  .limit (16'(PORTS))
);
