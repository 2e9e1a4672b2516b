# Setup and hold repair of pastel_ppf behind the clock tree, at the slow and the fast corner

set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_db $out/3_2_scan.odb

# Spare flip-flops, free while the tree was built, are held from here on
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_PLACE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
source $::env(REPAIR_HOOKS)

repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CLOCK_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
source $::env(FLOW_DIR)/supplies.tcl
check_placement -verbose
estimate_parasitics -placement

# Reports
set figures {}
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
        lappend figures [format {"%s_%s_ns": %.3f} $check $corner [get_property $path slack]]
    }
}
lappend figures [format {"tns_ns": %.3f} [sta::total_negative_slack -max]]
lappend figures [format {"instances": %d} [llength [get_cells *]]]
set file [open $out/cts.json w]
puts $file "{[join $figures {, }]}"
close $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/hold_paths.txt
report_clock_latency > $out/latency.txt
write_db $out/3_3_repair.odb
