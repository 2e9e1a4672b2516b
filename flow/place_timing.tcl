# Placed timing at the slow corner, read from the placed database
#
# Scan flip-flops, clock gates, derates and uncertainty are those of the database and the functional SDC.
# Clocks are ideal until the tree is built.

set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $out/2_place.odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

report_tns > $out/tns.txt
report_worst_slack -max >> $out/tns.txt
report_worst_slack -min >> $out/tns.txt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -digits 3 > $out/setup_worst.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set figures [open $out/place.json w]
set fields {}
foreach clock {core_clk rx_clk hclk} {
    set slack null
    catch {
        set path [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1 -sort_by_slack] 0]
        set slack [format %.3f [get_property $path slack]]
    }
    lappend fields "\"${clock}_setup_ns\": $slack"
}
lappend fields [format {"worst_setup_ns": %.3f} [sta::worst_slack -max]]
lappend fields [format {"worst_hold_ns": %.3f} [sta::worst_slack -min]]
lappend fields [format {"tns_ns": %.3f} [sta::total_negative_slack -max]]
lappend fields [format {"instances": %d} [llength [get_cells *]]]
puts $figures "{[join $fields {, }]}"
close $figures
