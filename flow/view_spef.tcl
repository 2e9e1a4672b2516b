# Parasitics of the routed pastel_ppf at one extraction corner, for the hand-off
#
# This runs in OpenROAD on the routed DEF, as the sign-off extraction does. The router's own extraction with the
# same rules gave 4% more capacitance and 3% less resistance, and read func setup at ss 0.16 ns worse than sign-off.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ROUTED_DEF)

# Via resistance by cut layer
# The technology LEF has none for the cuts, and the extraction takes them from the layers, so they are set here
# in ohms a cut, the same at every corner as in sign-off.
foreach {layer ohms} $::env(VIA_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(RCX_CORNER)
extract_parasitics -ext_model_file $::env(RCX_CORNER_RULES)
write_spef $::env(SPEF_OUT)
