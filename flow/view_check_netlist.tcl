# A hand-off netlist of pastel_ppf read and linked by the router, and held to the routed DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(TYPICAL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set faults {}
proc fault {text} { lappend ::faults $text }

# Counts of the routed DEF
set components [lindex [exec grep -m1 {^COMPONENTS } $::env(ROUTED_DEF)] 1]
set pins [lindex [exec grep -m1 {^PINS } $::env(ROUTED_DEF)] 1]
set physical 0
foreach pattern $::env(PHYSICAL_CELLS) {
    set pattern [string map {* {[a-z0-9_]*}} $pattern]
    catch { incr physical [exec grep -c -E "^    - \\S+ ${pattern} " $::env(ROUTED_DEF)] }
}

set cells [llength [$block getInsts]]
set ports [llength [$block getBTerms]]
set supplies [llength [lmap name {VDD VSS} { if {[$block findBTerm $name] eq "NULL"} continue; set name }]]
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $::env(PHYSICAL_CELLS) { if {[string match $pattern $name]} { incr kept; break } }
}

if {$::env(NETLIST_KIND) eq "lvs"} {
    if {$cells != $components} { fault "$cells cells, the DEF has $components" }
    if {$ports != $pins || $supplies != 2} { fault "$ports ports with $supplies supplies, the DEF has $pins pins with VDD and VSS" }
    if {$kept != $physical} { fault "$kept physical cells, the DEF has $physical" }
    set astray 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} { incr astray }
        }
    }
    if {$astray} { fault "$astray supply pins of cells not on VDD or VSS" }
} else {
    if {$cells != $components - $physical} { fault "$cells cells, the DEF has [expr {$components - $physical}] besides taps and fillers" }
    if {$ports != $pins - 2 || $supplies != 0} { fault "$ports ports with $supplies supplies, the DEF has [expr {$pins - 2}] signal pins" }
    if {$kept} { fault "$kept taps or fillers" }
}

if {[llength $faults]} {
    error "view check: $::env(NETLIST): [join $faults {; }]"
}
puts "view check: $::env(NETLIST): $cells cells ($kept taps and fillers), $ports ports"
