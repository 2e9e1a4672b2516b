# Clock balance of the routed pastel_ppf
#
# Sourced by flow/route.tcl in its balance step, on the detailed route, with the slow corner loaded and the
# routes extracted with the kit's max rules and contact resistances.
#
# The clock stage lines up the sub-taps and leaf gates on the placement's estimate. The routed trunk then came
# out 0.2 to 0.65 ns later than that estimate, the more the longer its way from the hub (run 11), so the near
# sub-taps arrived early and the skew at ss missed its targets. Here each sub-tap's and leaf gate's sinks are
# timed on the extracted routes, and delay cells go in ahead of those whose arrival window has its middle
# earlier than the latest one in their clock domain: as many coarse cells as fit in the lag, then fine ones.
# The target is taken once, in the first round, so that no tap is moved past the latest. Each round is placed,
# routed and extracted again; a tap that a round took past the target by over a quarter of a fine cell gives
# back the fine cell next to it in the next round, and the last round only gives cells back.

proc balance_sta_pin {iterm} {
    get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc balance_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# Register and macro clock pins behind a net, through buffers, inverters and clock gates; antenna diodes are
# no sinks
proc balance_sinks {net} {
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
                if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend sinks {*}[balance_sinks [$next getNet]] }
            }
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

# The clock mux that a tap's clock comes through, traced back from its clock input
proc balance_mux {term} {
    while {1} {
        set driver [balance_driver [$term getNet]]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match *mux2* [[$inst getMaster] getName]]} { return [$inst getName] }
        set term ""
        foreach name {A CLK} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} { set term $input; break }
        }
        if {$term eq ""} { return "" }
    }
}

proc balance_input {inst} {
    foreach name {CLK A} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return $term }
    }
}

proc balance_output {inst} {
    foreach name {GCLK X} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return $term }
    }
}

# Taps of each domain: the sub-taps, and the clock gates that synthesis added (the regional gates excepted)
proc balance_taps {} {
    set block [ord::get_db_block]
    set muxes [dict create]
    foreach {domain port} {core core_clk rx rx_clk} {
        foreach term [[[$block findBTerm $port] getNet] getITerms] {
            if {[string match *mux2* [[[$term getInst] getMaster] getName]]} {
                dict set muxes [[$term getInst] getName] $domain
            }
        }
    }
    if {[llength [dict keys $muxes]] != 2} { error "clock balance: core_clk and rx_clk reach [dict keys $muxes]" }
    set taps [dict create core {} rx {}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![string match clock_subtap_* $name] && !([string match *dlclkp* $master] && ![string match *u_gate_* $name])} {
            continue
        }
        set output [balance_output $inst]
        if {[$output getNet] eq "NULL"} continue
        set sinks [balance_sinks [$output getNet]]
        if {![llength $sinks]} continue
        # A gate behind the hclk mux is left alone
        set mux [balance_mux [balance_input $inst]]
        if {![dict exists $muxes $mux]} continue
        dict lappend taps [dict get $muxes $mux] [list $inst $sinks]
    }
    return $taps
}

