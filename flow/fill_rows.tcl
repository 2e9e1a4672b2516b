# Decap and filler cells in every gap of the rows, sourced by flow/route_final.tcl after its repair
#
# The same filling as at the end of the fill step of flow/route.tcl: the free site kept beside each conb_1 for
# npc.2 gets a fill_1 first, since the filler step would put a decap cell there, whose poly contacts break the
# same rule.

proc fill_rows {} {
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
}
