# Routing of pastel_ppf
#
# ROUTE_STEP global: global route, judged by its overflow, then antenna repair on the global routes.
# ROUTE_STEP detail: detailed route.
# ROUTE_STEP balance: the sub-taps and leaf gates lined up on the extracted routes at the slow corner
# (flow/clock_balance.tcl).
# ROUTE_STEP eco: repair of timing and limits on the extracted routed layout in the functional mode (the ECO
# rounds).
# ROUTE_STEP shift: ECO rounds for hold in the scan shift mode, at the corner SHIFT_CORNER.
# ROUTE_STEP fill: last ECO rounds for setup in the functional mode, filler cells, and the timing of the
# extracted layout at both corners.

set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# The shift mode's hold rounds run once for each corner, in a session of its own: the port budgets count from the
# register nearest the mean clock arrival, and with several corners loaded that register differs from the one
# that sign-off takes at each corner alone
# The balance times the clock at the slow corner alone.
set corners [switch $::env(ROUTE_STEP) {
    shift { list $::env(SHIFT_CORNER) }
    balance { list slow }
    default { list slow fast }
}]
define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach corner $corners {
    read_liberty -corner $corner $::env([string toupper $corner]_LIB)
    read_liberty -corner $corner $::env(SRAM_LIB)
}
switch $::env(ROUTE_STEP) {
    global { read_db $::env(CTS_DIR)/3_cts.odb }
    detail { read_db $out/4_1_global.odb }
    balance { read_db $out/4_2_route.odb }
    eco { read_db $out/4_2_balance.odb }
    shift { read_db [expr {[file exists $out/4_2_shift.odb] ? "$out/4_2_shift.odb" : "$out/4_2_eco.odb"}] }
    fill { read_db $out/4_2_shift.odb }
}
source $::env(RC_SETTINGS)
if {$::env(ROUTE_STEP) ne "global"} {
    foreach {layer ohms} $::env(VIA_OHMS) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# The port budgets count from the register nearest the mean clock arrival, which is chosen when the constraints
# are read. On a routed layout they are read after an extraction, since on unextracted wires the flow chose a
# register that arrived 0.3 ns later at ff in shift mode than sign-off's choice, and hid the inputs' hold misses.
if {$::env(ROUTE_STEP) ne "global"} {
    set rules [expr {$::env(ROUTE_STEP) eq "shift" ? "RCX_RULES_[string toupper $::env(SHIFT_CORNER)]" : "RCX_RULES_SLOW"}]
    set_extraction_rules_file $::env($rules)
}
if {$::env(ROUTE_STEP) in {balance eco shift fill}} {
    extract_parasitics -for_timing
}
set ::clock_tree_built 1
if {$::env(ROUTE_STEP) eq "shift"} {
    read_sdc $::env(SHIFT_SDC)
} else {
    set ::scan_en_free 1
    read_sdc $::env(FUNC_SDC)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
# The layer range of clock nets alone left 19 mm of the trunk on met1 and 13 mm on met2 in run 10, up to 762 um
# on one net where met3 was full at the hub, so each net of the trunk rule is held to the clock layers by name
# as well (run 11: 0.3 mm on met1)
source $::env(ECO_SCRIPT)
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets [$net getName] }
}
keep_net_layers $trunk_nets $::env(CLOCK_LAYERS)

# Nets into the SRAMs keep to met1-met3 but for the way into the pin. Sign-off's antenna rule credits no diffusion
# on met4's side walls, so the 0.06 um2 of gate that the run-time LEF gives an SRAM input allows only about 14 um
# of met4 on its net, and in run 14 an address net with 89 um of it failed there.
set sram_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend sram_nets [[$term getNet] getName] }
    }
}
keep_net_layers [lsort -unique $sram_nets] $::env(SRAM_NET_LAYERS)
set_dont_use $::env(DONT_USE_PLACE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The clock's cells stay where the balance left them
# The legalisation of the shift mode's hold buffers in the crowded west band moved rx_clk's sub-taps and delay cells
# by up to 38 um in run 14, and its latest sink went from 3.44 to 3.60 ns at ss. From the ECO rounds on, every cell
# of the trunk, the trees and the scan clock is held in place, and it is free again in the routed database.
set clock_cells {}
if {$::env(ROUTE_STEP) in {eco shift fill}} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clock_|scan_(trunk|branch|delay)_|u_mux_|u_gate_)} [$inst getName]] \
                && ![string match *dlclkp* [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] ni {PLACED FIRM}} continue
        $inst setPlacementStatus FIRM
        lappend clock_cells $inst
    }
}

