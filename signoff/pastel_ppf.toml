# pastel_ppf sign-off configuration: the implementation's paths and lists
include = "signoff/pastel_ppf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/pastel_ppf.v"
def = "build/flow/place/2_place.def"

[[mode]]
name = "func"
sdc = ["constraints/pastel_ppf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pastel_ppf_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# hresetn is released synchronously to hclk (AMBA), so it gets the AHB budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.macro_pin]]
name = ["*u_bank/u_sram/addr0*", "*u_bank/u_sram/addr1*", "*u_bank/u_sram/wmask0*"]
reason = "the SRAM's Liberty sets a 0.04 ns slew limit on its address and mask pins that no cell of the kit meets; they are held to the SDC's limit"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis, and the RTL ties the scan outputs low"
