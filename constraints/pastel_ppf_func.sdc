# pastel_ppf functional mode

# Clocks
create_clock -name core_clk -period 9.259 [get_ports core_clk]
create_clock -name rx_clk -period 12.5 [get_ports rx_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -setup 0.38 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk rx_clk hclk}]

# Mode
# Scan controls are held low, so the clock muxes pass the functional clocks and the flip-flops take their data inputs
set_case_analysis 0 [get_ports scan_mode]
# The layout flow sets scan_en_free, which leaves scan_en open so that repair also sees the shift paths from each
# flip-flop to the next in its chain and pads them for hold
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Receiver ports
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 5.0 [get_ports {rcv_data[*] rcv_valid[*]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {rcv_data[*] rcv_valid[*]}]
set_output_delay {*}$rx_outside -max 5.0 [get_ports {rcv_ready[*]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {rcv_ready[*]}]

# Firing port
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.0 [get_ports {fire_valid fire_seq[*] fire_time[*] fire_azimuth[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {fire_valid fire_seq[*] fire_time[*] fire_azimuth[*]}]

# Stream
set_input_delay {*}$core_outside -max 4.6 [get_ports st_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports st_tready]
set_output_delay {*}$core_outside -max 4.6 [get_ports {st_tdata[*] st_tvalid st_tlast}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {st_tdata[*] st_tvalid st_tlast}]

# Pass-through bus
set_input_delay {*}$core_outside -max 4.2 [get_ports {wave_in_data[*] wave_in_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {wave_in_data[*] wave_in_valid}]
set_output_delay {*}$core_outside -max 4.2 [get_ports {wave_out_data[*] wave_out_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {wave_out_data[*] wave_out_valid}]

# AHB-Lite
# hresetn is released synchronously to hclk, as AMBA defines, so it is timed as an input of the bus and gets
# recovery and removal checks at the AHB registers
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max 11.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 11.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Asynchronous resets
# core_rst_n and rx_rst_n are asserted at any time and released through a reset synchronizer in each domain, so
# only the wire to the first stages is bounded, to one core_clk period, and hold is not checked
set_max_delay 9.259 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# Clock domain crossings
# The three functional clocks are mutually asynchronous and every crossing goes through a synchronizer or is
# qualified by one. The wires are bounded to one core_clk period so that qualified data settles before its
# select, and hold is not checked because the phase between the clocks is arbitrary.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Read pointers and the core reset state going back to the port fronts
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Configuration requests with their held data
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Status snapshots with their held data
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Scan ports
# The chains shift only in the scan shift mode, which times these ports against scan_clk. Here the inputs are held
# to the same bound as the asynchronous inputs, and hold is not checked, because nothing samples them. The
# outputs need nothing: each leaves through a gate that scan_mode holds at 0.
set_max_delay 9.259 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
