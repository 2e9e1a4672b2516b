# Static drop of the power grid on the placed design, fed at the ends of the met5 straps
#
# Every SRAM is taken at the 10 mW that the grid is sized for. The logic is at the typical corner with
# the timer's default activity and estimated wires, so the figures are an estimate for sizing the grid.

set out $::env(STAGE_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(TYPICAL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $out/2_place.def
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
estimate_parasitics -placement
report_power -digits 4 > $out/power.txt

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(SRAM_POWER_W)
    }
}
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -vsrc $out/VDD.vsrc -voltage_file $out/VDD_voltage.csv
analyze_power_grid -net VSS -vsrc $out/VSS.vsrc -voltage_file $out/VSS_voltage.csv
