# Placement of pastel_ppf
#
# PLACE_STEP global: the first global placement of the scan netlist, written as DEF for the stitch.
# PLACE_STEP detail: from the stitched DEF, an incremental global placement, repair of slew, load and
# fanout (scan_en gets its buffer tree here), setup repair and detailed placement.

set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)

if {$::env(PLACE_STEP) eq "global"} {
    read_def $::env(FLOOR_DIR)/1_scan.def
} else {
    read_def $out/2_2_stitched.def
}
set ::scan_en_free 1
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)

# Sites kept free beside every cell for the router's way into the pins
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)

# conb_1 beside some cells breaks npc.2, so tie cells keep a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left [expr {max(1, $::env(PLACE_PADDING))}] \
    -right [expr {max(1, $::env(PLACE_PADDING))}]

if {$::env(PLACE_STEP) eq "global"} {
    source $::env(FLOW_DIR)/anchors.tcl
    if {$::env(PLACE_SEED_DEF) eq ""} {
        global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
    } else {
        source $::env(FLOW_DIR)/place_seed.tcl
        global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
    }
    write_def $out/2_1_global.def
    exit
}

# Stitched scan nets and the gates at the scan outputs
source $::env(FLOW_DIR)/supplies.tcl
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Spare cell clusters
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/supplies.tcl

# Port buffers, then electrical repair
source $::env(REPAIR_HOOKS)
# scan_mode is under case analysis in the functional mode, so repair leaves its net alone unless told
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# Spare cells stay in their clusters from their first legal places on; the later legalisations move the logic
# around them. Without this, run 21's setup repair grew the cells beside two clusters and the legaliser pushed a
# spare 122 um from its cluster's middle.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Setup repair with ideal clocks, aiming past zero for what the clock tree will take
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
write_db $out/2_place.odb
write_def $out/2_place.def
