# Spare cell clusters of pastel_ppf, sourced by flow/place.tcl after global placement
#
# A metal-only fix can only use cells that the base layers already hold, so every standard-cell area gets
# clusters of SPARE_CELLS on a grid of about SPARE_PITCH um. Inputs are tied to the cluster's own tie cell and
# outputs stay open. Gates and ties are held from repair; the flip-flops stay free until the tree is built,
# since the tree builder cannot move a held cell, and hang on the ungated core_clk branch so that a fix can
# use them in any region.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set pitch $::env(SPARE_PITCH)

proc spare_microns {value} { expr {$value / double($::dbu)} }

# Spans of low..high that no bank and its halo cover, leaving out slivers of a column gap
proc spare_free_spans {low high spans} {
    set free {}
    set edge $low
    foreach span [lsort -real -index 0 $spans] {
        lassign $span from to
        if {$from - $::halo > $edge + 10.0} { lappend free [list $edge [expr {$from - $::halo}]] }
        set edge [expr {max($edge, $to + $::halo)}]
    }
    if {$high > $edge + 10.0} { lappend free [list $edge $high] }
    return $free
}

# Standard-cell areas
# Bands run across the core between bank rows, and the west and east bands run up the core's sides between
# them. The column gaps between banks carry wires alone.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { spare_microns $value }]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend banks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { spare_microns $value }]
}
set bands [spare_free_spans $core_y1 $core_y2 [lmap box $banks { list [lindex $box 1] [lindex $box 3] }]]
set columns [spare_free_spans $core_x1 $core_x2 [lmap box $banks { list [lindex $box 0] [lindex $box 2] }]]
if {[llength $bands] != 5 || [llength $columns] != 2} {
    error "spares: found [llength $bands] bands and [llength $columns] side bands, expected 5 and 2"
}
set areas {}
foreach band $bands name {south_strip south_channel centre_band north_channel north_strip} {
    lappend areas [list $name $core_x1 [lindex $band 0] $core_x2 [lindex $band 1]]
}
set rows_of_banks {}
foreach lower [lrange $bands 0 end-1] upper [lrange $bands 1 end] {
    lappend rows_of_banks [list [lindex $lower 1] [lindex $upper 0]]
}
foreach column $columns name {west_band east_band} {
    foreach span $rows_of_banks {
        lappend areas [list $name [lindex $column 0] [lindex $span 0] [lindex $column 1] [lindex $span 1]]
    }
}

# Cluster places
# Each area is cut into equal cells no larger than the pitch either way, with a cluster at each middle, so
# that no point of it is more than half a pitch's diagonal from a cluster
set places {}
foreach area $areas {
    lassign $area name x1 y1 x2 y2
    set across [expr {max(1, int(ceil(($x2 - $x1) / $pitch)))}]
    set up [expr {max(1, int(ceil(($y2 - $y1) / $pitch)))}]
    set step_x [expr {($x2 - $x1) / $across}]
    set step_y [expr {($y2 - $y1) / $up}]
    for {set i 0} {$i < $across} {incr i} {
        for {set j 0} {$j < $up} {incr j} {
            lappend places [list $name [expr {$x1 + ($i + 0.5) * $step_x}] [expr {$y1 + ($j + 0.5) * $step_y}]]
        }
    }
}

# The ungated core_clk branch: the core clock mux's output, whose other loads are the regional gates
set clock_net "NULL"
foreach term [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "A0" && [string match *mux2* [[[$term getInst] getMaster] getName]]} {
        set clock_net [[[$term getInst] findITerm X] getNet]
    }
}
if {$clock_net eq "NULL"} { error "spares: core_clk reaches no clock mux" }

# Clusters
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
proc spare_masters {names} {
    lmap name $names {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "spares: no cell $name" }
        set master
    }
}

# Kind of a spare gate: the cell name without the kit's prefix and drive
proc spare_kind {master} {
    regsub {_[0-9]+$} [string map {sky130_fd_sc_hd__ ""} [$master getName]] "" kind
    return $kind
}

