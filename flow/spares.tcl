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
set masters [lmap name $::env(SPARE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    set master
}]
set index 0
foreach place $places {
    lassign $place name x y
    set prefix spare_[incr index]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    set k 0
    foreach master $masters {
        set inst [odb::dbInst_create $block $master ${prefix}_[incr k]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            set term [$inst findITerm $pin]
            if {$pin eq "CLK"} {
                $term connect $clock_net
            } elseif {$pin in {RESET_B SET_B}} {
                $term connect $high
            } else {
                $term connect $low
            }
        }
        lappend cells $inst
    }

    # Two rows of cells around the place, which detailed placement legalises
    set offset 0.0
    set row 0
    foreach inst $cells {
        set width [spare_microns [[$inst getMaster] getWidth]]
        $inst setLocation [expr {round(($x - 15.0 + $offset) * $dbu)}] [expr {round(($y + $row * 2.72) * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
        if {$offset > 30.0} { set offset 0.0; incr row }
        if {![string match *__sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
}
set area_names [lsort -unique [lmap place $places { lindex $place 0 }]]
puts [format "spares: %d clusters of %d cells at a pitch of %g um in %d areas (%s)" [llength $places] \
    [expr {[llength $masters] + 1}] $pitch [llength $area_names] [join $area_names {, }]]
