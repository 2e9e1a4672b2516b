# Clock arrivals of the routed pastel_ppf at one mode and corner, by region, written as JSON
#
# Run by scripts/clock_report.py in the place-and-route tool, with MODE (func or shift), CORNER (slow, typical or
# fast), its LIBERTY file, SDC, DATABASE, SPEF (written here when missing) and OUT set.

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)

# Parasitics of the routed wires, extracted with the corner's rules and contact resistances in the first mode and
# read again in the other
if {[file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    foreach {layer ohms} $::env(VIA_OHMS) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set_extraction_rules_file $::env(RCX_RULES_[string toupper $::env(CORNER)])
    extract_parasitics -for_timing
    write_spef $::env(SPEF)
}

set block [ord::get_db_block]

proc sta_pin {iterm} {
    get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register and macro clock pins behind a net, through buffers, inverters and clock gates. Antenna diodes and
# the loads that antenna repair hangs on a net (an inverter whose output is left open) are no sinks.
proc clock_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__diode_\d+$} $master]} continue
        if {[regexp {__(s?dlclkp|clkbuf|buf|clkinvlp|clkinv|inv|clkdlybuf\w*|dlygate\w*)_\d+$} $master] \
                && [[$term getMTerm] getName] in {CLK A}} {
            foreach output {GCLK X Y} {
                set next [$inst findITerm $output]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$next getNet]] }
            }
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

proc mux_output {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match *mux2* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A0"} {
            return [[$inst findITerm X] getNet]
        }
    }
    error "clock report: $port reaches no clock mux"
}

# Regions
set core_sinks [clock_sinks [mux_output core_clk]]
set gated {}
set groups [dict create]
foreach region {ingress commit packer} {
    set gate [$block findInst u_gate_$region/u_cell]
    if {$gate eq "NULL"} { error "clock report: no regional gate u_gate_$region" }
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    dict set groups $region $sinks
    foreach term $sinks { dict set gated $term 1 }
}
dict set groups ungated [lmap term $core_sinks { if {[dict exists $gated $term]} continue; set term }]
dict set groups rx [clock_sinks [mux_output rx_clk]]
dict set groups hclk [clock_sinks [mux_output hclk]]

# Latest arrival and slew at each sink
set figures {}
dict for {name sinks} $groups {
    set flops 0
    set macros 0
    set times {}
    set slews {}
    foreach term $sinks {
        if {[[[$term getInst] getMaster] isBlock]} { incr macros } else { incr flops }
        set pin [sta_pin $term]
        lappend times [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max_rise]
    }
    if {![llength $times]} { error "clock report: no sinks in $name" }
    lappend figures [format {"%s": {"flops": %d, "macros": %d, "earliest_ns": %.4f, "latest_ns": %.4f, "slew_ns": %.4f}} \
        $name $flops $macros [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [tcl::mathfunc::max {*}$slews]]
}
set file [open $::env(OUT) w]
puts $file "{[join $figures {, }]}"
close $file
