# Gate-level netlist of a database, for the equivalence check and the hand-off

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(DATABASE)
write_verilog $::env(NETLIST_OUT)
