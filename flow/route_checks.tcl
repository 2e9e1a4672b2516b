# Counts of what the routed design must not have, for scripts/check_route.py

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(DATABASE)

set block [ord::get_db_block]
set die [$block getDieArea]

# Macros inside the die, on the 5 nm grid and fixed
set illegal_macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
            || $x % 5 || $y % 5 || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        incr illegal_macros
    }
}

# Supply pins on no net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr open_supplies }
    }
}

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

set file [open $::env(OUT) w]
puts $file [format {{"illegal_macros": %d, "open_supplies": %d, "unrouted_nets": %d}} $illegal_macros $open_supplies $unrouted]
close $file
