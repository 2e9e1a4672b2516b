# Metal-only fix of release 1.3 on the routed base layers
#
# FIX_STEP global: the pin changes of flow/fix_patch.py, the touched nets routed again globally, and their
# timing on the global routes.
# FIX_STEP detail: detailed route of the touched nets, then the antenna check and the extracted timing at both
# corners. No cell is added, moved, resized or removed, so fill, decap and taps stay where they are.

set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach corner {slow fast} {
    read_liberty -corner $corner $::env([string toupper $corner]_LIB)
    read_liberty -corner $corner $::env(SRAM_LIB)
}
if {$::env(FIX_STEP) eq "global"} {
    read_db $::env(BASE_DB)
} else {
    read_db $out/5_1_global.odb
}
source $::env(RC_SETTINGS)
foreach {layer ohms} $::env(VIA_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_extraction_rules_file $::env(RCX_RULES_SLOW)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Nets into the SRAMs keep to met1-met3, as in the base layers
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set_net_routing -layers $::env(SRAM_NET_LAYERS) [get_nets [[$term getNet] getName]]
        }
    }
}

# Endpoints whose logic the fix changes
proc fix_endpoints {} {
    set pins {}
    foreach pattern {u_commit/late_count_q* u_commit/fire_drop_count_q* u_commit/timeout_count_q*
            u_commit/forced_count_q* invalid_count* u_commit/*_full_q* invalid_high_full_q*} {
        lappend pins {*}[get_pins -quiet $pattern/D]
    }
    concat $pins [get_ports {ahb_hrdata[0] ahb_hrdata[1]}]
}

proc report_fix_timing {file} {
    set stream [open $file w]
    foreach group {late_count fire_drop_count timeout_count forced_count invalid_count late_high_full fire_drop_full
            timeout_full forced_full invalid_high_full} {
        set pins [get_pins -quiet "*${group}_q*/D"]
        if {![llength $pins]} { set pins [get_pins -quiet "*${group}\\\[*/D"] }
        if {![llength $pins]} { set pins [get_pins -quiet "${group}*/D"] }
        set worst [lindex [find_timing_paths -to $pins -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
        puts $stream [format "fix: %-18s setup slow %.3f ns" $group [get_property $worst slack]]
    }
    set slews {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match fix_* [$net getName]]} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set pin [get_pins [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
            lappend slews [list [get_property $pin slew_max] [$net getName]]
        }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    puts $stream "fix: largest slews on new nets [lrange $slews 0 5]"
    foreach side {max min} {
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -to [fix_endpoints] -path_delay $side -scenes $corner \
                -sort_by_slack -group_path_count 1] 0]
            puts $stream [format "fix: %s %s worst slack at the changed endpoints %.3f ns" \
                [expr {$side eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
        }
    }
    close $stream
    report_checks -to [fix_endpoints] -path_delay max -group_path_count 8 -fields {slew cap} -digits 3 \
        >> $file
}

if {$::env(FIX_STEP) eq "global"} {
    global_route -start_incremental

    # Pin changes
    set touched {}
    set renames {}
    set file [open $::env(FIX_EDITS)]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line "\t"] kind inst_name pin net_name
        if {$kind eq "rename"} {
            lappend renames $inst_name $net_name
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "fix: no instance $inst_name" }
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { error "fix: no pin $inst_name/$pin" }
        # The spare cells are dont_touch in the base layers, and stay so once connected
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {$kind eq "output"} {
            if {[$term getNet] ne "NULL"} { error "fix: $inst_name/$pin is not open" }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { error "fix: no net $net_name" }
            set old [$term getNet]
            if {$old eq "NULL"} { error "fix: $inst_name/$pin is on no net" }
            dict set touched [$old getName] $old
            set old_held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $term disconnect
            $old setDoNotTouch $old_held
        }
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $term connect $net
        $net setDoNotTouch $net_held
        $inst setDoNotTouch $held
        dict set touched [$net getName] $net
    }
    close $file

    # A spare flip-flop that takes a register of the new RTL takes its name too, once its pins are changed
    foreach {inst_name name} $renames {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$block findInst $name] ne "NULL"} { error "fix: cannot name $inst_name $name" }
        $inst rename $name
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    puts "fix: [dict size $touched] nets routed again"

    estimate_parasitics -global_routing
    report_fix_timing $out/global_timing.txt
    write_db $out/5_1_global.odb
    exit
}

# Detailed route
# Antennas are cured by metal bridges alone: the router's own cure puts diodes in place of filler cells, which a
# change in metal only cannot have (run 16 had three)
detailed_route -output_drc $out/fix_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -bridge_antennas
check_antennas -report_file $out/antenna.txt
write_db $out/5_2_fix.odb
write_def $out/5_2_fix.def

# Extracted timing at both corners
extract_parasitics -for_timing
report_fix_timing $out/timing.txt
set figures {}
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
        lappend figures [format {"%s_%s_ns": %.3f} $check $corner [get_property $path slack]]
    }
}
set file [open $out/fix.json w]
puts $file "{[join $figures {, }]}"
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
