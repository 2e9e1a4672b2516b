# Liberty model of the routed pastel_ppf at one mode and corner, for the hand-off

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

write_timing_model -library_name $::env(MODEL_NAME) -cell_name $::env(DESIGN) $::env(MODEL_OUT)
