# Saturation of the five error counters, one task a counter, run from the project root.
# The counter proofs also assert the next count and that each flag agrees with its count, and
# start from the core reset. The tasks ending in _base run the counter checks alone on release
# 1.2's RTL from make base-rtl. That RTL has no flags, and its wrap lies 65,536 counts past a
# reset, so these tasks start from a free state.

[tasks]
late_count late commit
fire_drop_count fire_drop commit
timeout_count timeout commit
forced_count forced commit
invalid_count invalid top
late_step commit
invalid_step squeeze
invalid_lanes squeeze
late_count_base late commit base
fire_drop_count_base fire_drop commit base
timeout_count_base timeout commit base
forced_count_base forced commit base
invalid_count_base invalid top base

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

late_count: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv late_count.sv late_full.sv --top commit_sched
fire_drop_count: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv fire_drop_count.sv fire_drop_full.sv --top commit_sched
timeout_count: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv timeout_count.sv timeout_full.sv --top commit_sched
forced_count: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv forced_count.sv forced_full.sv --top commit_sched
late_count_base: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv late_count.sv --top commit_sched
fire_drop_count_base: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv fire_drop_count.sv --top commit_sched
timeout_count_base: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv timeout_count.sv --top commit_sched
forced_count_base: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv forced_count.sv --top commit_sched
late_step: read_slang rtl/pastel_pkg.sv rtl/commit_sched.sv late_step.sv --top commit_sched
commit: prep -top commit_sched

invalid_step: read_slang rtl/pastel_pkg.sv rtl/squeeze.sv invalid_step.sv --top squeeze
invalid_lanes: read_slang rtl/pastel_pkg.sv rtl/squeeze.sv invalid_lanes.sv --top squeeze
squeeze: prep -top squeeze

# The top keeps its own logic and every unit is a black box, whose outputs become free at every
# step. The kit cells and the SRAM inside the boxed units are read as empty boxes first, because
# slang resolves every instance even in a module it does not elaborate.
top: read_verilog -lib sky130_fd_sc_hd__blackbox.v sky130_sram_2kbyte_1rw1r_32x512_8.v
invalid_count: read_slang -y rtl --libext .sv -f blackboxes.f rtl/pastel_pkg.sv rtl/pastel_ppf.sv invalid_count.sv invalid_full.sv --top pastel_ppf
invalid_count_base: read_slang -y rtl --libext .sv -f blackboxes.f rtl/pastel_pkg.sv rtl/pastel_ppf.sv invalid_count.sv --top pastel_ppf
top: prep -top pastel_ppf
top: cutpoint -blackbox

[files]
~base: rtl
base: rtl build/flow/base_rtl/rtl
tests/formal/counter_props.sv
late: tests/formal/late_count.sv
fire_drop: tests/formal/fire_drop_count.sv
timeout: tests/formal/timeout_count.sv
forced: tests/formal/forced_count.sv
invalid: tests/formal/invalid_count.sv
late_count: tests/formal/late_full.sv
fire_drop_count: tests/formal/fire_drop_full.sv
timeout_count: tests/formal/timeout_full.sv
forced_count: tests/formal/forced_full.sv
invalid_count: tests/formal/invalid_full.sv
late_step: tests/formal/late_step.sv
invalid_step: tests/formal/invalid_step.sv
invalid_lanes: tests/formal/invalid_lanes.sv
top: tests/formal/blackboxes.f
top: ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
top: ${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
