# Useful skew held to the clock targets, on parasitics extracted as sign-off extracts them
#
# Sourced by flow/route_final.tcl, with the routed layout timed at ss and ff in the functional mode. The clock
# targets bound every core_clk sink's latest arrival at ss: FINAL_CLOCK_LATEST ns in all, FINAL_REGION_SPREAD ns
# after the earliest sink of its region and FINAL_DOMAIN_SPREAD ns after the earliest sink of core_clk, each
# FINAL_CLOCK_MARGIN inside the target. The sinks and regions are those of the clock report: every register,
# leaf gate's register and SRAM behind a regional gate, and the rest of core_clk for the ungated branch.
#
# proc final_trim_chains: a chain of the ECO rounds' skew cells (clock_skew_*) whose registers come later than
#   their bounds is taken out, and its registers go back to the net that fed it. The chains' clkbuf_4 cells take
#   0.27 ns and more each, and they were sized on the place-and-route tool's own extraction.
# proc final_skew_cells: each register whose data input misses FINAL_SKEW_AIM ns of setup at ss, and is not
#   behind a chain, gets one FINAL_SKEW_CELL of its own (about 0.2 ns at ss into one clock pin), where its bound
#   allows FINAL_SKEW_DELAY ns more, its launched paths keep FINAL_SKEW_KEEP ns after it, and its hold at ff keeps
#   FINAL_HOLD_MARGIN ns with SKEW_HOLD_SHARE of the delay.
# proc final_trim_cells: a cell of final_skew_cells whose register comes later than its bound once the cell is
#   routed and timed is taken out.

proc final_pin {inst pin} {
    get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin"
}

proc final_number {value} {
    expr {$value in {INF -INF {}} ? 1e9 : $value}
}

proc final_term_arrival {term} {
    final_number [get_property [final_pin [$term getInst] [[$term getMTerm] getName]] arrival_max_rise]
}

proc final_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__diode_\d+$} $master]} continue
        if {[regexp {__(s?dlclkp|clkbuf|buf|clkinvlp|clkinv|inv|clkdlybuf\w*|dlygate\w*)_\d+$} $master] \
                && [[$term getMTerm] getName] in {CLK A}} {
            foreach output {GCLK X Y} {
                set next [$inst findITerm $output]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend sinks {*}[final_sinks [$next getNet]] }
            }
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

