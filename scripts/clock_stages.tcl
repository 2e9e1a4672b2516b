# Clock paths of the routed pastel_ppf, stage by stage, at one corner, written as JSON
#
# Run by scripts/clock_stages.py in the place-and-route tool, with CORNER, its LIBERTY file, SPEF, SDC, DATABASE
# and OUT set.

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc term_name {iterm} {
    string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
    get_pins [term_name $iterm]
}

# Sinks and regions, as the clock report takes them
proc clock_sinks {net} {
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
                if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$next getNet]] }
            }
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

proc port_mux {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match *mux2* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A0"} { return $inst }
    }
    error "clock stages: $port reaches no clock mux"
}

set core_sinks [clock_sinks [[[port_mux core_clk] findITerm X] getNet]]
set gated {}
set groups [dict create]
foreach region {ingress commit packer} {
    set gate [$block findInst u_gate_$region/u_cell]
    if {$gate eq "NULL"} { error "clock stages: no regional gate u_gate_$region" }
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    dict set groups $region $sinks
    foreach term $sinks { dict set gated $term 1 }
}
dict set groups ungated [lmap term $core_sinks { if {[dict exists $gated $term]} continue; set term }]
dict set groups rx [clock_sinks [[[port_mux rx_clk] findITerm X] getNet]]

# Routed wires
# The router stores each net as separate segments that meet at their ends or part way along another segment, so
# segments are split where another one ends on them before the graph is walked.
proc net_shapes {net} {
    set wire [$net getWire]
    set segments {}
    set vias {}
    if {$wire eq "NULL"} { return [list $segments $vias] }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        set layer [[odb::dbWirePath_layer_get $path] getName]
        while {[$iterator getNextShape $shape]} {
            set point [odb::dbWirePathShape_point_get $shape]
            set next_layer [[odb::dbWirePathShape_layer_get $shape] getName]
            if {[[odb::dbWirePathShape_shape_get $shape] isVia]} {
                lappend vias [list [$point getX] [$point getY] $layer $next_layer]
            } elseif {[$point getX] != $x || [$point getY] != $y} {
                lappend segments [list $layer $x $y [$point getX] [$point getY]]
            }
            set x [$point getX]
            set y [$point getY]
            set layer $next_layer
        }
    }
    return [list $segments $vias]
}

proc add_edge {from to length layer} {
    dict lappend ::edges $from [list $to $length $layer]
    dict lappend ::edges $to [list $from $length $layer]
}

# Routed length of a net by layer, and of the way from its driver to one load, in um
proc wire_figures {net driver load} {
    lassign [net_shapes $net] segments vias
    set ::edges [dict create]
    set ends [dict create]
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        dict lappend ends $layer [list $x1 $y1] [list $x2 $y2]
    }
    foreach via $vias {
        lassign $via x y bottom top
        dict lappend ends $bottom [list $x $y]
        dict lappend ends $top [list $x $y]
        add_edge "$bottom $x $y" "$top $x $y" 0 via
    }
    set by_layer [dict create]
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        dict incr by_layer $layer $length
        set cuts [list [list 0 $x1 $y1] [list $length $x2 $y2]]
        foreach end [dict get $ends $layer] {
            lassign $end x y
            if {$x < min($x1, $x2) || $x > max($x1, $x2) || $y < min($y1, $y2) || $y > max($y1, $y2)} continue
            if {($x1 == $x2 && $x == $x1) || ($y1 == $y2 && $y == $y1)} {
                lappend cuts [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
            }
        }
        set cuts [lsort -unique -real -index 0 $cuts]
        foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
            add_edge "$layer [lindex $from 1] [lindex $from 2]" "$layer [lindex $to 1] [lindex $to 2]" \
                [expr {[lindex $to 0] - [lindex $from 0]}] $layer
        }
    }

    # Pins join the wire at the nodes inside their shapes
    set way [dict create]
    if {$driver ne "" && $load ne ""} {
        set starts [pin_nodes $driver]
        set goals [pin_nodes $load]
        set distance [dict create]
        set parent [dict create]
        set todo {}
        foreach node $starts {
            dict set distance $node 0
            lappend todo $node
        }
        while {[llength $todo]} {
            set todo [lassign $todo node]
            foreach edge [dict get $::edges $node] {
                lassign $edge next length layer
                if {[dict exists $distance $next]} continue
                dict set distance $next [expr {[dict get $distance $node] + $length}]
                dict set parent $next [list $node $length $layer]
                lappend todo $next
            }
        }
        set reached [lmap node $goals { if {![dict exists $distance $node]} continue; list $node [dict get $distance $node] }]
        if {[llength $reached]} {
            set node [lindex [lsort -real -index 1 $reached] 0 0]
            while {[dict exists $parent $node]} {
                lassign [dict get $parent $node] node length layer
                if {$layer ne "via"} { dict incr way $layer $length }
            }
        }
    }
    list [dict map {layer length} $by_layer { expr {$length / double($::dbu)} }] \
        [dict map {layer length} $way { expr {$length / double($::dbu)} }]
}

