# Clock structure of pastel_ppf: muxes at their pins, the core_clk trunk to the four taps, the trees below them
#
# CLOCK_STEP tree: from the placed design, in the functional mode at the slow corner.
# CLOCK_STEP scan: from the tree, in the scan shift mode, lines up the rx_clk and hclk trees with core_clk.

set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
if {$::env(CLOCK_STEP) eq "tree"} {
    read_db $::env(PLACE_DIR)/2_place.odb
    set ::scan_en_free 1
    read_sdc $::env(FUNC_SDC)
} else {
    read_db $out/3_1_tree.odb
    set ::clock_tree_built 1
    read_sdc $::env(SHIFT_SDC)
}
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }

proc box_centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
    get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_input {inst} {
    foreach name {CLK A A1} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return $term }
    }
}

proc clock_output {inst} {
    foreach name {GCLK X Y} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return $term }
    }
}

# Register and macro clock pins behind a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[regexp {__(s?dlclkp|clkbuf|buf|clkinv|inv|clkdlybuf\w*|dlygate\w*)_\d+$} $master] && $pin in {CLK A}} {
            set next [[clock_output $inst] getNet]
            if {$next ne "NULL"} { lappend sinks {*}[clock_sinks $next] }
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

# Points every step microns along a path, each at most step from the last; the path's end is left out
proc places_along {points step} {
    set places {}
    set walked 0.0
    set next $step
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        while {$length > 0 && $next <= $walked + $length} {
            set share [expr {($next - $walked) / $length}]
            lappend places [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
            set next [expr {$next + $step}]
        }
        set walked [expr {$walked + $length}]
    }
    if {[llength $places] && $walked - ($next - $step) < $step / 2} {
        set places [lrange $places 0 end-1]
    }
    return $places
}

# A chain of buffers from the start of a path to the given loads, and one at the end of the path if asked.
# Each buffer is inserted ahead of the one after it, so the chain is built from its far end. Returns the
# input pins that the chain's driver now feeds. With start set, the chain begins with a buffer at the path's start.
proc buffer_chain {loads points cell step prefix {end 0} {start 0}} {
    set places [places_along $points $step]
    if {$start} { set places [linsert $places 0 [lindex $points 0]] }
    if {$end} { lappend places [lindex $points end] }
    set index [llength $places]
    set chain {}
    foreach place [lreverse $places] {
        set name "${prefix}_$index"
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $place -buffer_name $name \
            -net_name "${prefix}_net_$index"]
        set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
        set chain [linsert $chain 0 $inst]
        set loads [list [sta_pin [$inst findITerm A]]]
        incr index -1
    }
    set ::last_chain $chain
    lappend ::trunk_cells {*}$chain
    return $loads
}

# Pairs of inverters in place of buffers
# At the slow corner an inverter drives a millimetre of trunk in about 0.3 ns, a buffer of the same size in over
# 0.5, so a run of trunk buffers becomes inverters two by two, and an odd one at the end stays a buffer
proc invert_pairs {insts} {
    for {set index 0} {$index + 1 < [llength $insts]} {incr index 2} {
        foreach position [list $index [expr {$index + 1}]] {
            lset insts $position [trunk_inverter [lindex $insts $position]]
        }
    }
    return $insts
}

# A chain of trunk buffers in pairs of inverters; returns the input pins that the chain's driver now feeds
proc paired_chain {loads points step prefix} {
    set loads [buffer_chain $loads $points $::trunk_cell $step $prefix]
    set chain [invert_pairs $::last_chain]
    if {[llength $chain]} { set loads [list [sta_pin [[lindex $chain 0] findITerm A]]] }
    return $loads
}

# A trunk cell becomes an inverter, also in the trunk's list
proc trunk_inverter {inst} {
    set found [lsearch -exact $::trunk_cells $inst]
    set inverter [to_inverter $inst]
    if {$found >= 0} { lset ::trunk_cells $found $inverter }
    return $inverter
}

proc to_inverter {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_INVERTER)] $name]
    $inverter setOrient $orient
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $input
    [$inverter findITerm Y] connect $output
    return $inverter
}

