// The interface allows one invalid point a lane in a cycle, but the squeeze counts a whole row
bind squeeze bound_props invalid_lanes_props (
  .rst_n (rst_n),
  .value (16'(invalid_inc)),
  .limit (16'(LANES))
);
