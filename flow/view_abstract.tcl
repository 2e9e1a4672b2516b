# Abstract LEF of the routed pastel_ppf for the hand-off

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF).full

# Obstructions on met1 to met4 only
# The abstract blocks every layer that the layout uses, met5 and the wells too. The top's grid continues the
# met5 straps, which are the block's supply pins, so that layer is kept free of obstructions.
set file [open $::env(ABSTRACT_LEF).full]
set lines [split [read $file] \n]
close $file
set kept {}
set section ""
set layer ""
foreach line $lines {
    switch -regexp -matchvar words -- $line {
        {^\s*OBS\s*$} { set section obs }
        {^\s*END\s*$} { set section "" }
        {^\s*LAYER\s+(\S+)\s*;} { if {$section eq "obs"} { set layer [lindex $words 1] } }
    }
    if {$section eq "obs" && $layer ni {"" met1 met2 met3 met4}} continue
    if {$section eq ""} { set layer "" }
    lappend kept $line
}
set file [open $::env(ABSTRACT_LEF) w]
puts -nonewline $file [join $kept \n]
close $file
file delete $::env(ABSTRACT_LEF).full
