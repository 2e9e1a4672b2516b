# Flow settings by stage

# Run
# One run uses eight threads, pinned so that results repeat
THREADS := 8
DESIGN := pastel_ppf
BUILD := build/flow

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
KIT_CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LEF := $(BUILD)/views/sky130_fd_sc_hd_merged.lef
RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
KIT_SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_LIB := $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(BUILD)/views/$(SRAM).lef

# Constraints
FUNC_SDC := constraints/pastel_ppf_func.sdc
SHIFT_SDC := constraints/pastel_ppf_shift.sdc

# Synthesis
# Enable flip-flops are barred because their scan twins cost twice the setup of the plain ones, and latches
# because the design has none
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* \
	sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrbn* sky130_fd_sc_hd__dlrbp*
KEEP_MODULES := port_front ingress_writer written_map bank_ram firing_table commit_sched squeeze point_lane \
	packer crc32_256 ahb_regs cfg_sync reset_ctrl wave_pipe clock_gate clock_mux reset_sync sync_2ff
RESETS := core_rst_n rx_rst_n hresetn

# Floorplan
# Bands, strips and channels in um before scaling; the floorplan scales them together to the placement
# utilization below. Each bank keeps a halo of MACRO_HALO um that only wires use, for the ways into its pins
# and along its edges, and the column gaps are two halos wide, so they carry wires alone. The centre band
# takes the largest share, since the capture, commit, maps, squeeze, lanes and packer all sit there.
PLACE_UTILIZATION := 0.55
MAX_ASPECT := 1.3
# The core of the freeze outline, whose die is the limit's 6,815,612 um2
FROZEN_CORE_WIDTH := 2620.16
FROZEN_CORE_HEIGHT := 2559.52
WEST_BAND := 200
EAST_BAND := 150
NORTH_STRIP := 100
SOUTH_STRIP := 80
CHANNEL := 110
CENTRE_BAND := 400
COLUMN_GAP := 90
MACRO_HALO := 45
CORE_MARGIN := 10
TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE := 14
PIN_LAYER_WEST_EAST := met3
PIN_LAYER_NORTH_SOUTH := met2

# Power grid
# met5 at the SoC grid's pitch, each net every 54.4 um; met4 in the bands, channels and gaps
MET5_WIDTH := 3.2
MET5_PITCH := 54.4
MET5_OFFSET := 13.6
MET4_WIDTH := 1.6
MET4_PITCH := 27.14
MET4_OFFSET := 13.57
# The SRAM's Liberty charges about 3 mW for each clocked port at 108 MHz and the specification adds 4 mW
SRAM_POWER_W := 0.010
SUPPLY_VOLTS := 1.8

# Routing
MIN_ROUTING_LAYER := met1
MAX_ROUTING_LAYER := met4

# Placement
# The global placer's target density sits just above the 55% utilization. At 0.62, release 1.3's netlist had the
# commit scheduler's timestamp logic packed into the west band beside the receiver ports, and the global route
# overflowed there by 36,000 tracks; at 0.58 the cells spread over the bands.
PLACE_DENSITY := 0.58
PLACE_PADDING := 0
PLACE_SEED := 1
SLEW_MARGIN := 10
CAP_MARGIN := 10
PLACE_SETUP_MARGIN := 0.1
DONT_USE_PLACE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* \
	sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrbn* sky130_fd_sc_hd__dlrbp*
# Spare cells
# A coarse grid of clusters, one for each area of at most SPARE_PITCH um square, so that every cell has one within
# SPARE_REACH um (half the square's diagonal), and clusters of GROUP_SPARE_CELLS beside the groups of registers in
# SPARE_GROUPS, placed until each register of a group has its minimum within the group's radius less
# SPARE_GROUP_MARGIN um; the plan derives the pitch, the groups and the contents
SPARE_PITCH := 320
SPARE_REACH := 230
SPARE_CELLS := sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_2 \
	sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 \
	sky130_fd_sc_hd__and2_2 sky130_fd_sc_hd__or2_2 sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__mux2_2 \
	sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__sdfstp_1
SPARE_GROUPS := flow/spare_groups.tsv
SPARE_GROUP_MARGIN := 20
GROUP_SPARE_CELLS := sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_2 \
	sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 \
	sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__and2_2 sky130_fd_sc_hd__and2_2 \
	sky130_fd_sc_hd__or2_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__sdfrtp_1