proc pin_nodes {term} {
    if {[string match *dbBTerm* $term]} {
        set box [[lindex [$term getBPins] 0] getBBox]
    } else {
        set box [$term getBBox]
    }
    set nodes {}
    dict for {node edges} $::edges {
        lassign $node layer x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { lappend nodes $node }
    }
    return $nodes
}

# Load of the net a stage drives, from the extracted parasitics
proc net_load {net} {
    with_output_to_variable text [list report_net -digits 5 [$net getName]]
    if {![regexp {Total capacitance: ([0-9.e-]+?)(?:-([0-9.e-]+))?\s} $text -> low high] \
            || ![regexp {Number of loads: (\d+)} $text -> loads]} {
        error "clock stages: no load figures for [$net getName]"
    }
    list $loads [expr {$high ne "" ? $high : $low}]
}

# Clock pins of a stage
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *mux2* $master]} { return [$inst findITerm A0] }
    foreach name {CLK A} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return $term }
    }
    error "clock stages: no clock input on [$inst getName] ($master)"
}

proc clock_output {inst} {
    foreach name {GCLK X Y} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return $term }
    }
}

# Roles
# Buffer names carry a serial number after the name the clock trunk gave them (clock_branch_ingress_2 becomes
# clock_branch_ingress_263781), so the patterns leave the end of a name open.
proc role {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *mux2* $master]} { return mux }
    if {[string match clock_root_* $name]} {
        foreach term [[[clock_output $inst] getNet] getITerms] {
            set load [$term getInst]
            if {[string match u_gate_* [$load getName]] || [string match clock_tap_ungated* [$load getName]]} { return hub }
        }
        return "root chain"
    }
    if {[regexp {^u_gate_\w+/u_cell$} $name]} { return "regional gate" }
    if {[string match clock_tap_ungated* $name]} { return "ungated tap" }
    if {[string match clock_branch_*_fan_* $name]} { return "hub fan" }
    if {[regexp {^clock_branch_[a-z]+_\d+$} $name]} { return "branch buffer" }
    if {[string match clock_branch_* $name]} { return "branch chain" }
    if {[string match clock_delay_* $name]} { return "delay cell" }
    if {[string match clock_subtap_* $name]} { return sub-tap }
    if {[string match *dlclkp* $master]} { return "leaf clock gate" }
    if {[regexp {__(clkbuf|buf|clkinv|inv)_\d+$} $master]} { return tree }
    return other
}

# Stages from the port to a sink, with their roles
proc clock_path {sink} {
    set stages [list [list $sink sink]]
    set term $sink
    while 1 {
        set net [$term getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} {
            set stages [linsert $stages 0 [list [lindex [$net getBTerms] 0] pin]]
            break
        }
        set inst [$driver getInst]
        set term [clock_input $inst]
        set stages [linsert $stages 0 [list $term [role $inst]]]
    }

    # Tree levels count from the sub-tap, leaf gate or mux above
    set level 0
    set numbered {}
    foreach stage $stages {
        lassign $stage term role
        if {$role eq "tree"} {
            set role "tree level [incr level]"
        } elseif {$role in {sub-tap {leaf clock gate} mux}} {
            set level 0
        }
        lappend numbered [list $term $role]
    }
    return $numbered
}

