# Floorplan of pastel_ppf: outline, SRAM banks, keep-outs, pins, taps and the power grid

set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# Design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Banks
# Every SRAM instance is a bank, and its number comes from its wrapper, u_bank_<k> or g_port[<k>].u_bank
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {u_bank_(\d+)/|\[(\d+)\]\.u_bank/} $name -> flat generated]} {
        error "floorplan: macro $name is no bank"
    }
    dict set banks [expr {$flat ne "" ? $flat : $generated}] $inst
}
if {[dict size $banks] != 12} {
    error "floorplan: found [dict size $banks] banks, expected 12"
}
set macro_master [[dict get $banks 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set halo $::env(MACRO_HALO)
set gap $::env(COLUMN_GAP)

# Cell area as it will be placed
# Each flip-flop is counted at the area of its scan twin, which replaces it right after this step
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^sky130_fd_sc_hd__(df\w+)$} $name -> flop]} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
        if {$twin ne "NULL"} { set master $twin }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Outline
# The macros and their gaps are fixed. The bands and channels around them keep the proportions of the
# settings and are scaled together until the cells fill the target share of the area outside macros and halos.
set fixed_width [expr {3 * $macro_width + 2 * $gap}]
set fixed_height [expr {4 * $macro_height}]
set band_width [expr {$::env(WEST_BAND) + $::env(EAST_BAND)}]
set band_height [expr {$::env(NORTH_STRIP) + 2 * $::env(CHANNEL) + $::env(CENTRE_BAND) + $::env(SOUTH_STRIP)}]
set keep_out [expr {12 * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
set target [expr {$cell_area / $::env(PLACE_UTILIZATION)}]
set low 0.05
set high 10.0
for {set step 0} {$step < 60} {incr step} {
    set scale [expr {($low + $high) / 2}]
    set free [expr {($fixed_width + $scale * $band_width) * ($fixed_height + $scale * $band_height) - $keep_out}]
    if {$free > $target} { set high $scale } else { set low $scale }
}
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# The outline was frozen with the RTL, so a later netlist is held to it, and what the bands leave of it goes to
# the east band and the north strip
proc outline {scale} {
    foreach name {west east} setting {WEST_BAND EAST_BAND} {
        set ::$name [snap [expr {$scale * $::env($setting)}] $::site_width]
    }
    foreach name {south channel centre north} setting {SOUTH_STRIP CHANNEL CENTRE_BAND NORTH_STRIP} {
        set ::$name [snap [expr {$scale * $::env($setting)}] $::row_height]
    }
    set ::core_width [snap [expr {$::west + $::fixed_width + $::east}] $::site_width]
    set ::core_height [snap [expr {$::south + $::fixed_height + 2 * $::channel + $::centre + $::north}] $::row_height]
    expr {$::core_width <= $::env(FROZEN_CORE_WIDTH) && $::core_height <= $::env(FROZEN_CORE_HEIGHT)}
}
set scale $high
while {![outline $scale]} { set scale [expr {$scale - 0.0002}] }
set east [expr {$east + $::env(FROZEN_CORE_WIDTH) - $core_width}]
set north [expr {$north + $::env(FROZEN_CORE_HEIGHT) - $core_height}]
set core_width $::env(FROZEN_CORE_WIDTH)
set core_height $::env(FROZEN_CORE_HEIGHT)
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.3f mm2, aspect %.3f, bands scaled by %.3f" \
    $core_width $core_height [expr {$die_width * $die_height / 1e6}] \
    [expr {max($core_width, $core_height) / min($core_width, $core_height)}] $scale]
if {max($core_width, $core_height) > $::env(MAX_ASPECT) * min($core_width, $core_height)} {
    error "floorplan: aspect ratio over $::env(MAX_ASPECT)"
}
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Bank placement
# Bank k sits in row k / 3 from the north and column k % 3 from the west. The north block is mirrored so
# that every read edge faces the centre band or the channel of its block. On sky130 these SRAMs routed
# with their top edge about 0.8 um above a multiple of 6.9 um and overflowed at other offsets, so each
# row is lifted by up to 6.9 um to such an edge.
set row_bottom [list \
    [expr {$margin_y + $south + 3 * $macro_height + 2 * $channel + $centre}] \
    [expr {$margin_y + $south + 2 * $macro_height + $channel + $centre}] \
    [expr {$margin_y + $south + $macro_height + $channel}] \
    [expr {$margin_y + $south}]]
set row_orient {MX MX R0 R0}
dict for {index inst} $banks {
    set row [expr {$index / 3}]
    set column [expr {$index % 3}]
    set x [snap [expr {$margin_x + $west + $column * ($macro_width + $gap)}] $site_width]
    set y [lindex $row_bottom $row]
    set top [expr {$y + $macro_height}]
    set lift [expr {fmod(0.8 - fmod($top, 6.9) + 2 * 6.9, 6.9)}]
    set y [expr {round(($y + $lift) * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $row_orient $row] -exact
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo]
}

# Keep-outs
# Hard blockages fill each bank's halo. Soft blockages over the column gaps keep the global placer from
# packing logic there, so the gaps stay open for the outer rows' read data and the broadcast read address,
# while repair and legalization may still use them and the taps there stay legal.
dict for {index inst} $banks {
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / double($dbu) - $halo}]
    set lly [expr {[$box yMin] / double($dbu) - $halo}]
    set urx [expr {[$box xMax] / double($dbu) + $halo}]
    set ury [expr {[$box yMax] / double($dbu) + $halo}]
    create_blockage -region [list $llx $lly $urx $ury]
    if {$index % 3 != 2 && $gap > 2 * $halo} {
        set gap_llx $urx
        set gap_urx [expr {$urx + $gap - 2 * $halo}]
        create_blockage -region [list $gap_llx $lly $gap_urx $ury] -soft
    }
}

# Pins
source $::env(FLOW_DIR)/pins.tcl

# Taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# Power grid
source $::env(FLOW_DIR)/power_grid.tcl

# Results
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $keep_out)}]
puts [format "floorplan: %.0f um2 of cells with scan twins, %.1f%% of the area outside macros and halos" \
    $cell_area $utilization]
set figures [open $out/floorplan.json w]
puts $figures [format {{"core_width_um": %.3f, "core_height_um": %.3f, "cell_area_um2": %.1f, "utilization_pct": %.2f, "west_um": %.2f, "east_um": %.2f, "north_um": %.2f, "south_um": %.2f, "channel_um": %.2f, "centre_um": %.2f, "halo_um": %.2f, "gap_um": %.2f}} \
    $core_width $core_height $cell_area $utilization $west $east $north $south $channel $centre $halo $gap]
close $figures
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