PICTURE_WIDTH := 900
PICTURE_RENDER_WIDTH := 2400

# Clock tree
# The trunk and the scan clock run on met3 and met4 under a rule of double width and spacing, with a buffer at
# most TRUNK_STEP um apart, in pairs of inverters where the chain allows. Each region's sinks are split into groups of about TAP_SINKS under one sub-tap, each
# within one band or column and about TAP_REACH um across, and each group into parts of at most LEAF_SINKS and
# about LEAF_REACH um across under one leaf buffer. Fan buffers at a tap drive at most FAN_LOADS chain heads each, and a trunk repeater at most
# TRUNK_LOADS ways on.
CLOCK_LAYERS := met3-met4
CLOCK_LAYERS_NDR := met3:met4
CORE_CLOCK_MUX := sky130_fd_sc_hd__mux2_8
TRUNK_BUFFER := sky130_fd_sc_hd__clkbuf_16
TRUNK_INVERTER := sky130_fd_sc_hd__clkinv_16
TRUNK_STEP := 1000
TAP_SINKS := 150
TAP_REACH := 500
LEAF_SINKS := 24
LEAF_REACH := 150
LEAF_BUFFER := sky130_fd_sc_hd__clkbuf_16
BRANCH_LOADS := 4
FAN_LOADS := 6
TRUNK_LOADS := 2
# Loads and reach in um of each leaf buffer of the reset and scan mode trees, and their buffer spacing in um
RESET_LOADS := 60
RESET_REACH := 300
RESET_STEP := 500
TREE_BUFFERS := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
TREE_MAX_SLEW := 0.18
TREE_MAX_SKEW := 0.25
# Delay cells that line up the sub-taps and the scan clock, coarse then fine, with their delays at the slow corner
BALANCE_CELLS := sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_2
BALANCE_COARSE := 0.96
BALANCE_FINE := 0.19
BALANCE_ROUNDS := 4
# Rounds of the balance on the extracted routes, each placed, routed and extracted again
BALANCE_ROUTED_ROUNDS := 3
CLOCK_SETUP_MARGIN := 0.05
HOLD_MARGIN := 0.1

# Routing
# Share of each layer's capacity, met1 to met4, that the global router leaves to the detailed router
ROUTE_ADJUSTMENTS := 0.3 0.2 0.1 0.05
DIODE_CELL := sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN := 30
ROUTE_ITERATIONS := 30
# Nets into the SRAMs' pins, held off met4 for the antenna rule of their inputs
SRAM_NET_LAYERS := met1-met3
# Buffer put beside a held delay cell that drives a long net
DRIVE_BUFFER := sky130_fd_sc_hd__buf_4
# Decap cells go into every gap of three sites or more, largest first, and fill_1 and fill_2 into what is left.
# The filler step takes the widest cell that fits, so fill_4 and fill_8, as wide as decap_4 and decap_8, are
# left out. The plan derives what the decap covers.
DECAP_CELLS := sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
	sky130_fd_sc_hd__decap_3
FILL_CELLS := sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
# Extraction of the routed layout by the kit's rules at their worst and best corners, with the kit's typical
# contact resistance for each cut (rcl1 and rcvia to rcvia4 of its ngspice r+c models), in ohms a cut. The
# setup and slew rounds extract at the slow corner's rules, and the shift mode's hold rounds at their own corner's.
# The platform's own rules read setup 0.34 ns better than sign-off's extraction on the same layout.
KIT_RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RCX_RULES_SLOW := $(KIT_RCX_RULES).max.calibre
RCX_RULES_TYPICAL := $(KIT_RCX_RULES).nom.calibre
RCX_RULES_FAST := $(KIT_RCX_RULES).min.calibre
VIA_OHMS := mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# ECO
# Rounds of repair on the extracted routed layout, and the slack they aim for
ECO_ROUNDS := 5
# The flow's extraction reads setup about 0.06 ns better than sign-off's with the same rules
ECO_SETUP_MARGIN := 0.1
ECO_HOLD_MARGIN := 0.02
# Corners of the shift mode's hold rounds, in order, and the hold slack they aim for. The port budgets in shift
# count from the register nearest the mean arrival, which the flow picks on its own extraction, and sign-off's
# choice read the receiver inputs' hold up to 0.11 ns worse than the flow.
SHIFT_CORNERS := fast typical
SHIFT_HOLD_MARGIN := 0.15
# The flow's extraction reads slews at the slow corner up to 14% under the sign-off extraction's, so the routed
# repair aims 20% under the slew limit
ECO_SLEW_MARGIN := 20

