# Synthesis of pastel_ppf at the slow corner with gatesyn

set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries
# The cells come first because the first library sets the units
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Cells that the layout cannot use or that have no scan twin at a fair cost
set_dont_use $::env(DONT_USE)

# Registers
# Every register of the RTL keeps its name, so that the sign-off comparison with the RTL pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf clock gates below the regional gates, of the same cell
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4

# Hierarchy
# The units stay as modules so that cells can be counted per unit and the scan script can find
# synchronizers. Only those that the RTL instantiates are named, since naming another is an error.
set sources [split [string trim [read [open $::env(RTL_LIST)]]] "\n"]
set text ""
foreach source $sources { append text [read [open $source]] }
set kept {}
foreach module $::env(KEEP_MODULES) {
    if {[regexp "\\m$module\\s+(#\\s*\\(|u_)" $text]} { lappend kept $module }
}
set_keep_hierarchy -in_place $kept

# Design
read_rtl -top $::env(TOP) {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_checks -path_count 50 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/$::env(TOP).v
