# Bank-side registers of pastel_ppf, fixed at the pins of their bank before the first global placement
#
# Each bank's read capture register (u_bank/rd_data) takes dout1 after the falling edge and has half a
# period for it, and the ingress writer's output registers (u_ingress/wr_data_q, wr_addr_q) drive din0 and
# addr0 straight. Each bit is placed in the first rows beyond the halo, level with its pin, and held there,
# so that the placer draws the ingress writer to its bank's write corner and the squeeze to the read edges.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc pin_box {inst pin} {
    set term [$inst findITerm $pin]
    set box [$term getBBox]
    list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}

# The register that drives an input pin of the bank, or that an output pin of the bank feeds
proc register_at {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} { error "anchors: [$inst getName]/$pin has no net" }
    foreach other [$net getITerms] {
        if {$other eq $term} continue
        set master [[$other getInst] getMaster]
        if {![regexp {__s?df} [$master getName]]} continue
        set name [[$other getMTerm] getName]
        if {[$term isOutputSignal] && $name eq "D"} { return [$other getInst] }
        if {[$term isInputSignal] && $name eq "Q"} { return [$other getInst] }
    }
    error "anchors: no register at [$inst getName]/$pin"
}

# Rows by their lower edge, each with its span and the cells already fixed in it (the taps)
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set taken [dict create]
foreach cell [$block getInsts] {
    if {![$cell isFixed] || [[$cell getMaster] isBlock]} continue
    set box [$cell getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# A cell at the free site nearest to (x, y), in the row nearest to y
set anchored {}
proc anchor {cell x y} {
    set width [[$cell getMaster] getWidth]
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    set best {}
    dict for {bottom spans} $::rows {
        foreach span $spans {
            lassign $span low high row
            if {$x < $low || $x > $high} continue
            set distance [expr {abs($bottom - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $bottom $low $high $row] }
        }
    }
    if {![llength $best]} { error "anchors: no row near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]" }
    lassign $best distance bottom low high row
    if {$distance > 6 * $::row_height * $::dbu} {
        error "anchors: no row within six rows of [expr {$y / double($::dbu)}] for [$cell getName]"
    }
    set site [[$row getSite] getWidth]
    set busy [expr {[dict exists $::taken $bottom] ? [dict get $::taken $bottom] : {}}]
    set start [expr {$low + round(($x - $width / 2 - $low) / double($site)) * $site}]
    for {set step 0} {$step < 400} {incr step} {
        foreach sign {1 -1} {
            set left [expr {$start + $sign * $step * $site}]
            set right [expr {$left + $width}]
            if {$left < $low || $right > $high} continue
            set free 1
            foreach other $busy {
                if {$left < [lindex $other 1] && $right > [lindex $other 0]} { set free 0; break }
            }
            if {$free} {
                $cell setOrient [$row getOrient]
                $cell setLocation $left $bottom
                $cell setPlacementStatus FIRM
                dict lappend ::taken $bottom [list $left $right]
                lappend ::anchored $cell
                return
            }
        }
    }
    error "anchors: no free site for [$cell getName] near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}], row [expr {$bottom / double($::dbu)}] [expr {$low / double($::dbu)}]-[expr {$high / double($::dbu)}], [llength $busy] taken, width $width"
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    # R0 has its write pins on the south edge and its read pins on the north edge; MX the other way round.
    # Rows next to the halo: the first four on each side, counted away from the bank.
    set north [expr {$y2 + $halo}]
    set south [expr {$y1 - $halo - $row_height}]
    set up {}
    set down {}
    for {set row 0} {$row < 4} {incr row} {
        lappend up [expr {$north + $row * $row_height}]
        lappend down [expr {$south - $row * $row_height}]
    }
    if {[$inst getOrient] eq "R0"} {
        set read_rows $up
        set write_rows $down
    } else {
        set read_rows $down
        set write_rows $up
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        lassign [pin_box $inst dout1\[$bit\]] a - b
        anchor [register_at $inst dout1\[$bit\]] [expr {($a + $b) / 2}] [lindex $read_rows [expr {$bit % 4}]]
        lassign [pin_box $inst din0\[$bit\]] a - b
        anchor [register_at $inst din0\[$bit\]] [expr {($a + $b) / 2}] [lindex $write_rows [expr {$bit % 4}]]
    }
    # The write address bits whose pins are on the write edge; bits 2 to 8 sit on the west edge, which faces
    # a column gap that only wires use
    for {set bit 0} {$bit < 2} {incr bit} {
        lassign [pin_box $inst addr0\[$bit\]] a - b
        anchor [register_at $inst addr0\[$bit\]] [expr {($a + $b) / 2}] [lindex $write_rows [expr {$bit + 2}]]
    }
}

puts "anchors: [llength $anchored] bank-side registers fixed at their pins"
