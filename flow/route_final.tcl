# Last ECO of pastel_ppf: clock skew and setup repaired on parasitics extracted as sign-off extracts them
#
# The repair rounds of flow/route.tcl time the layout on the place-and-route tool's own extraction, which reads
# the commit scheduler's retire paths later than the extraction that sign-off runs (0.12 ns on run 21's layout,
# up to 0.3 ns on later ones), so they end short of a target that sign-off does not share, and their skew cells
# were sized on it. This step times the routed layout on the parasitics that flow/view_spef.tcl writes with
# sign-off's rules and via resistances (ss with the maximum rules, ff with the minimum ones), in the functional
# mode as sign-off holds it (scan_en at 0). The cells that a step adds or resizes are legalised with every other
# cell held, their nets routed again, and the rows filled again at the end.
#
# FINAL_STEP clock: reads 4_3_fill.odb with the parasitics of 4_3_fill.def, takes out the skew chains that break
#   the clock targets and gives late registers a skew cell of their own (flow/clock_final.tcl), routes, and writes
#   4_4_clock.odb/.def.
# FINAL_STEP repair: reads 4_4_clock.odb with its parasitics, takes out the skew cells that still break the
#   targets, gives the others and the late launching registers their best size, repairs setup by sizing alone
#   (new nets would have no parasitics) and hold, routes and writes 4_4_repair.odb/.def.
# FINAL_STEP slew: reads 4_4_repair.odb with its parasitics, gives the drivers of nets over a slew or capacitance
#   limit (the repairs' new and moved cells' wires are known only once routed) a larger size, routes, fills and
#   writes 4_4_final.odb/.def.
# FINAL_STEP report: reads 4_4_final.odb with its parasitics and writes final.json and the worst paths.

set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach corner {slow fast} {
    read_liberty -corner $corner $::env([string toupper $corner]_LIB)
    read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(FINAL_INPUT_DB)
source $::env(RC_SETTINGS)
foreach {layer ohms} $::env(VIA_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_extraction_rules_file $::env(RCX_RULES_SLOW)

# The port budgets count from the register nearest the mean clock arrival, chosen when the constraints are read,
# so the parasitics come first; the constraints' loads then need them read again
proc final_parasitics {} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
}
final_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
final_parasitics

proc final_figures {} {
    set figures {}
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
            lappend figures [format {"%s_%s_ns": %.3f} $check $corner [get_property $path slack]]
        }
    }
    lappend figures [format {"tns_ns": %.3f} [sta::total_negative_slack -max]]
    return $figures
}

source $::env(FLOW_DIR)/clock_final.tcl
final_clock_figures
final_report_clock $::env(FINAL_STEP)

if {$::env(FINAL_STEP) eq "report"} {
    set file [open $out/final.json w]
    puts $file "{[join [final_figures] {, }]}"
    close $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
    exit
}

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
source $::env(ECO_SCRIPT)
set trunk_nets {}
set sram_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets [$net getName] }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend sram_nets [[$term getNet] getName] }
    }
}
keep_net_layers $trunk_nets $::env(CLOCK_LAYERS)
keep_net_layers [lsort -unique $sram_nets] $::env(SRAM_NET_LAYERS)
set_dont_use $::env(DONT_USE_PLACE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_opt_config -keep_port_buffers 1

# Filler and decap cells go, so that new and resized cells find room; they come back at the end of the repair
set before [dict create]
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
        continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set figures_before [final_figures]
puts "final: $fillers filler and decap cells out; before [join $figures_before {, }]"
global_route -start_incremental

if {$::env(FINAL_STEP) eq "clock"} {
    set released [final_trim_chains clock_skew_*]
    final_early_launch
    final_skew_cells $released
} elseif {$::env(FINAL_STEP) eq "repair"} {
    final_trim_chains clock_final_*
    set swapped [final_swap_cells]
    final_size_registers
    # Sizing alone: the parasitics of the routed nets stay valid, where a new net would be estimated on the crowded
    # global routes (a first try with buffers was taken back when timed in full). The repair makes no change to the
    # clock tree (-skip_last_gasp).
    repair_timing -setup -sequence size -setup_margin $::env(FINAL_SETUP_MARGIN) -skip_last_gasp -skip_cell_moves \
        -skip_placing_again
    # The sizing keeps no slew limit: a driver that it made smaller and that now breaks a slew limit on the
    # parasitics takes its old cell again
    final_restore_slew $before
    repair_timing -hold -hold_margin $::env(FINAL_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again
} else {
    final_fix_slew
}

# Only the new and the resized cells move in the legalisation (the repairs move no cell by themselves)
set changed 0
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    } else {
        incr changed
    }
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[string match clock_final_* [$inst getName]] && ![dict exists $before [$inst getName]]} {
        dict set placed $inst [$inst getLocation]
    }
}
detailed_placement
if {$::env(FINAL_STEP) eq "clock"} {
    # A new skew cell that found room only far from its register is taken out again
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set far 0
    dict for {inst place} $placed {
        lassign $place x0 y0
        lassign [$inst getLocation] x y
        if {abs($x - $x0) + abs($y - $y0) > $::env(FINAL_SWAP_REACH) * $dbu} {
            final_remove_chain [list $inst]
            incr far
        }
    }
    puts "final clock: $far new skew cells placed over FINAL_SWAP_REACH um from their registers taken out"
} elseif {$::env(FINAL_STEP) eq "repair"} {
    set back [final_swap_back $swapped]
    puts "final clock: $back swapped cells placed over FINAL_SWAP_REACH um away take their old cell and place again"
    if {$back} { detailed_placement }
}
foreach inst $held { $inst setPlacementStatus PLACED }
source $::env(FLOW_DIR)/supplies.tcl
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "final: $changed cells new or resized"

if {$::env(FINAL_STEP) ne "slew"} {
    write_db $out/../4_4_$::env(FINAL_STEP).odb
    write_def $out/../4_4_$::env(FINAL_STEP).def
} else {
    source $::env(FLOW_DIR)/fill_rows.tcl
    fill_rows
    write_db $out/../4_4_final.odb
    write_def $out/../4_4_final.def
}
set file [open $out/$::env(FINAL_STEP).json w]
puts $file "{\"cells_changed\": $changed, [join [lmap figure $figures_before { regsub {^"} $figure {"before_} }] {, }]}"
close $file
