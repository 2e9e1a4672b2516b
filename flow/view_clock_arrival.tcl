# Clock arrivals of the routed pastel_ppf at its registers in one mode, at every corner, for the hand-off SDC

set corners {ss tt ff}
define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach corner $corners library [list $::env(SLOW_LIB) $::env(TYPICAL_LIB) $::env(FAST_LIB)] {
    read_liberty -corner $corner $library
    read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(DATABASE)
foreach corner $corners spef $::env(SPEF_FILES) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# One reference register for each clock, the one nearest the mean arrival at all three corners at once
set file [open $::env(OUT) w]
puts $file "clock\treference_pin\t[join [lmap corner $corners { set corner "mean_${corner}_ns" }] \t]"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set reference [lindex [at_mean_arrival $clock] end]
    set means [lmap corner $corners { format %.3f [mean_clock_arrival $clock $corner] }]
    puts $file "$clock\t[get_full_name $reference]\t[join $means \t]"
}
close $file
