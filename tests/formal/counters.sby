# Saturation of the five error counters, one task a counter, run from the project root.
# The tasks ending in _base run the same proofs on release 1.2's RTL from make base-rtl.

[tasks]
late_count commit
fire_drop_count commit
timeout_count commit
forced_count commit
invalid_count top
late_step commit
invalid_step squeeze
invalid_lanes squeeze
late_count_base late_count commit base
fire_drop_count_base fire_drop_count commit base
timeout_count_base timeout_count commit base
forced_count_base forced_count commit base
invalid_count_base invalid_count top base

[options]
mode prove
multiclock on
~invalid_lanes: depth 4
invalid_lanes: depth 16
timeout 900

[engines]
smtbmc yices

[script]
read_verilog -formal -sv counter_props.sv

late_count: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv late_count.sv --top commit_sched
fire_drop_count: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv fire_drop_count.sv --top commit_sched
timeout_count: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv timeout_count.sv --top commit_sched
forced_count: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv forced_count.sv --top commit_sched
late_step: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv late_step.sv --top commit_sched
commit: prep -top commit_sched

invalid_step: read_slang rtl/pastel_pkg.sv rtl/squeeze.sv invalid_step.sv --top squeeze
invalid_lanes: read_slang rtl/pastel_pkg.sv rtl/squeeze.sv invalid_lanes.sv --top squeeze
squeeze: prep -top squeeze

# The top keeps its own logic and every unit is a black box, whose outputs become free at every
# step. The kit cells and the SRAM inside the boxed units are read as empty boxes first, because
# slang resolves every instance even in a module it does not elaborate.
top: read_verilog -lib sky130_fd_sc_hd__blackbox.v sky130_sram_2kbyte_1rw1r_32x512_8.v
top: read_slang -y rtl --libext .sv -f blackboxes.f rtl/pastel_pkg.sv rtl/pastel_ppf.sv invalid_count.sv --top pastel_ppf
top: prep -top pastel_ppf
top: cutpoint -blackbox

[files]
~base: rtl
base: rtl build/flow/base_rtl/rtl
tests/formal/counter_props.sv
late_count: tests/formal/late_count.sv
fire_drop_count: tests/formal/fire_drop_count.sv
timeout_count: tests/formal/timeout_count.sv
forced_count: tests/formal/forced_count.sv
late_step: tests/formal/late_step.sv
invalid_step: tests/formal/invalid_step.sv
invalid_lanes: tests/formal/invalid_lanes.sv
invalid_count: tests/formal/invalid_count.sv
top: tests/formal/blackboxes.f
top: ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
top: ${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
