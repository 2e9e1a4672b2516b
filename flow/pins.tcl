# Pin placement by edge, in the order of the plan
#
# Sourced by the floorplan after the banks are placed. It reads the band sizes of the floorplan and
# spreads each group of pins evenly over its stretch of the edge; place_pin moves each to the nearest
# free track on the die edge.

proc bus_bits {pattern {order descending}} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[string match $pattern $name]} {
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} { error "pins: no port matches $pattern" }
    set sorted [lsort -integer -index 0 -[string map {ascending increasing descending decreasing} $order] $bits]
    return [lmap bit $sorted { lindex $bit 1 }]
}

proc spread {names edge from to layer} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set track [expr {$edge in {west east} ? 0.68 : 0.46}]

    # A stretch too short for three tracks a pin grows about its middle
    if {abs($step) < 3 * $track} {
        set middle [expr {($from + $to) / 2.0}]
        set step [expr {($to > $from ? 3 : -3) * $track}]
        set from [expr {$middle - $step * $count / 2.0}]
        puts "pins: $count pins on $edge widened to [expr {abs($step) * $count}] um about $middle"
    }
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_width [expr {[$die xMax] / double($dbu)}]
    set die_height [expr {[$die yMax] / double($dbu)}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set centre_bottom [expr {$margin_y + $south + 2 * $macro_height + $channel}]
set centre_top [expr {$centre_bottom + $centre}]
set middle_x [expr {$die_width / 2}]
set horizontal_layer $::env(PIN_LAYER_WEST_EAST)
set vertical_layer $::env(PIN_LAYER_NORTH_SOUTH)

# West: receiver ports 0 to 5 above the centre band and 6 to 11 below it, north to south
foreach {first last from to} [list 0 5 $core_top $centre_top 6 11 $centre_bottom $core_bottom] {
    set names {}
    for {set port $first} {$port <= $last} {incr port} {
        lappend names "rcv_valid\[$port\]"
        for {set bit [expr {48 * $port + 47}]} {$bit >= 48 * $port} {incr bit -1} {
            lappend names "rcv_data\[$bit\]"
        }
        lappend names "rcv_ready\[$port\]"
    }
    spread $names west $from $to $horizontal_layer
}

# West: the pass-through input in the centre band, with rx_clk and rx_rst_n in its middle
set wave_in [concat wave_in_valid [bus_bits wave_in_data*]]
set half [expr {[llength $wave_in] / 2}]
set names [concat [lrange $wave_in 0 [expr {$half - 1}]] rx_clk rx_rst_n [lrange $wave_in $half end]]
spread $names west $centre_top $centre_bottom $horizontal_layer

# East: the stream around the centre band and the pass-through output inside it
set stream_data [bus_bits st_tdata*]
set stream_span [expr {4 * 0.68 * 140}]
spread [concat st_tready st_tvalid st_tlast [lrange $stream_data 0 127]] east \
    [expr {$centre_top + $stream_span}] $centre_top $horizontal_layer
spread [concat wave_out_valid [bus_bits wave_out_data*]] east $centre_top $centre_bottom $horizontal_layer
spread [lrange $stream_data 128 end] east $centre_bottom [expr {$centre_bottom - $stream_span}] $horizontal_layer

# North: AHB-Lite with hclk and hresetn to the west of core_clk, which sits at the middle, and the
# firing port with core_rst_n to the east
set north_pitch [expr {8 * 0.46}]
set ahb [concat ahb_hsel [bus_bits ahb_htrans*] ahb_hwrite [bus_bits ahb_hsize*] [bus_bits ahb_haddr*] \
    [bus_bits ahb_hwdata*] ahb_hready ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata*] hclk hresetn]
spread $ahb north [expr {$middle_x - $north_pitch * ([llength $ahb] + 1)}] [expr {$middle_x - $north_pitch}] \
    $vertical_layer
place_pin -pin_name core_clk -layer $vertical_layer -location [list $middle_x $die_height] -force_to_die_boundary
set firing [concat core_rst_n fire_valid [bus_bits fire_seq*] [bus_bits fire_azimuth*] [bus_bits fire_time*]]
spread $firing north [expr {$middle_x + $north_pitch}] [expr {$middle_x + $north_pitch * ([llength $firing] + 1)}] \
    $vertical_layer

# South: one scan chain's input and output side by side, with the scan controls and scan_clk in the middle
set names {}
for {set chain 0} {$chain < 24} {incr chain} {
    if {$chain == 12} { lappend names scan_mode scan_en scan_clk }
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $names south $margin_x [expr {$margin_x + $core_width}] $vertical_layer

# Every port must have a place
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$term getName] was not placed"
    }
}
