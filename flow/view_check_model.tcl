# A Liberty model of pastel_ppf read by the timer and timed in a top that holds one instance of the block

read_liberty $::env(MODEL)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# The mode's clocks at the top's ports, apart from each other, with every other port timed against each
set file [open $::env(SDC)]
foreach line [split [read $file] \n] {
    if {[string match create_clock* $line]} { eval $line }
}
close $file
if {![llength [all_clocks]]} { error "view check: $::env(SDC) creates no clock" }
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] { list -group $clock }]]
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

set figures {}
foreach {side ends} {max inputs min inputs max outputs min outputs} {
    set to [expr {$ends eq "inputs" ? [get_pins -quiet u_block/*] : [all_outputs]}]
    set path [lindex [find_timing_paths -path_delay $side -to $to -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { error "view check: $::env(MODEL) gives no $side path to the block's $ends" }
    lappend figures [format {%s %s %.3f} $side $ends [get_property $path slack]]
}
report_checks -path_delay min_max -to [all_outputs] -digits 3 > $::env(OUT)
puts "view check: $::env(MODEL): [llength [get_pins u_block/*]] pins, worst slack [join $figures {, }] ns"