proc timing {term edge what} {
    if {[string match *dbBTerm* $term]} {
        set pin [get_ports [$term getName]]
    } else {
        set pin [sta_pin $term]
    }
    set value [get_property $pin ${what}_max_$edge]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return 0.0 }
    return $value
}

proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

proc json_layers {layers} {
    set items [lmap {layer length} $layers { format {"%s": %.1f} $layer $length }]
    return "{[join $items {, }]}"
}

# Rows of one path, where an inverting stage swaps the edge above it
proc path_rows {sink} {
    set stages [clock_path $sink]
    set edges {}
    set edge rise
    foreach stage [lreverse $stages] {
        lassign $stage term
        if {![string match *dbBTerm* $term] && [regexp {__(clk)?inv} [[[$term getInst] getMaster] getName]]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set edges [linsert $edges 0 $edge]
    }
    set rows {}
    set previous_out ""
    set previous_edge rise
    foreach stage $stages edge $edges {
        lassign $stage term role
        set arrival [timing $term $edge arrival]
        set slew [timing $term $edge slew]
        if {[string match *dbBTerm* $term]} {
            set name [$term getName]
            set master port
            set out $term
            set out_edge $edge
            set cell_delay 0.0
            set net [$term getNet]
            set in_net ""
        } else {
            set inst [$term getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set in_net [$term getNet]
            if {$role eq "sink"} {
                set out ""
                set cell_delay 0.0
                set net ""
                set name [term_name $term]
            } else {
                set out [clock_output $inst]
                set out_edge [expr {[regexp {__(clk)?inv} $master] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
                set cell_delay [expr {[timing $out $out_edge arrival] - $arrival}]
                set net [$out getNet]
            }
        }
        set wire_delay 0.0
        set net_name ""
        set length {}
        set way {}
        set driver_name ""
        set rule ""
        if {$in_net ne ""} {
            set ndr [$in_net getNonDefaultRule]
            if {$ndr ne "NULL"} { set rule [$ndr getName] }
            set wire_delay [expr {$arrival - [timing $previous_out $previous_edge arrival]}]
            set net_name [$in_net getName]
            lassign [wire_figures $in_net $previous_out $term] length way
            set driver_name [expr {[string match *dbBTerm* $previous_out] ? [$previous_out getName] : [term_name $previous_out]}]
        }
        set fanout 0
        set load 0.0
        if {$net ne ""} { lassign [net_load $net] fanout load }
        lappend rows [format {{"name": %s, "master": %s, "role": %s, "arrival": %.4f, "cell": %.4f, "wire": %.4f, "slew": %.4f, "fanout": %d, "load_pf": %.5f, "net": %s, "rule": %s, "driver": %s, "load": %s, "net_um": %s, "way_um": %s}} \
            [json_string $name] [json_string $master] [json_string $role] $arrival $cell_delay $wire_delay $slew \
            $fanout $load [json_string [string map {\\ {}} $net_name]] [json_string $rule] [json_string $driver_name] \
            [json_string [expr {[string match *dbBTerm* $term] ? "" : [term_name $term]}]] \
            [json_layers $length] [json_layers $way]]
        set previous_out $out
        if {[info exists out_edge]} { set previous_edge $out_edge }
    }
    return "\[[join $rows {, }]\]"
}

# Latest and earliest sink of each group
set paths {}
dict for {group sinks} $groups {
    set times [lmap term $sinks { get_property [sta_pin $term] arrival_max_rise }]
    set order [lsort -real -indices $times]
    foreach {which index} [list latest [lindex $order end] earliest [lindex $order 0]] {
        set sink [lindex $sinks $index]
        lappend paths [format {{"group": %s, "which": %s, "sinks": %d, "rows": %s}} [json_string $group] \
            [json_string $which] [llength $sinks] [path_rows $sink]]
    }
}
set file [open $::env(OUT) w]
puts $file "{\"corner\": [json_string $::env(CORNER)], \"paths\": \[[join $paths {, }]\]}"
close $file