# Trunk from a hub to the buffers that end each way
# The ways from the hub are cut into steps, and ways that share their first steps share their repeaters, at most
# TRUNK_LOADS ways to a repeater, so a corridor carries fewer trunks than it has ends. The repeaters are
# inverters, and an end behind an odd number of them becomes one too. Returns the input pins that the hub must
# drive, each with the place it leads to: the first repeaters, and the ends within a step of the hub. These get a
# buffer at the hub as their head, whose input loads the driver a fifth as much as an inverter's.
proc shared_trunk {prefix hub ends step} {
    set nodes [dict create]
    set parents {}
    foreach end $ends {
        lassign $end buffer place
        set parent ""
        set depth 0
        foreach point [places_along [free_way $hub $place] $step] {
            incr depth
            set key "$parent/[format %.0f_%.0f {*}$point]"
            if {![dict exists $nodes $key]} { dict set nodes $key [list $point $parent $depth] }
            set parent $key
        }
        lappend parents $parent
    }
    set loads [dict create]
    set places [dict create]
    foreach end $ends parent $parents {
        lassign $end buffer place
        if {$parent ne "" && [lindex [dict get $nodes $parent] 2] % 2} { set buffer [trunk_inverter $buffer] }
        set pin [sta_pin [$buffer findITerm A]]
        dict lappend loads $parent $pin
        dict set places $pin $place
    }
    set order [lsort -integer -decreasing -index 1 [lmap key [dict keys $nodes] { list $key [lindex [dict get $nodes $key] 2] }]]
    set repeater 0
    foreach item $order {
        set key [lindex $item 0]
        lassign [dict get $nodes $key] point parent
        set children [dict get $loads $key]
        for {set first 0} {$first < [llength $children]} {incr first $::env(TRUNK_LOADS)} {
            set part [lrange $children $first [expr {$first + $::env(TRUNK_LOADS) - 1}]]
            set inst [insert_buffer -buffer_cell $::trunk_cell -load_pins $part -location $point \
                -buffer_name ${prefix}_$repeater -net_name ${prefix}_$repeater]
            set inst [to_inverter [[ord::get_db_block] findInst [get_full_name $inst]]]
            lappend ::trunk_cells $inst
            set pin [sta_pin [$inst findITerm A]]
            dict lappend loads $parent $pin
            dict set places $pin $point
            incr repeater
        }
    }
    lmap pin [dict get $loads ""] { list $pin [dict get $places $pin] }
}

proc place_at {inst place} {
    lassign $place x y
    set master [$inst getMaster]
    set x [expr {$x - [microns [$master getWidth]] / 2}]
    set y [expr {$y - [microns [$master getHeight]] / 2}]
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
}

# Latest arrival at each sink, in the session's time unit
proc arrivals {sinks} {
    lmap term $sinks { get_property [sta_pin $term] arrival_max_rise }
}

# Delay cells ahead of each tap whose sinks' arrival window has its middle earlier than the latest among the
# reference taps. A tap is an instance whose clock input takes the cells, or that input itself. The target is
# taken once, before any cell goes in, and each tap stops short of it by less than a fine cell, since a target
# taken again each round rose with every overshoot.
proc balance {taps cells prefix references} {
    set block [ord::get_db_block]
    set unit [dict create [lindex $cells 0] $::env(BALANCE_COARSE) [lindex $cells 1] $::env(BALANCE_FINE)]
    for {set round 0} {$round < $::env(BALANCE_ROUNDS)} {incr round} {
        set middles [dict map {name tap} $taps {
            set times [arrivals [lindex $tap 1]]
            expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
        }]
        if {$round == 0} {
            set latest [tcl::mathfunc::max {*}[lmap name $references { dict get $middles $name }]]
        }
        set added {}
        dict for {name middle} $middles {
            set lag [expr {max(0.0, $latest - $middle)}]
            set coarse [expr {int($lag / [dict get $unit [lindex $cells 0]])}]
            set fine [expr {int(($lag - $coarse * [dict get $unit [lindex $cells 0]]) / [dict get $unit [lindex $cells 1]])}]
            set tap [lindex [dict get $taps $name] 0]
            regsub -all {[^A-Za-z0-9_]+} $name _ label
            set input [expr {[string match *dbInst $tap] ? [clock_input $tap] : $tap}]
            lassign [box_centre [[$input getInst] getBBox]] x y
            foreach cell [concat [lrepeat $coarse [lindex $cells 0]] [lrepeat $fine [lindex $cells 1]]] {
                set buffer [insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $input]] -location [list $x $y] \
                    -buffer_name ${prefix}_$label -net_name ${prefix}_$label]
                set buffer [$block findInst [get_full_name $buffer]]
                assign_ndr -ndr clock_trunk -net [[[$buffer findITerm X] getNet] getName]
                lappend added $buffer
            }
        }
        if {![llength $added]} break
        detailed_placement
        estimate_parasitics -placement
        foreach cell $cells {
            set delays {}
            foreach buffer $added {
                if {[[$buffer getMaster] getName] ne $cell} continue
                lappend delays [expr {[get_property [sta_pin [$buffer findITerm X]] arrival_max_rise] \
                    - [get_property [sta_pin [$buffer findITerm A]] arrival_max_rise]}]
            }
            if {[llength $delays]} { dict set unit $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] }
        }
        puts "balance: round $round, [llength $added] delay cells, [join [lmap {cell time} $unit {format "%s %.3f ns" $cell $time}] {, }]"
    }
}

# Ports and muxes
proc port_mux {port input} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq $input && [string match *mux2* [[[$term getInst] getMaster] getName]]} {
            return [$term getInst]
        }
    }
    error "clock trunk: $port reaches no clock mux"
}

