# Gate-level netlists of the routed pastel_ppf for the hand-off

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(DATABASE)

# For LVS, with the supply pins and every physical cell
write_verilog -include_pwr_gnd $::env(LVS_NETLIST)

# For timing, without the supplies, taps and fillers. The antenna diodes stay, because they load their nets
# and the SPEF names their pins.
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(TIMING_NETLIST)