if {$::env(ROUTE_STEP) eq "global"} {

    # Capacity held back on each layer for the detailed router, most where pins crowd met1 and met2
    foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # The route goes on with overflow so that the detailed router shows where it stays; the overflow is reported
    global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

    # Hold repair on the parasitics of the global routes, at both corners; setup waits for the extracted routes
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    source $::env(FLOW_DIR)/supplies.tcl
    global_route -end_incremental

    # Antennas on the global routes, with the SRAM inputs protected through the gate area of their view
    global_route -start_incremental
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    check_placement -verbose
    source $::env(FLOW_DIR)/supplies.tcl
    global_route -end_incremental
    estimate_parasitics -global_routing
    write_db $out/4_1_global.odb
    write_def $out/4_1_global.def
    exit
}

if {$::env(ROUTE_STEP) eq "detail"} {
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    write_db $out/4_2_route.odb
    write_def $out/4_2_route.def
    exit
}

if {$::env(ROUTE_STEP) eq "balance"} {
    source $::env(FLOW_DIR)/clock_balance.tcl
    balance_routed clock_routed_delay $::env(BALANCE_CELLS) $::env(BALANCE_COARSE) $::env(BALANCE_FINE) \
        $::env(BALANCE_ROUTED_ROUNDS)
    check_placement -verbose
    write_db $out/4_2_balance.odb
    exit
}

if {$::env(ROUTE_STEP) eq "eco"} {
    # ECO rounds
    # Setup, hold, slew and load are repaired on the extracted routes of the functional mode at both corners, and
    # each round is routed and extracted again; a round that makes things worse is undone. Port buffers stay.
    eco_rounds
    # Useful skew for the registers that still miss setup, then the same rounds again, which also mend the hold
    # that the later clocks took (flow/clock_skew.tcl)
    if {$::env(SKEW_MAX) > 0} {
        source $::env(FLOW_DIR)/clock_skew.tcl
        eco_rounds
    }
    write_db $out/4_2_eco.odb
    exit
}

if {$::env(ROUTE_STEP) eq "shift"} {
    # ECO rounds in shift
    # The scan ports and the shift paths are timed against scan_clk in this mode alone, so their hold is mended
    # here, on the layout that the functional rounds left. Setup has over 18 ns in hand in this mode.
    eco_hold_rounds
    set figures {}
    foreach corner $corners {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1] 0]
        lappend figures [format {"shift_hold_%s_ns": %.3f} $corner [get_property $path slack]]
    }
    set file [open $out/shift_$::env(SHIFT_CORNER).json w]
    puts $file "{[join $figures {, }]}"
    close $file
    write_db $out/4_2_shift.odb
    exit
}