# Buffers and inverters that placement repair put on a clock port's net, where the trunk will run, are taken out,
# and their loads go back on the port's net
proc strip_repair {port} {
    strip_buffers [[[ord::get_db_block] findBTerm $port] getNet] $port {buf|clkbuf|inv|clkinv}
}

proc strip_buffers {net label kinds {names .}} {
    set cells {}
    set leaves {}
    set todo [list [list $net 0]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item current inverted
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[regexp "__($kinds)_\\d+\$" [[$inst getMaster] getName] -> kind] && [regexp $names [$inst getName]]} {
                lappend cells $inst
                set next [[clock_output $inst] getNet]
                if {$next ne "NULL"} { lappend todo [list $next [expr {$inverted ^ [string match *inv $kind]}]] }
            } else {
                if {$inverted} { error "clock trunk: $label reaches [$inst getName] inverted" }
                lappend leaves $term
            }
        }
    }
    if {![llength $cells]} return
    set nets {}
    foreach inst $cells { lappend nets [[clock_output $inst] getNet] }
    foreach term $leaves {
        $term disconnect
        $term connect $net
    }
    foreach inst $cells { odb::dbInst_destroy $inst }
    foreach inner $nets { if {$inner ne "NULL" && ![llength [$inner getITerms]]} { odb::dbNet_destroy $inner } }
    puts "clock trunk: [llength $cells] repair cells taken off $label"
}

proc port_place {port} {
    set term [[ord::get_db_block] findBTerm $port]
    box_centre [[lindex [$term getBPins] 0] getBBox]
}


# A macro's clock pin lies at its edge, far from the macro's middle
proc sink_place {term} {
    if {[[[$term getInst] getMaster] isBlock]} { return [box_centre [$term getBBox]] }
    box_centre [[$term getInst] getBBox]
}

# Groups of at most size sinks by location, each at most reach across where a reach is given, by halving each
# group across its longer side. Rounds of k-means left some groups empty and others with several times their
# share where the sinks fill a long, narrow band.
proc sink_groups {sinks size {reach 0}} {
    set groups {}
    set todo [list [lmap term $sinks { list $term {*}[sink_place $term] }]]
    while {[llength $todo]} {
        set todo [lassign $todo points]
        set xs [lmap point $points { lindex $point 1 }]
        set ys [lmap point $points { lindex $point 2 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $points] == 1 || [llength $points] <= $size && ($reach <= 0 || $width + $height <= $reach)} {
            set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            lappend groups [list $centre [lmap point $points { lindex $point 0 }]]
            continue
        }
        set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
        set half [expr {[llength $points] / 2}]
        lappend todo [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]
    }
    return $groups
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)
set step $::env(TRUNK_STEP)
set ::trunk_cell $::env(TRUNK_BUFFER)
set trunk_cell $::trunk_cell
set ::trunk_cells {}

set muxes [dict create]
foreach {clock port} {core core_clk rx rx_clk hclk hclk} {
    dict set muxes $clock [port_mux $port A0]
}

# Free bands and columns
# Clock wires and cells keep to the space between the banks: the strips, the channels and the centre band run
# across the core, and the bands and column gaps run up it. A gap of two halos or a little less, as the column
# gaps are, becomes a line at its middle.
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend bank_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
proc free_spans {low high spans} {
    set free {}
    set edge $low
    foreach span [lsort -real -index 0 $spans] {
        lassign $span from to
        if {$from - $::halo > $edge} {
            lappend free [list $edge [expr {$from - $::halo}]]
        } elseif {$from > $edge - $::halo} {
            set gap [expr {($from + $edge - $::halo) / 2}]
            lappend free [list $gap $gap]
        }
        set edge [expr {max($edge, $to + $::halo)}]
    }
    if {$high > $edge} { lappend free [list $edge $high] }
    return $free
}
set ::bands [free_spans [microns [$core yMin]] [microns [$core yMax]] [lmap box $bank_boxes { list [lindex $box 1] [lindex $box 3] }]]
set ::columns [free_spans [microns [$core xMin]] [microns [$core xMax]] [lmap box $bank_boxes { list [lindex $box 0] [lindex $box 2] }]]
set centre_band [lindex [lsort -real -index 1 [lmap band $::bands {
    list $band [expr {abs(([lindex $band 0] + [lindex $band 1]) / 2 - $die_height / 2)}]
}]] 0 0]
set hub_y [expr {([lindex $centre_band 0] + [lindex $centre_band 1]) / 2}]
proc middle {span} { expr {([lindex $span 0] + [lindex $span 1]) / 2} }
proc inside {value span} { expr {$value >= [lindex $span 0] && $value <= [lindex $span 1]} }
proc nearest {value spans} {
    lindex [lsort -real -index 1 [lmap span $spans { list $span [expr {abs([middle $span] - $value)}] }]] 0 0
}

