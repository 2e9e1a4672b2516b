# Repair rounds on the routed layout, and the layers of the clock trunk, with laypnr's own commands
#
# Sourced by flow/route.tcl. Each round repairs on the extracted routes, routes and extracts again, and is
# undone if it makes things worse. Port buffers are kept (set_opt_config -keep_port_buffers), since a round
# otherwise takes out those that do not pay for themselves in timing.
#
# In the rounds a percent of the period is priced at 20 % of area (set_opt_config -area_per_period, 1.2 unset). On
# the first routed layout of the seeded placement the setup repairs took back their steps for their area
# (RSZ-9933) with 30 % of the cells' area still free in the rows and 325 ends missing setup at ss by up to
# 0.437 ns; the command's notes give 10 to 30 where cell area does not count and the core has room.

proc eco_route_args {} {
    list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

proc eco_design_args {} {
    list -case_ports -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

# Setup, hold, slew and load in the mode whose constraints are loaded
proc eco_rounds {} {
    set_opt_config -keep_port_buffers 1 -area_per_period 20
    repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) \
        -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args {-for_timing} -design_args [eco_design_args] \
        -route_args [eco_route_args]
}

# Hold, slew and load; the scan outputs' gates are constant in the functional mode, so only this mode repairs
# their nets
proc eco_hold_rounds {} {
    set_opt_config -keep_port_buffers 1 -area_per_period 20
    repair_routed_timing -rounds $::env(ECO_ROUNDS) -hold_margin $::env(SHIFT_HOLD_MARGIN) -design_args [eco_design_args] \
        -extract_args {-for_timing} -route_args [eco_route_args]
}

# Setup, slew and load, without hold repair and without taking any buffer out
# These last rounds route for any gain (-all_gains), and at the end of a narrow miss also shorten late nets that
# go round and move the clocks of late registers. Without it, on the first routed layout of the seeded placement
# they stopped after one round, undoing the next for too little gain (RCX-0912), with setup at ss 0.58 ns short.
proc eco_setup_rounds {} {
    set_opt_config -keep_port_buffers 1 -area_per_period 20
    repair_routed_timing -rounds $::env(ECO_ROUNDS) -all_gains -setup_margin $::env(ECO_SETUP_MARGIN) -skip_hold \
        -extract_args {-for_timing} -repair_args {-skip_buffer_removal} -design_args [eco_design_args] \
        -route_args [eco_route_args]
}

# Nets held to a layer range (min-max) in global and detailed routing and in the repairs; nets behind buffers
# that a repair adds take the range over
proc keep_net_layers {names layers} {
    set_net_routing -layers $layers [get_nets $names]
}
