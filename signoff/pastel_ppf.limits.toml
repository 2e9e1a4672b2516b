# pastel_ppf: the specification's limits for the one hardened level

kind = "block"
kit = "sky130hd"

# about 83,000 cells planned; synthesis settings alone move the count by half
cells = 166000

[limits]
ir_drop_pct = 2

[routing]
# met5 belongs to the SoC grid
top_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[timing]
# crossings and asynchronous inputs, at most one core_clk period
max_delay_ns = 9.259

# clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# no setup figure is given for scan_clk; the slowest functional clock's is taken
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# ports in functional mode

[[timing.port]]
name = "rcv_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "fire_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "wave_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# every port in scan shift, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# throughput, from the testbench's workload run

[[goal]]
figure = "bench_lanes"
min = 2
max = 10

[[goal]]
figure = "bench_row_slot_cycles"
max = 48

# ceil(576 / lanes) cycles when every channel of every port has three returns;
# the stream carries eight points a beat, so lanes beyond eight add no rate
[[goal]]
figure = "full_slot_bound"
value = "(bench_full_slot_cycles - 1) * min(bench_lanes, 8)"
max = 575

# outline, at RTL freeze: 55% utilization of the area outside the banks and halos

[[goal]]
figure = "die_area_um2"
max = 6815612

[[goal]]
figure = "die_aspect"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.3