# The nearest point in a band or a column
proc free_point {x y} {
    foreach band $::bands { if {[inside $y $band]} { return [list $x $y] } }
    foreach column $::columns { if {[inside $x $column]} { return [list $x $y] } }
    set band [nearest $y $::bands]
    set column [nearest $x $::columns]
    set to_band [expr {min(abs($y - [lindex $band 0]), abs($y - [lindex $band 1]))}]
    set to_column [expr {min(abs($x - [lindex $column 0]), abs($x - [lindex $column 1]))}]
    if {$to_band <= $to_column} { return [list $x [middle $band]] }
    list [middle $column] $y
}

# Band or column of a point, for points in the free space
proc zone {place} {
    lassign [free_point {*}$place] x y
    set index 0
    foreach band $::bands {
        if {[inside $y $band]} { return band_$index }
        incr index
    }
    set index 0
    foreach column $::columns {
        if {[inside $x $column]} { return column_$index }
        incr index
    }
}

# Shortest way between two free points that keeps to the bands and columns
proc free_way {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    set ways {}
    foreach band $::bands {
        if {[inside $y1 $band] && [inside $y2 $band]} { lappend ways [list $from [list $x2 $y1] $to] }
        if {[inside $y1 $band]} {
            foreach column $::columns {
                if {[inside $x2 $column]} { lappend ways [list $from [list $x2 $y1] $to] }
            }
        }
    }
    foreach column $::columns {
        if {[inside $x1 $column] && [inside $x2 $column]} { lappend ways [list $from [list $x1 $y2] $to] }
        if {[inside $x1 $column]} {
            foreach band $::bands {
                if {[inside $y2 $band]} { lappend ways [list $from [list $x1 $y2] $to] }
            }
        }
    }
    foreach start $::bands {
        if {![inside $y1 $start]} continue
        foreach end $::bands {
            if {![inside $y2 $end]} continue
            foreach column $::columns {
                set x [middle $column]
                lappend ways [list $from [list $x $y1] [list $x $y2] $to]
            }
        }
    }
    foreach start $::columns {
        if {![inside $x1 $start]} continue
        foreach end $::columns {
            if {![inside $x2 $end]} continue
            foreach band $::bands {
                set y [middle $band]
                lappend ways [list $from [list $x1 $y] [list $x2 $y] $to]
            }
        }
    }
    if {![llength $ways]} { return [list $from [list $x2 $y1] $to] }
    lindex [lsort -real -index 1 [lmap way $ways { list $way [way_length $way] }]] 0 0
}

proc way_length {points} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

# Sink groups of about size that keep within one band or column, so that no group spans a bank, and that
# reach no farther than about reach across
proc zone_groups {sinks size reach} {
    set zones [dict create]
    foreach term $sinks {
        dict lappend zones [zone [sink_place $term]] $term
    }
    set groups {}
    dict for {name members} $zones {
        lappend groups {*}[sink_groups $members $size $reach]
    }
    return $groups
}