proc balance_window {sinks} {
    set times [lmap term $sinks { get_property [balance_sta_pin $term] arrival_max_rise }]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# A delay cell taken out of its chain: its loads go back on its input's net, whose wire is routed again. The
# repair's own buffer removal refuses cells on a clock net.
proc balance_take_out {cell} {
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    set held_net [$input isDoNotTouch]
    $cell setDoNotTouch 0
    foreach net [list $input $output] { $net setDoNotTouch 0 }
    foreach term [$output getITerms] {
        set load [$term getInst]
        if {$load eq $cell} continue
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $term disconnect
        $term connect $input
        $load setDoNotTouch $held
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    $input setDoNotTouch $held_net
}

# Delay cells of the clock step ahead of a tap, the one next to it first
proc balance_chain {tap} {
    set chain {}
    set term [balance_input $tap]
    while {1} {
        set driver [balance_driver [$term getNet]]
        if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set term [[$driver getInst] findITerm A]
    }
    return $chain
}

proc balance_delay {cell} {
    expr {[get_property [balance_sta_pin [$cell findITerm X]] arrival_max_rise] \
        - [get_property [balance_sta_pin [$cell findITerm A]] arrival_max_rise]}
}

# The clock step's delay cells go first, nearest the tap first, from every tap that they take later than the
# latest tap without such cells, so that this tap sets the domain's target. In run 12 the latest rx_clk sub-taps had
# three or four of them, and the latest rx_clk sink reached 3.49 ns against 3.5.
proc balance_unpad {taps} {
    set surplus {}
    dict for {domain members} $taps {
        set floors {}
        set middles {}
        foreach member $members {
            lassign [balance_window [lindex $member 1]] early late
            set middle [expr {($early + $late) / 2}]
            set chain [balance_chain [lindex $member 0]]
            set delays [lmap cell $chain { balance_delay $cell }]
            lappend middles $middle
            lappend floors [expr {$middle - ([llength $delays] ? [tcl::mathop::+ {*}$delays] : 0.0)}]
            lappend chains [list $chain $delays]
        }
        set target [tcl::mathfunc::max {*}$floors]
        set count 0
        foreach member $members middle $middles entry $chains {
            lassign $entry chain delays
            foreach cell $chain delay $delays {
                if {$middle <= $target} break
                lappend surplus $cell
                set middle [expr {$middle - $delay}]
                incr count
            }
        }
        puts [format "clock balance: %s, latest tap without delay cells at %.3f ns, %d cells of the clock step given back" \
            $domain $target $count]
        unset chains
    }
    if {![llength $surplus]} return
    global_route -start_incremental
    foreach cell $surplus { balance_take_out $cell }
    source $::env(FLOW_DIR)/supplies.tcl
    global_route -end_incremental
    detailed_route {*}[eco_route_args]
    extract_parasitics -for_timing
}

proc balance_routed {prefix cells coarse fine rounds} {
    set block [ord::get_db_block]
    set taps [balance_taps]
    balance_unpad $taps
    set unit [dict create [lindex $cells 0] $coarse [lindex $cells 1] $fine]
    set targets [dict create]
    set first [dict create]
    # Cells that this step put ahead of each tap, the one next to the tap last
    set ahead [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set plan {}
        set surplus {}
        dict for {domain members} $taps {
            set middles [lmap member $members {
                lassign [balance_window [lindex $member 1]] early late
                expr {($early + $late) / 2}
            }]
            if {$round == 0} {
                dict set targets $domain [tcl::mathfunc::max {*}$middles]
                foreach member $members middle $middles {
                    dict set first [[lindex $member 0] getName] $middle
                    dict set ahead [[lindex $member 0] getName] {}
                }
            }
            set target [dict get $targets $domain]
            foreach member $members middle $middles {
                set tap [lindex $member 0]
                # A tap that a cell of an earlier round took past the target by over a quarter of a fine cell gives
                # back the cell next to it
                # A coarse cell is never given back, since that would leave the tap a coarse step early
                set last [lindex [dict get $ahead [$tap getName]] end]
                if {$middle > $target + $fine / 4 && $last ne "" && [[$last getMaster] getName] eq [lindex $cells 1]} {
                    lappend surplus $tap
                    continue
                }
                set lag [expr {max(0.0, $target - $middle)}]
                set count_coarse [expr {int($lag / [dict get $unit [lindex $cells 0]])}]
                set count_fine [expr {int(($lag - $count_coarse * [dict get $unit [lindex $cells 0]]) / [dict get $unit [lindex $cells 1]])}]
                if {$count_coarse + $count_fine && $round < $rounds - 1} {
                    lappend plan [list $tap [concat [lrepeat $count_coarse [lindex $cells 0]] [lrepeat $count_fine [lindex $cells 1]]]]
                }
            }
            puts [format "clock balance: round %d, %s, %d taps with middles from %.3f to %.3f ns, target %.3f ns" \
                $round $domain [llength $members] [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $target]
        }
        if {![llength $plan] && ![llength $surplus]} break

        global_route -start_incremental
        foreach tap $surplus {
            set cell [lindex [dict get $ahead [$tap getName]] end]
            dict set ahead [$tap getName] [lrange [dict get $ahead [$tap getName]] 0 end-1]
            balance_take_out $cell
        }
        set added {}
        foreach step $plan {
            lassign $step tap kinds
            set input [balance_input $tap]
            set box [$tap getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            regsub -all {[^A-Za-z0-9_]+} [$tap getName] _ label
            # The clock stage holds the taps and their nets against repair; the hold is lifted for the insertion
            set held_tap [$tap isDoNotTouch]
            $tap setDoNotTouch 0
            foreach cell $kinds {
                set net [$input getNet]
                set held_net [$net isDoNotTouch]
                $net setDoNotTouch 0
                set buffer [insert_buffer -buffer_cell $cell -load_pins [list [balance_sta_pin $input]] \
                    -location [list $x $y] -buffer_name ${prefix}_$label -net_name ${prefix}_$label]
                set buffer [$block findInst [get_full_name $buffer]]
                $net setDoNotTouch $held_net
                assign_ndr -ndr clock_trunk -net [[[$buffer findITerm X] getNet] getName]
                [[$buffer findITerm X] getNet] setDoNotTouch $held_net
                $buffer setDoNotTouch 1
                lappend added $buffer
                dict lappend ahead [$tap getName] $buffer
            }
            $tap setDoNotTouch $held_tap
        }
        # The new cells are legalised with the others; cells of the trunk stay where they are
        detailed_placement
        foreach inst $added { $inst setPlacementStatus FIRM }
        source $::env(FLOW_DIR)/supplies.tcl
        global_route -end_incremental
        detailed_route {*}[eco_route_args]
        extract_parasitics -for_timing

        foreach cell $cells {
            set delays {}
            foreach buffer $added {
                if {[[$buffer getMaster] getName] ne $cell} continue
                lappend delays [expr {[get_property [balance_sta_pin [$buffer findITerm X]] arrival_max_rise] \
                    - [get_property [balance_sta_pin [$buffer findITerm A]] arrival_max_rise]}]
            }
            if {[llength $delays]} { dict set unit $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] }
        }
        puts "clock balance: round $round, [llength $added] delay cells ahead of [llength $plan] taps,\
            [llength $surplus] taken out, [join [lmap {cell time} $unit {format "%s %.3f ns" $cell $time}] {, }]"
    }

    # How far legalisation took each delay cell from its tap
    set far 0.0
    dict for {name cells_ahead} $ahead {
        set tap_box [[$block findInst $name] getBBox]
        foreach cell $cells_ahead {
            set box [$cell getBBox]
            set distance [expr {(abs([$box xMin] - [$tap_box xMin]) + abs([$box yMin] - [$tap_box yMin])) \
                / double([$block getDbUnitsPerMicron])}]
            set far [expr {max($far, $distance)}]
        }
    }
    puts [format "clock balance: delay cells at most %.1f um from their taps" $far]

    # The windows that are left, by domain, and each tap's middle before and after, in a table
    set table [open $::env(STAGE_DIR)/clock_balance.txt w]
    puts $table "domain\ttap\tbefore_ns\tcells\tearliest_ns\tlatest_ns"
    dict for {domain members} $taps {
        foreach member $members {
            set name [[lindex $member 0] getName]
            lassign [balance_window [lindex $member 1]] first_time last_time
            puts $table [format "%s\t%s\t%.3f\t%d\t%.3f\t%.3f" $domain $name [dict get $first $name] \
                [llength [dict get $ahead $name]] $first_time $last_time]
        }
    }
    close $table
    dict for {domain members} $taps {
        set early {}
        set late {}
        foreach member $members {
            lassign [balance_window [lindex $member 1]] first last
            lappend early $first
            lappend late $last
        }
        puts [format "clock balance: %s sinks from %.3f to %.3f ns at the slow corner" $domain \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
}