# Regions, arrivals and the earliest sinks; sets ::final_region (inst -> region) and ::final_earliest
proc final_clock_figures {} {
    set block [ord::get_db_block]
    set core_net NULL
    foreach term [[[$block findBTerm core_clk] getNet] getITerms] {
        if {[string match *mux2* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "A0"} {
            set core_net [[[$term getInst] findITerm X] getNet]
        }
    }
    if {$core_net eq "NULL"} { error "final clock: core_clk reaches no clock mux" }
    set ::final_region [dict create]
    foreach region {ingress commit packer} {
        set gate [$block findInst u_gate_$region/u_cell]
        if {$gate eq "NULL"} { error "final clock: no regional gate u_gate_$region" }
        foreach term [final_sinks [[$gate findITerm GCLK] getNet]] { dict set ::final_region [$term getInst] $region }
    }
    set ::final_earliest [dict create domain 1e9]
    set ::final_core_sinks [final_sinks $core_net]
    foreach term $::final_core_sinks {
        set inst [$term getInst]
        if {![dict exists $::final_region $inst]} { dict set ::final_region $inst ungated }
        set region [dict get $::final_region $inst]
        set arrival [final_term_arrival $term]
        if {$arrival > 1e8} continue
        foreach key [list domain $region] {
            dict set ::final_earliest $key [expr {[dict exists $::final_earliest $key] \
                ? min([dict get $::final_earliest $key], $arrival) : $arrival}]
        }
    }
}

proc final_bound {inst} {
    set margin $::env(FINAL_CLOCK_MARGIN)
    set region [dict get $::final_region $inst]
    expr {min($::env(FINAL_CLOCK_LATEST), [dict get $::final_earliest $region] + $::env(FINAL_REGION_SPREAD),
        [dict get $::final_earliest domain] + $::env(FINAL_DOMAIN_SPREAD)) - $margin}
}

# Takes out the cells of a chain, end cell first, and joins the loads of the end cell to the net ahead of the chain
proc final_remove_chain {cells} {
    set block [ord::get_db_block]
    set sink_net [[[lindex $cells 0] findITerm X] getNet]
    set feed_net [[[lindex $cells end] findITerm A] getNet]
    set held [$feed_net isDoNotTouch]
    $feed_net setDoNotTouch 0
    foreach term [$sink_net getITerms] {
        if {![$term isInputSignal]} continue
        $term disconnect
        $term connect $feed_net
    }
    foreach cell $cells {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    if {[$feed_net getWire] ne "NULL"} { odb::dbWire_destroy [$feed_net getWire] }
    $feed_net setDoNotTouch $held
}

# The chain behind a register's clock pin, end cell first, of cells whose names match pattern
proc final_chain {inst pattern} {
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} break
        lappend cells [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $cells
}

proc final_trim_chains {pattern} {
    set removed {}
    set seen [dict create]
    set chains 0
    set cells 0
    foreach term $::final_core_sinks {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        set chain [final_chain $inst $pattern]
        if {![llength $chain]} continue
        set end [[lindex $chain 0] getName]
        if {[dict exists $seen $end]} continue
        dict set seen $end 1
        set over 0
        set members {}
        foreach load [[[[lindex $chain 0] findITerm X] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lappend members [$load getInst]
            if {[final_term_arrival $load] > [final_bound [$load getInst]]} { set over 1 }
        }
        if {!$over} continue
        # The arrival and setup slack that each register will have on the net ahead of the chain
        set saved [expr {[final_term_arrival [[lindex $chain 0] findITerm X]] \
            - [final_term_arrival [[lindex $chain end] findITerm A]]}]
        foreach member $members {
            set data [final_pin $member D]
            set slack [expr {$data eq "" ? 1e9 : [final_number [get_property $data slack_max]] - $saved}]
            lappend removed [list $member [expr {[final_term_arrival [$member findITerm CLK]] - $saved}] $slack]
        }
        final_remove_chain $chain
        incr chains
        incr cells [llength $chain]
    }
    puts [format "final clock: %d chains of %d %s cells over their bounds taken out, %d registers back on the nets ahead" \
        $chains $cells $pattern [llength $removed]]
    return $removed
}

proc final_skew_cells {released} {
    set block [ord::get_db_block]
    set cell [get_lib_cells */$::env(FINAL_SKEW_CELL)]
    set delay $::env(FINAL_SKEW_DELAY)
    set share $::env(SKEW_HOLD_SHARE)
    set expected [dict create]
    foreach item $released {
        lassign $item inst arrival slack
        dict set expected $inst [list $arrival $slack]
    }
    set late 0
    set given 0
    set bounded {clock 0 out 0 hold 0 chain 0}
    set index 0
    foreach term $::final_core_sinks {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] || [[$term getMTerm] getName] ne "CLK"} continue
        set data [final_pin $inst D]
        if {$data eq ""} continue
        if {[dict exists $expected $inst]} {
            lassign [dict get $expected $inst] arrival slack
        } else {
            set arrival [final_term_arrival $term]
            set slack [final_number [get_property $data slack_max]]
        }
        if {$slack >= $::env(FINAL_SKEW_AIM)} continue
        incr late
        if {[llength [final_chain $inst clock_*skew*]] || [llength [final_chain $inst clock_final_*]]} {
            dict incr bounded chain
            continue
        }
        if {$arrival + $delay > [final_bound $inst]} { dict incr bounded clock; continue }
        set q_pin [final_pin $inst Q]
        set out [expr {$q_pin eq "" ? 1e9 : [final_number [get_property $q_pin slack_max]]}]
        if {$out - $delay < $::env(FINAL_SKEW_KEEP)} { dict incr bounded out; continue }
        set hold 1e9
        foreach pin {D SCD SCE DE} {
            set input [final_pin $inst $pin]
            if {$input ne ""} { set hold [expr {min($hold, [final_number [get_property $input slack_min]])}] }
        }
        if {$hold - $share * $delay < $::env(FINAL_HOLD_MARGIN)} { dict incr bounded hold; continue }
        set net [[$inst findITerm CLK] getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        while {[$block findInst clock_final_$index] ne "NULL"} { incr index }
        insert_buffer -buffer_cell $cell -load_pins [final_pin $inst CLK] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_final_$index -net_name clock_final_${index}_net
        $net setDoNotTouch $held
        incr index
        incr given
    }
    puts [format "final clock: %d registers miss %.3f ns of setup; %d get a %s; left by their bounds: clock %d, out %d, hold %d, behind a chain %d" \
        $late $::env(FINAL_SKEW_AIM) $given $::env(FINAL_SKEW_CELL) [dict get $bounded clock] [dict get $bounded out] \
        [dict get $bounded hold] [dict get $bounded chain]]
    return $given
}

proc final_report_clock {label} {
    set worst -1e9
    set latest [dict create]
    foreach term $::final_core_sinks {
        set inst [$term getInst]
        set arrival [final_term_arrival $term]
        set region [dict get $::final_region $inst]
        if {![dict exists $latest $region] || $arrival > [dict get $latest $region]} { dict set latest $region $arrival }
        set worst [expr {max($worst, $arrival - [final_bound $inst])}]
    }
    puts [format "final clock %s: earliest %s; latest %s; worst sink %.3f ns past its bound" $label \
        [join [lmap {key value} $::final_earliest { format "%s %.3f" $key $value }] {, }] \
        [join [lmap {key value} $latest { format "%s %.3f" $key $value }] {, }] $worst]
}

# proc final_early_launch: a register that launches paths that miss FINAL_SKEW_AIM ns of setup, on a leaf net of
#   the tree, gets its clock earlier: its clock pin leaves the leaf net for a FINAL_SKEW_CELL of its own that the
#   net ahead of the leaf cell drives, which saves the leaf cell's delay less that of the new cell. It must stay
#   within the spreads below the latest sinks of its region and of the domain (FINAL_CLOCK_MARGIN inside), taking
#   the new cell as fast as FINAL_EARLY_LEAST ns; its own data input must keep FINAL_SKEW_KEEP ns of setup, and the
#   paths that it launches FINAL_HOLD_MARGIN ns of hold at ff with SKEW_HOLD_SHARE of the gain.
proc final_early_launch {} {
    set block [ord::get_db_block]
    set cell [get_lib_cells */$::env(FINAL_SKEW_CELL)]
    set delay $::env(FINAL_SKEW_DELAY)
    set least $::env(FINAL_EARLY_LEAST)
    set share $::env(SKEW_HOLD_SHARE)
    set margin $::env(FINAL_CLOCK_MARGIN)
    # The latest sinks of each region and of the domain
    set latest [dict create domain -1e9]
    foreach term $::final_core_sinks {
        set region [dict get $::final_region [$term getInst]]
        set arrival [final_term_arrival $term]
        foreach key [list domain $region] {
            dict set latest $key [expr {[dict exists $latest $key] ? max([dict get $latest $key], $arrival) : $arrival}]
        }
    }
    # Launch registers of the paths that miss, with the number of such ends
    set launches [dict create]
    foreach term $::final_core_sinks {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        set data [final_pin $inst D]
        if {$data eq "" || [final_number [get_property $data slack_max]] >= $::env(FINAL_SKEW_AIM)} continue
        foreach path [find_timing_paths -to $data -path_delay max -group_path_count 8 -endpoint_path_count 8 \
                -slack_max $::env(FINAL_SKEW_AIM)] {
            set start [get_property $path startpoint]
            if {[get_property $start is_port]} continue
            set name [get_full_name [get_cells -of_objects $start]]
            dict incr launches $name
        }
    }
    set moved 0
    set bounded {leaf 0 clock 0 in 0 hold 0 gain 0}
    set index 0
    set few 0
    dict for {name ends} $launches {
        if {$ends < $::env(FINAL_EARLY_ENDS)} { incr few; continue }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set leaf_net [[$inst findITerm CLK] getNet]
        set leaf [[$leaf_net getFirstOutput] getInst]
        if {![regexp {^clock_leaf_} [$leaf getName]] || ![dict exists $::final_region $inst]} { dict incr bounded leaf; continue }
        set parent_net [[$leaf findITerm A] getNet]
        set arrival [final_term_arrival [$inst findITerm CLK]]
        set ahead [final_term_arrival [$leaf findITerm A]]
        set region [dict get $::final_region $inst]
        set lowest [expr {max([dict get $latest $region] - $::env(FINAL_REGION_SPREAD),
            [dict get $latest domain] - $::env(FINAL_DOMAIN_SPREAD)) + $margin}]
        if {$ahead + $least < $lowest} { dict incr bounded clock; continue }
        set gain [expr {$arrival - ($ahead + $delay)}]
        if {$gain < 0.05} { dict incr bounded gain; continue }
        set data [final_pin $inst D]
        if {$data ne "" && [final_number [get_property $data slack_max]] - $gain < $::env(FINAL_SKEW_KEEP)} {
            dict incr bounded in
            continue
        }
        set q_pin [final_pin $inst Q]
        if {$q_pin ne "" && [final_number [get_property $q_pin slack_min]] - $share * $gain < $::env(FINAL_HOLD_MARGIN)} {
            dict incr bounded hold
            continue
        }
        set held_leaf [$leaf_net isDoNotTouch]
        set held_parent [$parent_net isDoNotTouch]
        $leaf_net setDoNotTouch 0
        $parent_net setDoNotTouch 0
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        while {[$block findInst clock_early_$index] ne "NULL"} { incr index }
        insert_buffer -buffer_cell $cell -load_pins [final_pin $inst CLK] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_early_$index -net_name clock_early_${index}_net
        set new [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {![string match clock_early_* [$new getName]]} { error "final clock: no cell inserted ahead of $name" }
        set input [$new findITerm A]
        $input disconnect
        $input connect $parent_net
        foreach net [list $leaf_net $parent_net] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        $leaf_net setDoNotTouch $held_leaf
        $parent_net setDoNotTouch $held_parent
        incr index
        incr moved
    }
    puts [format "final clock: %d registers launch paths that miss %.3f ns, %d of them fewer than FINAL_EARLY_ENDS; %d get an earlier clock; left: not on a leaf %d, by the clock bounds %d, gain %d, their own setup %d, hold after them %d" \
        [dict size $launches] $::env(FINAL_SKEW_AIM) $few $moved [dict get $bounded leaf] [dict get $bounded clock] \
        [dict get $bounded gain] [dict get $bounded in] [dict get $bounded hold]]
    return $moved
}

# The latest arrival of each region and of the domain; sets ::final_latest
proc final_latest_figures {} {
    set ::final_latest [dict create domain -1e9]
    foreach term $::final_core_sinks {
        set region [dict get $::final_region [$term getInst]]
        set arrival [final_term_arrival $term]
        if {$arrival > 1e8} continue
        foreach key [list domain $region] {
            dict set ::final_latest $key [expr {[dict exists $::final_latest $key] \
                ? max([dict get $::final_latest $key], $arrival) : $arrival}]
        }
    }
}

# The lowest arrival that a sink may take under the spreads below the latest sinks, FINAL_CLOCK_MARGIN inside
proc final_lowest {inst} {
    set region [dict get $::final_region $inst]
    expr {max([dict get $::final_latest $region] - $::env(FINAL_REGION_SPREAD),
        [dict get $::final_latest domain] - $::env(FINAL_DOMAIN_SPREAD)) + $::env(FINAL_CLOCK_MARGIN)}
}

# proc final_swap_cells: on the routed layout, timed on its extracted parasitics, each skew cell of this stage
#   (clock_final_* and clock_early_*) whose registers miss FINAL_SKEW_AIM ns of setup, or come earlier than their
#   lowest arrival, takes the cell of FINAL_SWAP_CELLS that gives its registers the best setup slack at their data
#   inputs and outputs, within their lowest and latest arrivals and with FINAL_HOLD_MARGIN ns of hold at their
#   outputs. A swap keeps the cell's pins, so its nets keep their parasitics and each trial is timed in full; the
#   cells' places are then legalised. Returns the swapped cells with their masters and places before the swap.
proc final_swap_cells {} {
    set block [ord::get_db_block]
    final_latest_figures
    set swapped {}
    set looked 0
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(final|early)_\d+$} [$inst getName]]} continue
        set loads {}
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            if {[$term isInputSignal] && [dict exists $::final_region [$term getInst]]} { lappend loads [$term getInst] }
        }
        if {![llength $loads]} continue
        set name [$inst getName]
        set before [[$inst getMaster] getName]
        set place [$inst getLocation]
        set need 0
        set first 1
        foreach master [concat [list $before] [lsearch -all -inline -not -exact $::env(FINAL_SWAP_CELLS) $before]] {
            if {[[$inst getMaster] getName] ne $master} { replace_cell $name [get_lib_cells */$master] }
            set fits 1
            set score 1e9
            foreach load $loads {
                set arrival [final_term_arrival [$load findITerm CLK]]
                if {$arrival > [final_bound $load] || $arrival < [final_lowest $load]} { set fits 0 }
                foreach pin {D Q} {
                    set pin [final_pin $load $pin]
                    if {$pin ne ""} { set score [expr {min($score, [final_number [get_property $pin slack_max]])}] }
                }
                set q_pin [final_pin $load Q]
                if {$q_pin ne "" && [final_number [get_property $q_pin slack_min]] < $::env(FINAL_HOLD_MARGIN)} { set fits 0 }
            }
            if {$first} {
                # A cell that meets its aim within its bounds is left alone
                set first 0
                if {$fits && $score >= $::env(FINAL_SKEW_AIM)} break
                set need 1
                incr looked
                set best_score [expr {$fits ? $score : -1e9}]
                set best_cell $before
                continue
            }
            if {$fits && $score > $best_score + 0.005} {
                set best_score $score
                set best_cell $master
            }
        }
        if {!$need} continue
        if {[[$inst getMaster] getName] ne $best_cell} { replace_cell $name [get_lib_cells */$best_cell] }
        if {$best_cell ne $before} { lappend swapped [list $inst $before $place] }
        final_latest_figures_update $loads
    }
    puts [format "final clock: %d skew cells miss their aim or their bounds; %d take another cell" $looked [llength $swapped]]
    return $swapped
}