if {$::env(CLOCK_STEP) eq "tree"} {

    foreach port {core_clk rx_clk hclk scan_clk} { strip_repair $port }

    # Muxes at their pins
    # Each mux sits a few rows inside the core from its clock pin, so that the functional clock enters the tree
    # at once and only the scan clock travels. The core mux drives the three regional gates and the ungated fans,
    # and the RTL's mux2_4 gave them a 0.29 ns slew at ss, so it takes the kit's strongest mux.
    replace_cell [dict get $muxes core] $::env(CORE_CLOCK_MUX)
    dict for {clock mux} $muxes {
        set port [dict get {core core_clk rx rx_clk hclk hclk} $clock]
        lassign [port_place $port] x y
        set inward 12.0
        if {$y > $die_height - 1} { set y [expr {$y - $inward}] } elseif {$y < 1} { set y [expr {$y + $inward}] }
        if {$x < 1} { set x [expr {$x + $inward}] } elseif {$x > $die_width - 1} { set x [expr {$x - $inward}] }
        place_at $mux [list $x $y]
        lappend ::trunk_cells $mux
    }

    # Leaf gates that synthesis added go to the middle of their registers, wherever their enables pulled them
    set leaf_gates {}
    foreach inst [$block getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match *u_gate_* [$inst getName]]} continue
        set places [lmap term [clock_sinks [[$inst findITerm GCLK] getNet]] { box_centre [[$term getInst] getBBox] }]
        if {![llength $places]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
        place_at $inst [free_point $x $y]
        lappend leaf_gates $inst
    }

    # Regions
    # A region is everything behind its regional gate, and the ungated branch is every other load of the core
    # root net, which one buffer takes over. The gates and that buffer are the four taps, side by side at the hub
    # in the north strip below the pin. From there every sink has a way along the bands and columns that never
    # turns back, whereas a hub in the centre band added the detour round the middle bank column to every way.
    set core_mux [dict get $muxes core]
    set root_net [[$core_mux findITerm X] getNet]
    lassign [port_place core_clk] pin_x
    set north_y [middle [lindex [lsort -real -index 0 $::bands] end]]
    set hub [list $pin_x $north_y]
    set taps [dict create]
    set ungated_loads {}
    foreach term [$root_net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[regexp {u_gate_(\w+)/} [$inst getName] -> region] && [string match *dlclkp* [[$inst getMaster] getName]]} {
            dict set taps $region $inst
        } else {
            lappend ungated_loads $term
        }
    }
    if {[lsort [dict keys $taps]] ne {commit ingress packer}} {
        error "clock trunk: found the regional gates [dict keys $taps], expected ingress, commit and packer"
    }
    set ungated_buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [lmap term $ungated_loads { sta_pin $term }] \
        -location $hub -buffer_name clock_tap_ungated -net_name clock_ungated]
    dict set taps ungated [$block findInst [get_full_name $ungated_buffer]]
    set offset -15.0
    dict for {region inst} $taps {
        place_at $inst [list [expr {$pin_x + $offset}] $north_y]
        set offset [expr {$offset + 10.0}]
        lappend ::trunk_cells $inst
    }

    # rx_clk gets the same structure, with its mux in the west band as the tap
    set rx_mux [dict get $muxes rx]
    set rx_hub [free_point {*}[box_centre [$rx_mux getBBox]]]
    set rx_gates [lmap inst $leaf_gates {
        if {[[clock_input $inst] getNet] ne [[$rx_mux findITerm X] getNet]} continue
        set inst
    }]
    set rx_tap $rx_mux

    # Sub-taps and leaf buffers
    # Each region's registers and macros are split by location into groups of about TAP_SINKS, each within one band
    # or column and about TAP_REACH across, and a sub-tap at the nearest free point to a group's middle drives it.
    # Below each sub-tap, parts of at most LEAF_SINKS and about LEAF_REACH across get a leaf buffer at their middle,
    # so that every register is two buffers from its branch. Sign-off allows 150 ps of slew at a clock pin at the
    # typical corner, which larger parts broke.
    proc subtaps {region inst} {
        set block [ord::get_db_block]
        set net [[clock_output $inst] getNet]
        set loads [lmap term [$net getITerms] {
            if {![$term isInputSignal] || [string match *dlclkp* [[[$term getInst] getMaster] getName]]} continue
            set term
        }]
        set cells {}
        set index 0
        foreach group [zone_groups $loads $::env(TAP_SINKS) $::env(TAP_REACH)] {
            lassign $group centre members
            set leaves {}
            foreach part [sink_groups $members $::env(LEAF_SINKS) $::env(LEAF_REACH)] {
                lassign $part middle sinks
                set buffer [insert_buffer -buffer_cell $::env(LEAF_BUFFER) -load_pins [lmap term $sinks { sta_pin $term }] \
                    -location [free_point {*}$middle] -buffer_name clock_leaf_${region}_${index}_[llength $leaves] \
                    -net_name clock_leaf_${region}_${index}_[llength $leaves]]
                lappend leaves [sta_pin [[$block findInst [get_full_name $buffer]] findITerm A]]
            }
            set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins $leaves -location [free_point {*}$centre] \
                -buffer_name clock_subtap_${region}_$index -net_name clock_${region}_$index]
            lappend cells [$block findInst [get_full_name $buffer]]
            incr index
        }
        puts [format "clock trunk: %s tap for %d sinks in %d groups" $region [llength [clock_sinks $net]] $index]
        return $cells
    }
    set subtaps [dict create]
    dict for {region inst} $taps {
        dict set subtaps $region [subtaps $region $inst]
    }
    dict set subtaps rx [subtaps rx $rx_tap]

    # Branches
    # Each tap reaches its sub-taps and leaf gates through its own buffers on the trunk rule, along the bands and
    # columns. Loads whose ways from the hub end on the same leg, in one band or column and on one side of the
    # turn into it (rx_clk's hub lies halfway up its column), are taken in runs of BRANCH_LOADS from the hub
    # outwards. A branch buffer at the nearest load
    # of each run drives chains to the others, so no way turns back.
    proc branches {region inst hub} {
        set block [ord::get_db_block]
        set step $::env(TRUNK_STEP)
        set hub_zone [zone $hub]
        set net [[clock_output $inst] getNet]
        set legs [dict create]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set end [box_centre [[$term getInst] getBBox]]
            set path [free_way $hub $end]
            set area [zone $end]
            if {$area eq $hub_zone} {
                set leg [list $area [expr {[lindex $end 0] > [lindex $hub 0]}] [expr {[lindex $end 1] > [lindex $hub 1]}]]
            } elseif {[string match column_* $area]} {
                set leg [list $area [expr {[lindex $end 1] > [lindex $path end-1 1]}]]
            } else {
                set turn [lindex $path end-1 0]
                set leg [list $area $turn [expr {[lindex $end 0] > $turn}]]
            }
            dict lappend legs $leg [list $term $end [way_length $path]]
        }
        set index 0
        set runs {}
        dict for {leg loads} $legs {
            set loads [lsort -real -index 2 $loads]
            for {set first 0} {$first < [llength $loads]} {incr first $::env(BRANCH_LOADS)} {
                set run [lrange $loads $first [expr {$first + $::env(BRANCH_LOADS) - 1}]]
                set place [lindex $run 0 1]
                set heads {}
                foreach load $run {
                    lassign $load term end
                    lappend heads {*}[paired_chain [list [sta_pin $term]] [free_way $place $end] $step \
                        clock_branch_${region}_${index}_[llength $heads]]
                }
                set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins $heads -location $place \
                    -buffer_name clock_branch_${region}_$index -net_name clock_branch_${region}_$index]
                set buffer [$block findInst [get_full_name $buffer]]
                lappend ::trunk_cells $buffer
                lappend runs [list $buffer $place]
                incr index
            }
        }

        # Trunk from the hub to the branch buffers, with the heads of each side together
        set sides [dict create]
        foreach item [shared_trunk clock_branch_${region}_trunk $hub $runs $step] {
            lassign $item pin place
            set head [insert_buffer -buffer_cell $::trunk_cell -load_pins [list $pin] -location $hub \
                -buffer_name clock_branch_${region}_head -net_name clock_branch_${region}_head]
            set head [$block findInst [get_full_name $head]]
            lappend ::trunk_cells $head
            dict lappend sides [expr {[lindex $place 0] < [lindex $hub 0]}] [sta_pin [$head findITerm A]]
        }

        # Fan buffers beside the tap drive the chain heads of each side, at most FAN_LOADS each, since a clock gate
        # is too weak for them and one buffer for all of them slow
        set fans 0
        dict for {side heads} $sides {
            for {set first 0} {$first < [llength $heads]} {incr first $::env(FAN_LOADS)} {
                set part [lrange $heads $first [expr {$first + $::env(FAN_LOADS) - 1}]]
                set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins $part -location $hub \
                    -buffer_name clock_branch_${region}_fan_$fans -net_name clock_branch_${region}_fan_$fans]
                lappend ::trunk_cells [$block findInst [get_full_name $buffer]]
                incr fans
            }
        }
        return $index
    }
    set branch_count 0
    dict for {region inst} $taps {
        incr branch_count [branches $region $inst $hub]
    }
    incr branch_count [branches rx $rx_tap $rx_hub]
    puts "clock trunk: $branch_count branches from the taps to the sub-taps and leaf gates"

    # Root from the mux to the hub
    # The mux drives the taps itself where the hub lies within half a trunk step
    set heads [lmap inst [dict values $taps] { sta_pin [clock_input $inst] }]
    lassign [box_centre [$core_mux getBBox]] mux_x mux_y
    if {[way_length [list [list $mux_x $mux_y] $hub]] > $step / 2} {
        buffer_chain $heads [list [list $mux_x $mux_y] $hub] $trunk_cell $step clock_root 1
    }

    # Scan clock from its pin at the south edge to the three muxes
    # A common part runs up a column gap to the centre band, where branches leave for each mux.
    lassign [port_place scan_clk] scan_x
    set south_y [middle [lindex [lsort -real -index 0 $::bands] 0]]
    set scan_column [middle [nearest $scan_x [lrange [lsort -real -index 0 $::columns] 1 end-1]]]
    set scan_hub [list $scan_column $hub_y]
    set heads {}
    dict for {clock mux} $muxes {
        lassign [box_centre [$mux getBBox]] x y
        if {$y > $hub_y} {
            set path [list $scan_hub [list $scan_column $north_y] [list $x $north_y] [list $x $y]]
        } else {
            set path [list $scan_hub [list $x $hub_y] [list $x $y]]
        }
        lappend heads {*}[buffer_chain [list [sta_pin [$mux findITerm A1]]] $path $trunk_cell $step scan_branch_$clock]
    }
    buffer_chain $heads [list [list $scan_x $south_y] [list $scan_column $south_y] $scan_hub] $trunk_cell $step scan_trunk 1

    # Reset trees
    # Each reset synchronizer's release must reach every register of its domain within the recovery time, and the
    # buffers that placement repair strung on it took up to 8 ns. They are taken off, and a tree like the clock's
    # is built from the synchronizer's output: a leaf buffer for at most RESET_LOADS loads within one band or column
    # and about RESET_REACH across, and branches of trunk buffers, in pairs of inverters, at most RESET_STEP apart,
    # since these nets are timed as signal wires. Inverters stay, since the synchronizer's output also feeds logic.
    # Leaves without a reach drew chains of ten repair buffers behind them, which broke recovery by 0.1 ns.
    #
    # The chains' cells are kept out of the trunk's list, so they get no trunk rule and stay movable. Their nets
    # are held from repair, which else strings slew buffers along them. Returns the new cells.
    proc signal_tree {label net root reach} {
        set block [ord::get_db_block]
        set step $::env(RESET_STEP)
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { lappend loads $term }
        }
        set groups [zone_groups $loads $::env(RESET_LOADS) $reach]
        set cells {}
        set leaves {}
        set index 0
        foreach group $groups {
            lassign $group centre members
            set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins [lmap term $members { sta_pin $term }] \
                -location [free_point {*}$centre] -buffer_name ${label}_leaf_$index -net_name ${label}_$index]
            set buffer [$block findInst [get_full_name $buffer]]
            lappend cells $buffer
            lappend leaves [$buffer findITerm A]
            incr index
        }
        set before [llength $::trunk_cells]
        set branch 0
        set ends {}
        set roots {}
        foreach group [sink_groups $leaves $::env(BRANCH_LOADS)] {
            lassign $group centre members
            set place [free_point {*}$centre]
            set heads {}
            foreach term $members {
                set end [box_centre [[$term getInst] getBBox]]
                lappend heads {*}[paired_chain [list [sta_pin $term]] [free_way $place $end] $step \
                    ${label}_branch_${branch}_[llength $heads]]
            }
            set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins $heads -location $place \
                -buffer_name ${label}_branch_$branch -net_name ${label}_branch_$branch]
            set buffer [$block findInst [get_full_name $buffer]]
            lappend ::trunk_cells $buffer
            lappend ends [list $buffer $place]
            incr branch
        }
        foreach item [shared_trunk ${label}_trunk $root $ends $step] {
            set head [insert_buffer -buffer_cell $::trunk_cell -load_pins [list [lindex $item 0]] -location $root \
                -buffer_name ${label}_head -net_name ${label}_head]
            set head [$block findInst [get_full_name $head]]
            lappend ::trunk_cells $head
            lappend roots [sta_pin [$head findITerm A]]
        }

        # Fan buffers at the root drive the chains' heads, FAN_LOADS at most each
        for {set first 0} {$first < [llength $roots]} {incr first $::env(FAN_LOADS)} {
            set part [lrange $roots $first [expr {$first + $::env(FAN_LOADS) - 1}]]
            set fan [insert_buffer -buffer_cell $::trunk_cell -load_pins $part -location $root \
                -buffer_name ${label}_fan -net_name ${label}_fan]
            lappend ::trunk_cells [$block findInst [get_full_name $fan]]
        }
        set chain [lrange $::trunk_cells $before end]
        set ::trunk_cells [lrange $::trunk_cells 0 [expr {$before - 1}]]
        lappend cells {*}$chain
        foreach inst $chain {
            [[clock_output $inst] getNet] setDoNotTouch 1
        }
        puts "clock trunk: $label to [llength $loads] loads through $index leaf buffers and $branch branches"
        return $cells
    }

    set reset_cells {}
    foreach domain {core rx} {
        set driver {}
        set most 0
        foreach inst [$block getInsts] {
            if {![string match "u_reset/u_${domain}_reset/*" [$inst getName]]} continue
            if {![string match *or2* [[$inst getMaster] getName]]} continue
            set count [llength [clock_sinks [[$inst findITerm X] getNet]]]
            if {$count > $most} { set most $count; set driver $inst }
        }
        if {$driver eq ""} { error "clock trunk: no output gate in u_reset/u_${domain}_reset" }
        set net [[$driver findITerm X] getNet]
        strip_buffers $net "the $domain reset" {buf|clkbuf}
        lappend reset_cells {*}[signal_tree reset_$domain $net [free_point {*}[box_centre [$driver getBBox]]] $::env(RESET_REACH)]
    }

    # Scan mode trees
    # scan_mode is constant in both modes, so timing gives its nets no transition and repair leaves the inverter
    # chains that placement strung from the south pin to the muxes, the reset bypass and the scan output gates
    # with slow edges. Those repair cells come off in pairs, and the port's net and each net behind the design's
    # own buffers and inverters get a tree by location like the resets'.
    set mode_nets [list [list [[$block findBTerm scan_mode] getNet] [free_point {*}[port_place scan_mode]]]]
    set mode_count 0
    while {[llength $mode_nets]} {
        set mode_nets [lassign $mode_nets item]
        lassign $item net root
        strip_buffers $net scan_mode {buf|clkbuf|inv|clkinv} {^(rebuffer|load_slew)\d+$}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
                set next [[clock_output $inst] getNet]
                if {$next ne "NULL"} { lappend mode_nets [list $next [free_point {*}[box_centre [$inst getBBox]]]] }
            }
        }
        lappend reset_cells {*}[signal_tree scan_mode_$mode_count $net $root $::env(RESET_REACH)]
        incr mode_count
    }

    # Trunk wires
    # The nets from the pins through the muxes to the taps get double width and spacing on the clock layers
    create_ndr -name clock_trunk -width [list $::env(CLOCK_LAYERS_NDR) *2] -spacing [list $::env(CLOCK_LAYERS_NDR) *2]
    set trunk_nets {}
    foreach inst [concat [dict values $muxes] [lsearch -all -inline -glob [lmap inst $::trunk_cells { $inst getName }] clock_branch_*] \
        [lsearch -all -inline -glob [lmap inst $::trunk_cells { $inst getName }] clock_root_*] \
        [lsearch -all -inline -glob [lmap inst $::trunk_cells { $inst getName }] scan_*]] {
        if {![string match *dbInst* $inst]} { set inst [$block findInst $inst] }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [[$term getMTerm] getName] in {S} || ![$term isInputSignal] && ![$term isOutputSignal]} continue
            if {[$net isSpecial]} continue
            if {$inst ne $core_mux && [string match *mux2* [[$inst getMaster] getName]] && [$term isOutputSignal]} continue
            if {[lsearch -exact $trunk_nets [$net getName]] < 0} { lappend trunk_nets [$net getName] }
        }
    }
    # Marked as clock nets, the trunk's nets keep to the clock layers in the global route; as signal nets they
    # ran for up to a millimetre on met1 where met3 was full
    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net $net
        [$block findNet $net] setSigType CLOCK
    }

    detailed_placement
    foreach inst [concat $::trunk_cells $leaf_gates] { $inst setPlacementStatus FIRM }
    puts "clock trunk: [llength $::trunk_cells] cells on the trunk and the scan clock,\
        [llength $trunk_nets] nets with the trunk rule, [llength $leaf_gates] leaf gates moved to their registers"

    # Trees below the sub-taps
    # Leaf gates that synthesis added get their own trees, since a listed net's gates are left as they are
    set tree_nets [lmap inst $leaf_gates { [[clock_output $inst] getNet] getName }]
    lappend tree_nets [[[[dict get $muxes hclk] findITerm X] getNet] getName]
    clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(TREE_BUFFERS) -max_slew $::env(TREE_MAX_SLEW) \
        -max_skew $::env(TREE_MAX_SKEW) -apply_ndr none
    estimate_parasitics -placement

    # Balance
    # The builder times each tap's tree alone. Delay cells ahead of the earlier sub-taps and leaf gates line up the
    # middle of each one's arrival window with the latest sub-tap's: as many coarse cells as fit in the lag, then
    # fine ones. A leaf gate whose registers lie far apart stays late.
    # rx_clk is lined up on its own.
    set core_subtaps [concat {*}[dict values [dict remove $subtaps rx]]]
    foreach {label members} [list core [concat $core_subtaps [lmap inst $leaf_gates {
        if {$inst in $rx_gates} continue
        set inst
    }]] rx [concat [dict get $subtaps rx] $rx_gates]] {
        set groups [dict create]
        foreach inst $members {
            dict set groups [$inst getName] [list $inst [clock_sinks [[clock_output $inst] getNet]]]
        }
        set references [lmap inst [expr {$label eq "core" ? $core_subtaps : [dict get $subtaps rx]}] { $inst getName }]
        balance $groups $::env(BALANCE_CELLS) clock_delay $references
    }
    dict for {region inst} [dict merge $taps [dict create rx $rx_tap]] {
        set times [arrivals [clock_sinks [[clock_output $inst] getNet]]]
        set input [expr {$inst eq $rx_mux ? [$inst findITerm A0] : [clock_input $inst]}]
        set tap_time [get_property [sta_pin $input] arrival_max_rise]
        puts [format "clock trunk: %s tap at %.3f ns, sinks from %.3f to %.3f ns" $region $tap_time \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }

    # Repair must keep the trunk, the taps, the reset trees and the delay cells; the muxes follow once the scan
    # clock is lined up
    foreach inst [concat $::trunk_cells $leaf_gates {*}[dict values $subtaps] $reset_cells] {
        if {![string match *mux2* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^clock_(delay|leaf)_} [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    write_db $out/3_1_tree.odb
    exit
}

# Scan clock delay
# In shift mode scan_clk drives all three trees. Delay cells ahead of the rx_clk and hclk muxes bring the middle
# of each tree's arrival window to that of core_clk, so that the crossings stay hold-safe in shift.
estimate_parasitics -placement
set sinks [dict create]
dict for {clock mux} $muxes {
    dict set sinks $clock [clock_sinks [[$mux findITerm X] getNet]]
}
set taps [dict map {clock pins} $sinks { list [[dict get $muxes $clock] findITerm A1] $pins }]
balance $taps $::env(BALANCE_CELLS) scan_delay [dict keys $taps]
dict for {clock pins} $sinks {
    set times [arrivals $pins]
    puts [format "scan clock: %s tree from %.3f to %.3f ns in shift" $clock [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times]]
}

# The scan clock's path is data to the functional constraints, so repair must keep its cells and the muxes
foreach inst [$block getInsts] {
    if {[regexp {^(scan_trunk|scan_branch|scan_delay)_} [$inst getName]]} { $inst setDoNotTouch 1 }
}
dict for {clock mux} $muxes { $mux setDoNotTouch 1 }
write_db $out/3_2_scan.odb
