# The abstract LEF of pastel_ppf read by the router and held to the die, the pin order and the supply straps

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(ABSTRACT_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} { error "view check: $::env(ABSTRACT_LEF) has no macro $::env(DESIGN)" }
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {dbu} { expr {$dbu / 1000.0} }

# Die
set file [open $::env(ROUTED_DEF)]
while {[gets $file line] >= 0 && ![regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {}
close $file
if {![info exists width]} { error "view check: no DIEAREA in $::env(ROUTED_DEF)" }
if {[$master getType] ne "BLOCK"} { fault "class [$master getType], not BLOCK" }
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fault "size [um [$master getWidth]] x [um [$master getHeight]], the die is [um $width] x [um $height]"
}

# Signal pins against the pin order
set listed {}
set file [open $::env(PIN_ORDER)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match edge\t* $line]} continue
    lassign [split $line \t] edge index name layer x y
    dict set listed $name 1
    set term [$master findMTerm $name]
    if {$term eq "NULL"} { fault "no pin $name"; continue }
    set found 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            set touches [dict get [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] $edge]
            set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$touches && abs($centre_x - $x) < 0.01 && abs($centre_y - $y) < 0.01} { set found 1 }
        }
    }
    if {!$found} { fault "$name is not on $layer at ($x, $y) on the $edge edge" }
}
close $file

# Supply straps
set straps {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
        dict set straps $name 0
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "met5"} { fault "supply pin $name has a shape on $layer" }
                if {[$box xMin] == 0 && [$box xMax] == $width} { dict incr straps $name }
            }
        }
    } elseif {![dict exists $listed $name]} {
        fault "pin $name is not in the pin order"
    }
}
foreach {name type} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $name]
    if {$term eq "NULL"} { fault "no supply pin $name"; continue }
    if {[$term getSigType] ne $type} { fault "$name is [$term getSigType], not $type" }
    if {![dict exists $straps $name] || [dict get $straps $name] == 0} { fault "$name has no met5 strap across the die" }
}

# Obstructions
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} { dict set blocked $layer 1 }
    if {$layer ni {met1 met2 met3 met4}} { fault "obstruction on $layer" }
}
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $blocked $layer]} { fault "$layer is not obstructed over the die" }
}

if {[llength $faults]} {
    error "view check: $::env(ABSTRACT_LEF): [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
}
puts "view check: $::env(ABSTRACT_LEF): [dict size $listed] signal pins as in the pin order,\
    VDD [dict get $straps VDD] and VSS [dict get $straps VSS] straps across the die, met1 to met4 obstructed"
