# Power grid
#
# Sourced by the floorplan. met1 rails follow the rows, met4 straps run in the bands, channels and gaps
# (the SRAMs block met4, so the straps stop at their halos), and met5 straps cross the whole core at the
# SoC grid's pitch. Where a met5 strap crosses an SRAM it meets the macro's vccd1 and vssd1 stripes on
# met4 through via4. The met5 straps are the block's supply pins.

source $::env(FLOW_DIR)/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(MET4_WIDTH) -pitch $::env(MET4_PITCH) \
    -offset $::env(MET4_OFFSET)
add_pdn_stripe -grid core -layer met5 -width $::env(MET5_WIDTH) -pitch $::env(MET5_PITCH) \
    -offset $::env(MET5_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM banks
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(SRAM) -halo $::env(MACRO_HALO) \
    -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

pdngen
