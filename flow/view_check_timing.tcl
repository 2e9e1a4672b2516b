# The hand-off netlist, SPEF and SDC of pastel_ppf read by the timer at one corner and mode

read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Ports that the netlist leaves unconnected (unused input bits); the SPEF names them, and the timer warns that it
# finds no pin for them, which the load check allows for these alone
set file [open $::env(OUT).unconnected w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} { puts $file "pin '$name' not found" }
}
close $file
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Drivers left without parasitics, other than outputs that drive nothing (tie cells' spare outputs, unused SRAM bits)
report_parasitic_annotation -report_unannotated > $::env(OUT).annotation
set file [open $::env(OUT).annotation]
set missing {}
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend missing $name }
}
close $file
if {[llength $missing]} {
    error "view check: $::env(SPEF) leaves [llength $missing] loaded nets without parasitics, such as [lindex $missing 0]"
}

check_setup -verbose > $::env(OUT).setup
report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(OUT).max
report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(OUT).min
set slacks {}
foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { error "view check: no $side path in $::env(SDC)" }
    lappend slacks [format %.3f [get_property $path slack]]
}
puts "view check: [file tail $::env(NETLIST)] with [file tail $::env(SPEF)] and [file tail $::env(SDC)]:\
    setup [lindex $slacks 0] ns, hold [lindex $slacks 1] ns"