# The earliest and latest arrivals after a swap, from the swapped cell's registers
proc final_latest_figures_update {loads} {
    foreach load $loads {
        set region [dict get $::final_region $load]
        set arrival [final_term_arrival [$load findITerm CLK]]
        foreach key [list domain $region] {
            dict set ::final_latest $key [expr {max([dict get $::final_latest $key], $arrival)}]
            dict set ::final_earliest $key [expr {min([dict get $::final_earliest $key], $arrival)}]
        }
    }
}

# proc final_swap_back: a swapped cell that the legalisation moved more than FINAL_SWAP_REACH um takes its old
#   cell and place again; returns their number
proc final_swap_back {swapped} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set back 0
    foreach item $swapped {
        lassign $item inst master place
        lassign $place x0 y0
        lassign [$inst getLocation] x y
        if {abs($x - $x0) + abs($y - $y0) <= $::env(FINAL_SWAP_REACH) * $dbu} continue
        replace_cell [$inst getName] [get_lib_cells */$master]
        $inst setLocation $x0 $y0
        $inst setPlacementStatus PLACED
        incr back
    }
    return $back
}

# proc final_restore_slew: each pin over its slew limit whose net's driver was resized in this step gives that
#   driver its cell from before the step (the same pins, so the parasitics stand); returns their number
proc final_restore_slew {before} {
    set file $::env(STAGE_DIR)/slew_check.txt
    report_check_types -max_slew -violators > $file
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set block [ord::get_db_block]
    set restored 0
    set over 0
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        incr over
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set name [get_full_name [get_cells -of_objects $driver]]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![dict exists $before [$inst getName]]} continue
            set master [lindex [dict get $before [$inst getName]] 0]
            if {[[$inst getMaster] getName] eq $master} continue
            replace_cell $name [get_lib_cells */$master]
            incr restored
        }
    }
    puts "final slew: $over pins over their slew limits after the sizing; $restored drivers take their cells back"
    return $restored
}