# One cluster at x, y: a tie cell and the cells of masters, every input tied, in rows of about 30 um
set gates {}
set index 0
proc spare_cluster {prefix masters x y} {
    set tie [odb::dbInst_create $::block $::tie_master ${prefix}_tie]
    set high [odb::dbNet_create $::block ${prefix}_high]
    set low [odb::dbNet_create $::block ${prefix}_low]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    set k 0
    foreach master $masters {
        set inst [odb::dbInst_create $::block $master ${prefix}_[incr k]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            set term [$inst findITerm $pin]
            if {$pin eq "CLK"} {
                $term connect $::clock_net
            } elseif {$pin in {RESET_B SET_B}} {
                $term connect $high
            } else {
                $term connect $low
            }
        }
        lappend cells $inst
        set kind [spare_kind $master]
        if {![string match sdf* $kind]} { lappend ::gates [list $kind $x $y] }
    }

    set offset 0.0
    set row 0
    foreach inst $cells {
        set width [spare_microns [[$inst getMaster] getWidth]]
        $inst setLocation [expr {round(($x - 15.0 + $offset) * $::dbu)}] [expr {round(($y + $row * 2.72) * $::dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
        if {$offset > 30.0} { set offset 0.0; incr row }
        if {![string match *__sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
}

# The uniform grid
set masters [spare_masters $::env(SPARE_CELLS)]
foreach place $places {
    lassign $place name x y
    spare_cluster spare_[incr index] $masters $x $y
}
set uniform $index
set area_names [lsort -unique [lmap place $places { lindex $place 0 }]]
puts [format "spares: %d clusters of %d cells at a pitch of %g um in %d areas (%s)" [llength $places] \
    [expr {[llength $masters] + 1}] $pitch [llength $area_names] [join $area_names {, }]]

# Groups
# Each register of a group that has fewer spare gates of a kind within the group's radius, less a margin for
# legalisation, than its minimum asks gets a cluster at the middle of the registers that lack them near it.
# Global placement leaves some cells over the banks' blockages, so registers are taken at the nearest point of
# a standard-cell area, where legalisation will put them.
proc spare_count {x y radius gates} {
    set found [dict create]
    foreach gate $gates {
        lassign $gate kind gate_x gate_y
        if {hypot($gate_x - $x, $gate_y - $y) <= $radius} { dict incr found $kind }
    }
    return $found
}

proc spare_short {found minimum} {
    foreach term $minimum {
        lassign [split $term =] kinds wanted
        set have 0
        foreach kind [split $kinds +] {
            if {$kind eq "logic"} {
                dict for {name count} $found { if {$name ne "buf"} { incr have $count } }
            } elseif {[dict exists $found $kind]} {
                incr have [dict get $found $kind]
            }
        }
        if {$have < $wanted} { return 1 }
    }
    return 0
}

# The nearest point of a standard-cell area, inset um inside its edges
proc spare_into_area {x y inset} {
    set best {}
    foreach area $::areas {
        lassign $area name x1 y1 x2 y2
        set inside_x [expr {min(max($x, $x1 + $inset), $x2 - $inset)}]
        set inside_y [expr {min(max($y, $y1 + $inset), $y2 - $inset)}]
        set distance [expr {hypot($inside_x - $x, $inside_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inside_x $inside_y] }
    }
    return [lrange $best 1 2]
}

set group_masters [spare_masters $::env(GROUP_SPARE_CELLS)]
set stacked [dict create]
set margin $::env(SPARE_GROUP_MARGIN)
set registers [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__*df* $master] || [string match spare_* [$inst getName]]} continue
    set inst
}]
set groups_file [open $::env(SPARE_GROUPS)]
set group_lines [split [read $groups_file] "\n"]
close $groups_file
foreach line $group_lines {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign [split $line "\t"] group radius minimum patterns
    set places_of_group {}
    foreach pattern $patterns {
        set matched 0
        foreach inst $registers {
            if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
            set box [$inst getBBox]
            lappend places_of_group [spare_into_area [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]] 0.0]
            incr matched
        }
        if {$matched == 0} { error "spares: group $group: $pattern matches no register" }
    }
    set places_of_group [lsort -unique [lmap place $places_of_group {
        lmap value $place { expr {2.0 * round($value / 2.0)} }
    }]]
    set places_of_group [lsort -real -index 1 [lsort -real -index 0 $places_of_group]]
    set reach [expr {$radius - $margin}]
    set xs [lmap place $places_of_group { lindex $place 0 }]
    set ys [lmap place $places_of_group { lindex $place 1 }]
    set low_x [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
    set high_x [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
    set low_y [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
    set high_y [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
    set added 0
    while {1} {
        set local [lmap gate $gates {
            lassign $gate kind x y
            if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} continue
            set gate
        }]
        set lacking [lmap place $places_of_group {
            if {![spare_short [spare_count {*}$place $reach $local] $minimum]} continue
            set place
        }]
        if {$lacking eq {}} break
        if {[incr added] > 40} {
            error "spares: group $group still lacks spares at [llength $lacking] registers, such as one at [lindex $lacking 0]"
        }
        lassign [lindex $lacking 0] first_x first_y
        set sum_x 0.0
        set sum_y 0.0
        set near 0
        foreach place $lacking {
            lassign $place x y
            if {hypot($x - $first_x, $y - $first_y) > $reach} continue
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr near
        }
        lassign [spare_into_area [expr {$sum_x / $near}] [expr {$sum_y / $near}] 20.0] x y
        # A second cluster at one place goes in the rows above the first
        dict incr stacked "$x $y"
        set y [expr {$y + 8.16 * ([dict get $stacked "$x $y"] - 1)}]
        spare_cluster spare_${group}_[incr index] $group_masters $x $y
    }
    puts [format "spares: group %s, %d registers, %d clusters of %d cells within %g um" $group \
        [llength $places_of_group] $added [expr {[llength $group_masters] + 1}] $radius]
}
