# laypnr's own setting for the repairs of placement and the clock tree, sourced by flow/place.tcl and
# flow/clock_repair.tcl
#
# Every port keeps its buffer. Without this, placement's setup repair of release 1.3 mapped the input buffer of
# rcv_valid[11] and its load into one nand2_8 on the port, which sign-off's port check fails.
set_opt_config -keep_port_buffers 1
