# pastel-ppf

pastel-ppf is the point packet framer of an automotive lidar SoC. It takes 48-bit
return records from twelve receiver ports, puts them back into firing order in twelve
512x32 SRAM reorder banks, turns them into 32-bit points (range in 2 mm units and a
range-dependent reflectivity gain) and sends them to the packet DMA as 4,096-byte
payloads on a 256-bit AXI4-Stream. It is one hardened level, `pastel_ppf`, on sky130hd
at 108 MHz, with a core clock trunk feeding three regionally gated regions. Its base
layers carry 90 clusters of spare cells for a fix in metal only and decap cells in every
row gap that takes one. Release 1.2 is signed off: sign-off run 15, a `make signoff` from
a clean checkout of commit e66f71d, gave SIGNOFF PASS in both modes at ss, tt and ff.
Release 1.3, in `rtl/`, makes the five error counters saturate and reads revision 0x02 in
`ID`, as a fix in metal only on release 1.2's base layers. Its function is proved and
simulated, but its layout misses setup at ss and the slew limit, so it is not signed off
(sign-off run 17, below), and later versions of the patch found no way to close it: the
base layers hold too few spare gates within reach of the counters. The tables below say
what is met and what is open.

![routed layout of release 1.3, sign-off run 17](runs/2026-12-26-release-1.3-routed.png)

## Release 1.3: the metal-only fix