# proc final_size_registers: a register whose output misses FINAL_SKEW_AIM ns of setup takes the size of its own
#   family (the same pins, so the parasitics stand) that gives the best setup slack at its output and data input,
#   keeping FINAL_HOLD_MARGIN ns of hold at its output; the smaller sizes have the shorter clock-to-output delay
#   into light loads. Returns the number of registers resized.
proc final_size_registers {} {
    set resized 0
    set looked 0
    foreach term $::final_core_sinks {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] || [[$term getMTerm] getName] ne "CLK"} continue
        set q_pin [final_pin $inst Q]
        if {$q_pin eq "" || [final_number [get_property $q_pin slack_max]] >= $::env(FINAL_SKEW_AIM)} continue
        incr looked
        set name [string map {\\ {}} [$inst getName]]
        set before [[$inst getMaster] getName]
        set family [regsub {_\d+$} $before {}]
        set best $before
        set best_score -1e9
        foreach master [concat [list $before] [lsearch -all -inline -not -exact \
                [lsort -unique [lmap cell [get_lib_cells */${family}_*] { get_name $cell }]] $before]] {
            if {[[$inst getMaster] getName] ne $master} { replace_cell $name [get_lib_cells */$master] }
            set score [final_number [get_property $q_pin slack_max]]
            set data [final_pin $inst D]
            if {$data ne ""} { set score [expr {min($score, [final_number [get_property $data slack_max]])}] }
            set fits [expr {$master eq $before || [final_number [get_property $q_pin slack_min]] >= $::env(FINAL_HOLD_MARGIN)}]
            if {$fits && $score > $best_score + ($master eq $before ? 0 : 0.005)} {
                set best_score $score
                set best $master
            }
        }
        if {[[$inst getMaster] getName] ne $best} { replace_cell $name [get_lib_cells */$best] }
        if {$best ne $before} { incr resized }
    }
    puts "final registers: $looked registers launch paths that miss their aim; $resized take another size"
    return $resized
}

