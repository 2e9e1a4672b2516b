# Useful skew on the routed layout: later clocks for registers that miss setup, sourced by flow/route.tcl in the
# ECO step between two sets of functional rounds, on the extracted routes with the slow and fast corners loaded.
#
# A register of core_clk whose data input misses setup by m gets its clock later by up to m + SKEW_TARGET ns, in
# steps of one SKEW_CELL (about SKEW_STEP ns at the slow corner), through a chain of these cells that drives its
# clock pin and those of its neighbours on the same leaf net that want the same number of steps (at most
# SKEW_SINKS a chain). The delay is bounded so that
# - every path that the register launches keeps SKEW_KEEP ns of setup slack,
# - hold into it keeps HOLD_MARGIN ns at the fast corner, where a cell takes SKEW_HOLD_SHARE of its slow delay,
# - its clock comes no later than SKEW_LATEST ns at the slow corner, SKEW_REGION_SPREAD ns after the earliest
#   sink of its region and SKEW_DOMAIN_SPREAD ns after the earliest core_clk sink, each a little inside the clock
#   report's targets for insertion and for the skew of a region and of the domain, and
# - no register gets more than SKEW_MAX ns.
# The commit scheduler's retire paths start at registers on the ungated tree and end behind the commit gate, so
# they carry the on-chip variation of a 4 ns insertion below the gate (about 0.4 ns at ss) and miss there, while
# every path out of their end registers has over 1.5 ns in hand.

set skew_cell [get_lib_cells */$::env(SKEW_CELL)]
set step $::env(SKEW_STEP)
set target $::env(SKEW_TARGET)
set keep $::env(SKEW_KEEP)
set most $::env(SKEW_MAX)
set share $::env(SKEW_HOLD_SHARE)
set per_chain $::env(SKEW_SINKS)
set hold_margin $::env(HOLD_MARGIN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc skew_pin {inst pin} {
    get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin"
}

proc skew_number {value} {
    expr {$value in {INF -INF {}} ? 1e9 : $value}
}

# Registers on the leaf nets of core_clk's regions, with the earliest clock arrival in each region and in all
set sinks {}
set earliest [dict create domain 1e9]
foreach inst [$block getInsts] {
    if {![regexp {__s?df} [[$inst getMaster] getName]]} continue
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    set driver [[$clock_term getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_leaf_(ingress|commit|packer|ungated)_} [[$driver getInst] getName]\
            -> region]} continue
    set arrival [skew_number [get_property [skew_pin $inst CLK] arrival_max_rise]]
    if {$arrival > 1e8} continue
    foreach key [list domain $region] {
        dict set earliest $key [expr {[dict exists $earliest $key] ? min([dict get $earliest $key], $arrival) : $arrival}]
    }
    lappend sinks [list $inst $arrival $region]
}

# The steps each late register can take
set wanted {}
set late 0
set bounded {keep 0 hold 0 latest 0 most 0}
foreach sink $sinks {
    lassign $sink inst arrival region
    set data [skew_pin $inst D]
    if {$data eq ""} continue
    set setup [skew_number [get_property $data slack_max]]
    if {$setup >= $target} continue
    incr late
    set want [expr {$target - $setup}]
    set q_pin [skew_pin $inst Q]
    set room_out [expr {$q_pin eq "" ? 1e9 : [skew_number [get_property $q_pin slack_max]] - $keep}]
    set hold 1e9
    foreach pin {D SCD SCE DE} {
        set input [skew_pin $inst $pin]
        if {$input ne ""} { set hold [expr {min($hold, [skew_number [get_property $input slack_min]])}] }
    }
    set room_hold [expr {($hold - $hold_margin) / $share}]
    set latest [expr {min($::env(SKEW_LATEST), [dict get $earliest $region] + $::env(SKEW_REGION_SPREAD),
        [dict get $earliest domain] + $::env(SKEW_DOMAIN_SPREAD))}]
    set room_latest [expr {$latest - $arrival}]
    set room [expr {min($room_out, $room_hold, $room_latest, $most)}]
    foreach {name value} [list keep $room_out hold $room_hold latest $room_latest most $most] {
        if {$value == $room && $room < $want} { dict incr bounded $name; break }
    }
    set delay [expr {min($want, $room)}]
    set steps [expr {int(floor($delay / $step + 0.25))}]
    if {$steps * $step > $room + 0.02} { incr steps -1 }
    if {$steps < 1} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend wanted [list [$net getName] $steps] $inst
}

# One chain of cells for each group of at most per_chain registers on a leaf net with the same steps
set chains 0
set cells 0
set moved 0
set added {}
global_route -start_incremental
dict for {key insts} $wanted {
    lassign $key net_name steps
    set net [$block findNet $net_name]
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    for {set first 0} {$first < [llength $insts]} {incr first $per_chain} {
        set group [lrange $insts $first [expr {$first + $per_chain - 1}]]
        set x 0.0
        set y 0.0
        foreach inst $group {
            lassign [$inst getLocation] ix iy
            set x [expr {$x + $ix / double($dbu) / [llength $group]}]
            set y [expr {$y + $iy / double($dbu) / [llength $group]}]
        }
        set loads [lmap inst $group { skew_pin $inst CLK }]
        # insert_buffer may add a number to the names it is given, so each new cell is found as the driver of the
        # clock pin of the group's first register, or of the cell inserted before it
        set last [[lindex $group 0] findITerm CLK]
        for {set k 1} {$k <= $steps} {incr k} {
            set name clock_skew_${chains}_$k
            insert_buffer -buffer_cell $skew_cell -load_pins $loads -location [list $x $y] -buffer_name $name \
                -net_name ${name}_net
            set cell [[[$last getNet] getFirstOutput] getInst]
            if {![string match clock_skew_* [$cell getName]]} { error "clock skew: no cell inserted ahead of [$last getName]" }
            set last [$cell findITerm A]
            set loads [skew_pin $cell A]
            lappend added $cell
            incr cells
        }
        incr chains
        incr moved [llength $group]
    }
    if {$held} { $net setDoNotTouch 1 }
}
detailed_placement
foreach inst $added { $inst setPlacementStatus FIRM }
source $::env(FLOW_DIR)/supplies.tcl
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts [format "clock skew: %d of %d core_clk registers miss %.2f ns; %d of them get a later clock through %d chains of %d cells; bounded by out %d, hold %d, latest arrival %d, most %d; earliest sinks %s" \
    $late [llength $sinks] $target $moved $chains $cells [dict get $bounded keep] [dict get $bounded hold] \
    [dict get $bounded latest] [dict get $bounded most] [join [lmap {key value} $earliest { format "%s %.3f" $key $value }] {, }]]
