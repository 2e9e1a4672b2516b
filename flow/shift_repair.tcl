# Hold repair of pastel_ppf in the scan shift mode, behind the clock tree
#
# The functional repair leaves the scan inputs and the chains' shift paths alone, since scan_clk is no clock in
# the functional constraints. Here they get their hold buffers at both corners. The buffers go in at the scan
# data pins and the scan ports, so no functional path gets longer.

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
read_db $out/3_3_repair.odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_PLACE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
source $::env(FLOW_DIR)/supplies.tcl
check_placement -verbose
estimate_parasitics -placement

# Reports
set figures {}
foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1] 0]
    lappend figures [format {"shift_hold_%s_ns": %.3f} $corner [get_property $path slack]]
}
set file [open $out/shift.json w]
puts $file "{[join $figures {, }]}"
close $file
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/shift_hold_paths.txt
write_db $out/3_cts.odb
write_def $out/3_cts.def