# Last ECO rounds in the functional mode
# Setup again, after the hold buffers of the shift mode; hold is not repaired and no buffer is taken out, so the
# shift mode's hold buffers stay.
# The hold rounds of the shift mode mend the scan inputs and the receiver inputs partly by turning port buffers
# into delay gates, and the setup rounds of the functional mode turned them back. The delay gates are held, and
# so are the clock delay buffers that the hold rounds also use: in run 11 a setup round made a clkdlybuf4s25_1
# on a receiver input a buf_2, and that input's shift-mode hold at ff fell from +0.15 to -0.014 ns at sign-off.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__(dlygate|dlymetal|clkdlybuf)\w*$} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# Delay cells on long nets
# Some of the delay cells that the shift mode's hold rounds made of buffers at the receiver inputs drive long nets,
# and the setup rounds, which hold them, left 0.8 to 1.3 ns of slew there in run 14, with their repeaters far off
# along the wires. Each such cell gets a buffer beside it that takes its loads over, ahead of the setup rounds.
regexp {set_max_transition\s+([0-9.]+)} [read [open $::env(FUNC_SDC)]] -> slew_limit
set bound [expr {$slew_limit * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
set drives {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__(dlygate|dlymetal|clkdlybuf)\w*$} [[$inst getMaster] getName]]} continue
    if {[regexp {^(clock|scan)_} [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    if {[get_property [get_pins [string map {\\ {}} [$inst getName]]/X] slew_max] <= $bound} continue
    lappend drives $inst
}
if {[llength $drives]} {
    global_route -start_incremental
    set index 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst $drives {
        set net [[$inst findITerm X] getNet]
        # A load may be a held delay cell of the same chain; the buffer goes on the net ahead of it and leaves the
        # cell itself as it is, so the cell is released for the insertion alone (in the first routed layout of the
        # seeded placement, insert_buffer refused a load pin of a held delay cell)
        set held_loads {}
        set loads [lmap term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            if {[$load isDoNotTouch]} {
                $load setDoNotTouch 0
                lappend held_loads $load
            }
            get_pins [string map {\\ {}} "[$load getName]/[[$term getMTerm] getName]"]
        }]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $::env(DRIVE_BUFFER) -load_pins $loads -location [list [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]] -buffer_name delay_drive_$index -net_name delay_drive_$index
        foreach load $held_loads { $load setDoNotTouch 1 }
        incr index
    }
    detailed_placement
    source $::env(FLOW_DIR)/supplies.tcl
    global_route -end_incremental
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
puts "fill: [llength $drives] delay cells over [format %.3f $bound] ns of slew given a buffer"

# Setup rounds, which also mend what the new buffers took
eco_setup_rounds

foreach inst $clock_cells { $inst setPlacementStatus PLACED }

# Decap and filler cells in every gap of the rows
# The free site kept beside each conb_1 for npc.2 gets a fill_1 first, since the filler step would put a decap
# cell there, whose poly contacts break the same rule
set block [ord::get_db_block]
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_one [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site [$fill_one getWidth]
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set box [$inst getBBox]
    set row [lindex [lmap row [$block getRows] {
        set area [$row getBBox]
        if {[$area yMin] != [$box yMin] || [$area xMin] > [$box xMin] || [$area xMax] < [$box xMax]} continue
        list [$area xMin] [$area xMax]
    }] 0]
    foreach left [list [expr {[$box xMin] - $site}] [$box xMax]] {
        if {$left < [lindex $row 0] || $left + $site > [lindex $row 1]} continue
        set free 1
        foreach span [dict get $taken [$box yMin]] {
            if {$left < [lindex $span 1] && $left + $site > [lindex $span 0]} { set free 0; break }
        }
        if {!$free} continue
        set fill [odb::dbInst_create $block $fill_one FILLER_conb_[incr kept]]
        $fill setOrient [$inst getOrient]
        $fill setLocation $left [$box yMin]
        $fill setPlacementStatus PLACED
        dict lappend taken [$box yMin] [list $left [expr {$left + $site}]]
    }
}
puts "fill: $kept fill_1 cells beside the tie cells"
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
source $::env(FLOW_DIR)/supplies.tcl
check_placement -verbose
write_db $out/4_3_fill.odb
write_def $out/4_3_fill.def

# Extracted timing at both corners
extract_parasitics -for_timing
set figures {}
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
        lappend figures [format {"%s_%s_ns": %.3f} $check $corner [get_property $path slack]]
    }
}
lappend figures [format {"tns_ns": %.3f} [sta::total_negative_slack -max]]
set file [open $out/route.json w]
puts $file "{[join $figures {, }]}"
close $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
