# The hand-off database or DEF of pastel_ppf read by the router and held to the routed DEF's counts

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
if {[file extension $::env(VIEW_DATABASE)] eq ".odb"} {
    read_db $::env(VIEW_DATABASE)
} else {
    read_def $::env(VIEW_DATABASE)
}

set block [ord::get_db_block]
set counts [list [llength [$block getInsts]] [llength [$block getBTerms]] [llength [$block getNets]]]
set expected [lmap section {COMPONENTS PINS NETS} { lindex [exec grep -m1 "^$section " $::env(ROUTED_DEF)] 1 }]
set specials [lindex [exec grep -m1 {^SPECIALNETS } $::env(ROUTED_DEF)] 1]
lset expected 2 [expr {[lindex $expected 2] + $specials}]
if {[$block getName] ne $::env(DESIGN) || $counts ne $expected} {
    error "view check: $::env(VIEW_DATABASE): [$block getName] with $counts cells, pins and nets, the DEF has $expected"
}
puts "view check: $::env(VIEW_DATABASE): [lindex $counts 0] cells, [lindex $counts 1] pins, [lindex $counts 2] nets"
