# pastel-ppf

pastel-ppf is the point packet framer of an automotive lidar SoC. It takes 48-bit
return records from twelve receiver ports, puts them back into firing order in twelve
512x32 SRAM reorder banks, turns them into 32-bit points (range in 2 mm units and a
range-dependent reflectivity gain) and sends them to the packet DMA as 4,096-byte
payloads on a 256-bit AXI4-Stream. It is one hardened level, `pastel_ppf`, on sky130hd
at 108 MHz, with a core clock trunk feeding three regionally gated regions. Its base
layers carry 90 clusters of spare cells for a fix in metal only and decap cells in every
row gap that takes one. It is signed off: sign-off run 15, a `make signoff` from a clean
checkout of commit e66f71d (release 1.2), gave SIGNOFF PASS in both modes at ss, tt and
ff. The table below says what is met and what is open.

![routed layout of sign-off run 15](runs/2026-12-26-release-1.2-routed.png)

## Targets and results

Figures are from sign-off run 15, a `make signoff` from a clean checkout of commit
e66f71d (`runs/2026-12-26-spares-decap.rst`), unless the row names another source.
Those marked "estimate" rest on the SRAMs' typical-only model.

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

The block is signed off. Sign-off run 15, a `make signoff` from a clean checkout of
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

The RTL is frozen at commit 2b1d6c8, the last change under `rtl/`; after freeze an RTL
change needs a reason from a report, a review or a failing test. Synthesis gives 87,672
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
| `make synth counts` | synthesis at full size and cells by unit |
| `make place` | floorplan, power grid, scan, placement |
| `make cts` | clock trunk, sub-taps and leaves, reset and scan-mode trees, repair |
| `make global-route` | the global route, to judge a placement |
| `make route` | detailed route, the clock balanced on the extracted routes, ECO rounds in both modes, fillers |
| `make gds` | the GDS with the SRAMs merged |
| `make clock-report` | clock arrivals and skew by region at every corner and mode (`runs/clock_report.txt`) |
| `make clock-stages` | the clock paths stage by stage, with sign-off's parasitics |
| `make decap-budget` | switching charge per clock edge against the decap that the row gaps take, by floorplan area (`runs/decap_budget.txt`; see the plan's decoupling budget) |
| `make equiv` | the routed netlist proved equal to the synthesized one, and that to the RTL unit by unit |
| `make views` | the hand-off views in `build/flow/handoff/`, each loaded back (see the integration notes) |
| `make ci` | the landing checks |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command, the clock report and stage table, the project's own checks, the equivalence proof and the views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

A clean checkout of commit e66f71d ran `make signoff SIGNOFF_ARGS=--record` to the end
(run 15) in 68 minutes, with nothing reused from an earlier build: sign-off gave SIGNOFF
PASS, and the clock report, stage table, floorplan, pin and route checks, the equivalence
proof and the hand-off views passed after it. `.ci/run` with an empty HOME passed on a
fresh clone of 64f8885 in 35 minutes, beside run 15's sign-off on the same machine, and
on a fresh clone of 1d7a0a1, which adds only documents, run records and the text of the
open row in `signoff/pending`, in 30.4 minutes on its own.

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
after SIGNOFF PASS are the project's own. While the global route overflow is listed, a `make signoff` of the current tree ends with
`make signoff: open items: route_global_overflow`, as run 15 did, after SIGNOFF PASS.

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
