# Configuration crossing, run from the project root

[tasks]
config_window
config_window_release13 release13

# Release 1.3's counterexample is reached at step 12 of the base case.
[options]
mode prove
multiclock on
~release13: depth 4
release13: depth 16
timeout 900

[engines]
smtbmc yices

[script]
read_verilog -formal -sv crossing_props.sv

# The top keeps the register file and cfg_sync, and every other unit is a black box whose outputs
# become free at every step, the clocks and resets among them. The kit cells and the SRAM inside
# the boxed units are read as empty boxes first, because slang resolves every instance even in a
# module it does not elaborate. Release 1.3 lacks registers that the handshake invariants name, so
# its task runs the checks alone.
read_verilog -lib sky130_fd_sc_hd__blackbox.v sky130_sram_2kbyte_1rw1r_32x512_8.v
~release13: read_slang -y rtl --libext .sv -f crossing_blackboxes.f rtl/pastel_pkg.sv rtl/pastel_ppf.sv edge_count.sv config_window.sv config_handshake.sv --top pastel_ppf
release13: read_slang -y rtl --libext .sv -f crossing_blackboxes.f rtl/pastel_pkg.sv rtl/pastel_ppf.sv edge_count.sv config_window.sv --top pastel_ppf
prep -top pastel_ppf
cutpoint -blackbox

[files]
~release13: rtl
release13: rtl build/flow/release_1.3_rtl/rtl
tests/formal/crossing_props.sv
tests/formal/edge_count.sv
tests/formal/config_window.sv
~release13: tests/formal/config_handshake.sv
tests/formal/crossing_blackboxes.f
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