# Useful skew
# After the functional ECO rounds, a core_clk register whose input still misses setup by m gets its clock up to
# m + SKEW_TARGET ns later, in steps of one SKEW_CELL (SKEW_STEP ns at the slow corner, SKEW_HOLD_SHARE of that at
# the fast one), at most SKEW_SINKS registers a chain and SKEW_MAX ns a register, while each path it launches keeps
# SKEW_KEEP ns (flow/clock_skew.tcl). Its clock stays within SKEW_LATEST ns at ss, and within SKEW_REGION_SPREAD and
# SKEW_DOMAIN_SPREAD ns of the earliest sink of its region and of core_clk, 0.1 and 0.05 ns inside the clock report's
# targets of 4.5, 0.5 and 0.6 ns. With the latest sink's arrival as the bound instead, run 22's skew moved 155 of
# 500 late registers, 349 were held by that bound, and sign-off's setup at ss missed by 0.080 ns on the retire
# paths. SKEW_MAX := 0 leaves the clocks as the balance left them.
# Run 25's chains of clkbuf_2 cells, eight registers a chain, left 244 ps of slew on 120 clock pins at tt against
# sign-off's 150 ps; a clkbuf_4 for at most four registers gave run 27 no pin over (sign-off's clocks check)
SKEW_CELL := sky130_fd_sc_hd__clkbuf_4
SKEW_STEP := 0.19
SKEW_HOLD_SHARE := 0.45
SKEW_TARGET := 0.1
SKEW_KEEP := 0.3
SKEW_MAX := 0.6
SKEW_SINKS := 4
SKEW_LATEST := 4.4
SKEW_REGION_SPREAD := 0.45
SKEW_DOMAIN_SPREAD := 0.55

# Last ECO on parasitics extracted as sign-off extracts them (flow/route_final.tcl): the setup slack aimed for at
# ss, and the hold slack below which an end is padded at ff. The place-and-route tool's timer read run 25's worst
# setup end at ss 0.065 ns worse than sign-off on sign-off's own parasitics, so the aim is a little above zero;
# 0.05 ns ended 0.006 ns better than 0.03 on the same layout (runs 46 and 47 of the last-ECO record).
FINAL_SETUP_MARGIN := 0.05
FINAL_HOLD_MARGIN := 0.02
# The clock targets of the clock report (core_clk insertion at most 4.5 ns, skew 0.5 ns in a region and 0.6 ns
# across the domain), FINAL_CLOCK_MARGIN inside them, bound each sink's latest arrival at ss in the last ECO
# (flow/clock_final.tcl). A register that misses FINAL_SKEW_AIM ns of setup gets one FINAL_SKEW_CELL into its
# clock pin alone, taken as FINAL_SKEW_DELAY ns at ss, if its launched paths keep FINAL_SKEW_KEEP ns.
FINAL_CLOCK_LATEST := 4.5
FINAL_REGION_SPREAD := 0.5
FINAL_DOMAIN_SPREAD := 0.6
FINAL_CLOCK_MARGIN := 0.02
FINAL_SKEW_CELL := sky130_fd_sc_hd__clkbuf_2
FINAL_SKEW_DELAY := 0.24
FINAL_SKEW_AIM := 0.03
FINAL_SKEW_KEEP := 0.05
# A register that launches at least FINAL_EARLY_ENDS missing paths may take its clock from the net ahead of its
# leaf cell through a FINAL_SKEW_CELL of its own, taken as fast as FINAL_EARLY_LEAST ns against the clock targets
FINAL_EARLY_LEAST := 0.18
FINAL_EARLY_ENDS := 10
# Once routed and timed, a skew cell of this stage whose registers miss their aim may take another of these cells
# (same pins); a new or swapped cell that the legalisation puts over FINAL_SWAP_REACH um away is taken back
FINAL_SWAP_CELLS := sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 \
	sky130_fd_sc_hd__clkdlybuf4s25_2
FINAL_SWAP_REACH := 100

# GDS
KIT_CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
KIT_SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
LAYER_TECH := $(PLATFORM_DIR)/sky130hd.lyt