Release 1.3 makes `LATE_COUNT`, `FIRE_DROP_COUNT`, `INVALID_COUNT`, `TIMEOUT_COUNT` and
`FORCED_COUNT` stop at 0xFFFF until the core reset, keeps `BLOCK_COUNT` and
`PAYLOAD_COUNT` wrapping, and sets the revision byte of `ID` to 0x02 (pastel-ppf interface,
Registers). It is a change in metal only: the flow rebuilds release 1.2's base layers from
its RTL, and `make fix` wires spare cells of release 1.2 into them and routes the touched
nets again (the plan's section on the metal-only fix). Figures are from sign-off run 17, a
`make signoff` from a clean checkout of commit 2528682
(`runs/2026-12-26-metal-fix.rst`), unless the row names another source.

| target | limit | measured | source |
|---|---|---|---|
| saturation and revision | as the specification | `saturate_late` and `saturate_drop` pass, and fail on release 1.2's RTL; `registers` reads 0x50504602 | bench, `make check-bench-fails` |
| counter proofs | proved | 7 of 7 by k-induction from the core reset: bounds, flags and exact next value of all five counters; each counter's proof fails on release 1.2's RTL | `make proofs`, `make check-proofs-fail` |
| bench runs | all pass | 12 of 12, and all 12 on both netlists from four start states | sign-off `bench`, `gatesim` |
| line and branch coverage | at least 90% | 99.4%, 98.7% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| base layers | release 1.2's | every cell where run 15 had it | `make check-base` |
| change in metal only | no cell added, moved, resized or removed | ports, base layers, pins, pin order and outline unchanged; 121 spare cells used, the 5 flag flip-flops named after their registers | sign-off `frozen` |
| equivalence | proved | the final netlist against release 1.3's synthesis, and that against the RTL | sign-off `equiv`, `rtl`; `make equiv` |
| router violations, DRC markers, antenna, LVS | clean | 0, 0, pass, pass | sign-off `routing`, `drc`, `antenna`, `lvs` |
| setup, func, ss / tt / ff | at least 0 | **-2.726 ns** (25 endpoints, -16.83 ns in all) / +2.254 ns / +3.016 ns | sign-off `slack` (open) |
| hold, func and shift | at least 0 | func +0.414 / +0.229 / +0.126 ns, shift +0.321 / +0.068 / +0.032 ns | sign-off `slack` |
| slew and load | within the limits | **264 pins over the slew limit at ss** (worst 4.507 ns against 0.75), 12 over their load limit | sign-off `electrical` (open) |
| `ahb_hrdata[1:0]` with the revision | setup at least 0 | +0.368 ns and +0.598 ns at ss | sign-off's setup report |
| power, static IR drop | reported; at most 2% a rail | 225.4 mW, 1.46% (estimates) | sign-off `power`, `ir` |
| global route overflow | 0 before detailed routing | 3,437, as release 1.2 (open) | global route |

The five counters sit at the east edge of the centre band, where the base layers hold 10,
40 and 70 spare logic cells within 150, 300 and 500 um of them, and the fix takes 100.
Its compares therefore run up to 800 um from the counters, and its gates on their longest
paths stand 85 to 350 um off their loads (`make fix-map`):

![spare cells taken by the fix, by change](runs/2026-12-26-metal-fix-map.png)

## Targets and results of release 1.2

Figures are from sign-off run 15, a `make signoff` from a clean checkout of commit
e66f71d (`runs/2026-12-26-spares-decap.rst`), unless the row names another source.
Those marked "estimate" rest on the SRAMs' typical-only model. The bench rows count the
ten runs of release 1.2.

| target | limit | measured | source |
|---|---|---|---|
| cells, synthesized | about 83,000 planned; at most 166,000 | 87,672 (87,684 instances with the SRAMs) | sign-off `size` |
| lanes (`LANES`) | 2 to 10, nearest 83,000 cells | 2 | first synthesis |
| commit time, rows of `min(LANES, 8)` points | at most 48 cycles | 45 | bench `workload` |
| commit time, 576 points, `(cycles - 1) * min(LANES, 8)` | at most 575 | (285 - 1) * 2 = 568 | bench `workload` |
| bench runs | all pass | 10 of 10 | sign-off `bench` |
| line and branch coverage | at least 90% | 99.2%, 98.9% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| die area, aspect | at most 6,815,612 um2 (the freeze outline) and under 7 mm2, at most 1.3 | 6,815,612 um2 (2,640.40 x 2,581.28 um), 1.02 | sign-off `placement`, `goals` |
| starting utilization outside macros and halos | 55% | 55.1% | floorplan check |
| global route overflow | 0 before detailed routing | 3,437 (usage 54.7%) (open; 3,042 in run 13) | global route |
| router violations, DRC markers | 0 | 0, 0 | sign-off `routing`, `drc` |
| antenna, LVS | clean | pass, pass | sign-off `antenna`, `lvs` |
| setup, func, ss / tt / ff | at least 0 | +0.160 ns / +2.254 ns / +3.016 ns | sign-off `slack` |
| hold, func, ss / tt / ff | at least 0 | +0.414 ns / +0.229 ns / +0.122 ns | sign-off `slack` |
| hold, shift, ss / tt / ff | at least 0 | +0.323 ns / +0.070 ns / +0.033 ns | sign-off `slack` |
| recovery and removal | at least 0 | met at every corner (removal +0.214 ns at ff at least) | sign-off `slack` |
| slew, load and fanout | within the limits | no pin over (slew at most 0.503 ns at ss, on an SRAM address pin) | sign-off `electrical` |
| clock-pin slew at tt, port registers near the mean | 150 ps; 0.5 ns | 131 ps; core_clk port registers at most 0.205 ns and rx_clk's 0.138 ns from their mean at ss | sign-off `clocks` |
| core_clk insertion at ss / tt / ff | at most 4.5 ns | 4.075 to 4.360 ns / 2.186 to 2.391 ns / 1.432 to 1.591 ns (4.392 ns at ss in run 13, 4.54 ns in run 10) | clock report |
| core_clk skew at ss, domain / worst region | 0.6 / 0.5 ns | 0.285 / 0.271 ns (0.205 / 0.163 at tt, 0.159 / 0.120 at ff; 0.306 / 0.294 at ss in run 13) | clock report |
| rx_clk insertion and skew at ss | 3.5 / 0.6 ns | 3.461 / 0.260 ns (3.321 / 0.253 in run 13) | clock report |
| core_clk flip-flops behind regional gates | at least 85% | 87.2% (88.6% in run 13, before the 270 spare flip-flops on the ungated branch) | clock report |
| power at the workload | reported | 225.3 mW (estimate; 218.2 mW in run 13) | sign-off `power` |
| static IR drop | at most 2% a rail | 1.46% (26.3 mV) (estimate) | sign-off `ir` |
| equivalence of the routed netlist | proved | proved in two steps (about 25 s) | `make equiv` |
| hand-off views | each loads | every view of `make views` loads | `make views` |
| spare cells | a cluster within about 150 to 200 um of every cell | 90 clusters of 16 cells, every cell within 149 um of one | floorplan check |
| decap cells | in every gap that takes one | 50,281 cells, 449,155 um2, 1.465 nF (estimate), 23% of an edge's switching charge at 5% droop | `make decap-budget` |

## Status

Release 1.3 is not signed off, and no attempt has closed it on these base layers: its
layout misses setup at ss by 2.726 ns and the slew limit on 264 pins (sign-off run 17,
rows `pastel_ppf:slack`, `pastel_ppf:electrical` and `route_setup_slow` of
`signoff/pending`). Every other check of sign-off passed on it. Four later versions of the
patch script (section "Later attempts on the patch" of `runs/2026-12-26-metal-fix.rst`,
patches in `runs/2026-12-26-fix-attempts/`, timed by the fix step only) gained up to 1.1 ns
on the counters' own paths and met the wide compares on the global routes (attempt B), but
each left the late and invalid counts' longest paths or the slew limit open. The reason is
the spares within reach (`make fix-reach`): within 110 um of those counts the base layers
hold two clusters of ten logic gates, which their longest paths and eleven bits of the
timeout count all need. Closing release 1.3 needs the change in the base layers, or a base
with spare gates beside the counters; the plan's section on the metal-only fix says what
such a base should hold.

Release 1.2 is signed off. Sign-off run 15, a `make signoff` from a clean checkout of
commit e66f71d, ended in SIGNOFF PASS with 29 checks passed, and the clock report, the
stage table, the floorplan, pin and route checks, the equivalence proof and the hand-off
views passed after it. Since release 1.1 (run 13) the base layers hold 90 clusters of
spare cells and 50,281 decap cells. The first whole sign-off with them (run 14) failed on
an antenna at a bank address pin and on slew at receiver inputs, and the project's clock
report on it missed rx_clk's insertion. The route now keeps the nets into the SRAMs off
met4, gives held delay cells on long nets a buffer and holds the clock's cells in place
in the ECO rounds, and run 15 met every target. The record is
`runs/2026-12-26-spares-decap.rst`.

One item of the flow's own bars stays open and is listed in `signoff/pending` (row
`route_global_overflow`, which the route check excuses): the global route is 3,437 over
capacity before detailed routing (3,042 in run 13), most of it at the east end of the
north strip, where the gain table is held three times over (the register file's gain
registers, their copies in `u_cfg` and the lanes' first table cells). Placement regions
that moved the copies and table cells beside the lanes made it 21,252 to 42,167 (the
config-copies record), and a density cap over the corner 3,361. The detailed route ends
with no violations, and no sign-off check depends on it.

Flat timing across a hierarchy does not apply: pastel-ppf is one level.

## RTL freeze

The RTL of release 1.2 was frozen at commit 2b1d6c8. Release 1.3 changes it for the
saturating counters and the revision (commit 77f1a98 and the flags of commit 541e811), and
the base layers are built from release 1.2's RTL, which `make base-rtl` rebuilds from
`rtl/` and checks against its checksums. The figures below are release 1.2's. Synthesis gives 87,672
cells (87,684 instances with the twelve SRAMs) with 963,519 um2 of standard cells (the SRAMs add 3,414,462 um2), and 1,105,575 um2
once every flip-flop is its scan twin. At 55% utilization of the area outside the banks
and their halos this gives a core of 2,620.16 x 2,559.52 um and a die of 2,640.40 x
2,581.28 um, that is 6,815,612 um2 (6.82 mm2, under 7 mm2) at an aspect of 1.02 (at most
1.3).

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It needs the machine's installed tools: the sign-off command `signoff`, the tools of the
flow (synthesis, place and route, simulation and equivalence; `tools/README.rst` names
them, their versions and which one runs each step), OpenROAD, Yosys with SymbiYosys and Yices, Verilator, KLayout
and the sky130A PDK with its SRAM macros under `$PDK_ROOT`. `build/` holds every result
and is never committed. Only SIGNOFF PASS from `signoff` signs the block off.

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make proofs` | the formal proofs that the five error counters saturate (pastel-ppf verification, Proofs) |
| `make check-proofs-fail` | the counter checks of those proofs on release 1.2's RTL, each of which must end in a counterexample |
| `make model` | the Murphi models of the reorder window (outside CI; needs the Debian package rumur) |
| `make check-bench-fails` | the two saturation runs on release 1.2's RTL, which must fail |
| `make base-rtl` | release 1.2's RTL, from `rtl/` and the generated difference back to it (`scripts/base_rtl_patch.sh`), checked against its checksums |
| `make synth counts` | synthesis of the base layers' RTL at full size, and cells by unit |
| `make fix-synth` | synthesis of release 1.3's RTL, against which the fixed layout is proved |
| `make place` | floorplan, power grid, scan, placement |
| `make cts` | clock trunk, sub-taps and leaves, reset and scan-mode trees, repair |
| `make global-route` | the global route, to judge a placement |
| `make route` | detailed route, the clock balanced on the extracted routes, ECO rounds in both modes, fillers |
| `make check-base` | the rebuilt base layers' cells against release 1.2's as signed off |
| `make fix` | the metal-only fix of release 1.3 on the routed base layers, the final layout |
| `make fix-map` | where the fix's spare cells are, by change |
| `make fix-reach` | which spare clusters each counter bit of the compares can reach within the slew limit, and which the fix takes for other gates |
| `make gds` | the GDS of the final layout with the SRAMs merged |
| `make clock-report` | clock arrivals and skew by region at every corner and mode (`runs/clock_report.txt`) |
| `make clock-stages` | the clock paths stage by stage, with sign-off's parasitics |
| `make decap-budget` | switching charge per clock edge against the decap that the row gaps take, by floorplan area (`runs/decap_budget.txt`; see the plan's decoupling budget) |
| `make equiv` | the final netlist proved equal to release 1.3's synthesis, and that to the RTL unit by unit |
| `make views` | the hand-off views in `build/flow/handoff/`, each loaded back (see the integration notes) |
| `make ci` | the landing checks |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command, the clock report and stage table, the project's own checks, the equivalence proof and the views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

A clean checkout of commit 2528682 ran `make signoff SIGNOFF_ARGS=--record` to the end
(run 17) in 65 minutes, with nothing reused from an earlier build: sign-off gave SIGNOFF
OPEN with slack and electrical open, and the base check, clock report, stage table,
floorplan, pin and route checks, the equivalence proof and the hand-off views passed after
it. `.ci/run` with an empty HOME passed on a fresh clone of 86b11c5 in 41 minutes; the
commits between 2528682 and 86b11c5 change the bench's saturation runs, the proofs, the
equivalence failure check, the fix map, the fix reach report and documents, and were not
run through `make signoff`, since none changes the layout.

The recipe of `make signoff` ends with a line that says how the run ended, and with a
status to match:

| last line | recipe's status | when |
|---|---|---|
| `make signoff: clean` | 0 | sign-off gave SIGNOFF PASS, every own check passed and no item of `signoff/pending` is open |
| `make signoff: open items: KEY ...` | 2 | nothing failed, but sign-off gave SIGNOFF OPEN (keys `pastel_ppf:CHECK`) or the route check excused a miss that `signoff/pending` lists (keys `route_ITEM`) |
| `make signoff: failed` | 1 | sign-off gave SIGNOFF FAIL or ERROR, or an own check failed |

Make turns every failed recipe into an exit of its own of 2, so `make signoff` exits with 0
for a clean run and with 2 for the other two, and make's message after that line gives the
recipe's status (`Error 2` for open items, `Error 1` for a failure). The sign-off
command's own verdict line, further up, tells SIGNOFF PASS from SIGNOFF OPEN, so open items
after SIGNOFF PASS are the project's own. While release 1.3's timing and the global route overflow are listed, a `make signoff` of
the current tree ends with `make signoff: open items: pastel_ppf:slack pastel_ppf:electrical
route_global_overflow route_setup_slow`, as run 17 did, after SIGNOFF OPEN.

## Documents

- `doc/interface.rst`: ports, formats, registers, resets and the outcome wherever
  requests meet; everything needed to verify the block.
- `doc/plan.rst`: units, internal interfaces, clocks and regions, resets, floorplan and
  budgets.
- `doc/design_review.rst`: the reviews of the plan and what covers each case.
- `doc/models.rst`: the Murphi models of the reorder window and what they found.
- `doc/verification.rst`: the reference model, the testbench and its runs.
- `doc/integration.rst`: the hand-off views, pin order, supply feed points, clock latencies,
  port budgets, resets and scan for the SoC.
- `runs/`: the table of runs and a record of each run that decided something.

## Release 1.2

Release 1.2 is commit e66f71d, signed off by run 15; the commits after it change only
documents and run records. Since release 1.1 it adds to the base layers, with the RTL and the locked limits
unchanged:

- 90 clusters of spare cells (a tie cell, inverters, buffers, NAND2, NOR2, AND2, OR2, XOR2,
  a mux and the three scan flip-flop kinds), one in every piece of the standard-cell areas
  of at most 240 um a side, so that every cell has one within 149 um; the flip-flops are
  clocked from the ungated core_clk branch. The plan derives them, and `make views` writes
  their list (`pastel_ppf_spares.tsv`), which the integration notes describe.
- decap cells in every row gap of three sites or more, 1.465 nF in all, which the plan's
  decoupling budget sets against each area's switching charge.
- route changes found by run 14: nets into the SRAMs off met4, a buffer beside each held
  delay cell on a long net, and the clock's cells held in place from the ECO rounds on.

The spare flip-flops cost about 7 mW of clock power (225.3 mW against 218.2 mW, estimates),
and the worst shift-mode hold is +0.033 ns at ff against +0.087 ns.

## Release 1.1

Release 1.1 is commit b8619c9, signed off by run 13, with the same hand-off views (GDS,
routed database and DEF, abstract LEF, netlists for LVS and timing, SPEF at three
corners, an SDC for each mode and Liberty models for each mode and corner) from
`make views` in `build/flow/handoff/`, which the integration notes describe with the clock
latencies, port budgets, supply feed points, resets and scan. Release 1.0 (commit d5fb4e9,
sign-off run 10) was not signed off.