# proc final_fix_slew: on the routed layout with its parasitics, the driver of each net over a slew or
#   capacitance limit takes the smallest larger size of its own family (the same pins, so the parasitics stand)
#   that clears the net's limits and leaves the worst setup slack no lower (or at least 0); returns their number
proc final_fix_slew {} {
    set file $::env(STAGE_DIR)/slew_check.txt
    report_check_types -max_slew -max_capacitance -violators > $file
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set nets {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { error "final slew: no pin $pin_name" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend nets [get_full_name $net] }
    }
    set nets [lsort -unique $nets]
    set fixed 0
    set left 0
    set worst_before [sta::worst_slack -max]
    foreach net_name $nets {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { incr left; continue }
        set name [get_full_name [get_cells -of_objects $driver]]
        set cell [get_cells $name]
        set before [get_name [get_property $cell liberty_cell]]
        set family [regsub {_\d+$} $before {}]
        set size [regsub {^.*_} $before {}]
        set larger {}
        foreach master [lsort -unique [lmap lib_cell [get_lib_cells */${family}_*] { get_name $lib_cell }]] {
            set other [regsub {^.*_} $master {}]
            if {[string is integer -strict $other] && $other > $size} { lappend larger [list $other $master] }
        }
        set done 0
        foreach item [lsort -integer -index 0 $larger] {
            set master [lindex $item 1]
            replace_cell $name [get_lib_cells */$master]
            set report [report_check_types -max_slew -max_capacitance -violators -net $net]
            if {![regexp {VIOLATED} $report] && [sta::worst_slack -max] >= min($worst_before, 0)} {
                set done 1
                break
            }
        }
        if {$done} {
            incr fixed
        } else {
            replace_cell $name [get_lib_cells */$before]
            incr left
        }
    }
    puts "final slew: [llength $nets] nets over a slew or capacitance limit; $fixed drivers take a larger size, $left left"
    return $fixed
}
