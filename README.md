# pastel-ppf

pastel-ppf is the point packet framer of an automotive lidar SoC. It takes 48-bit
return records from twelve receiver ports, puts them back into firing order in twelve
512x32 SRAM reorder banks, turns them into 32-bit points (range in 2 mm units and a
range-dependent reflectivity gain) and sends them to the packet DMA as 4,096-byte
payloads on a 256-bit AXI4-Stream. It is one hardened level, `pastel_ppf`, on sky130hd
at 108 MHz, with a core clock trunk feeding three regionally gated regions. Release 1.3
makes the five error counters saturate and reads revision 0x02 in `ID`. It was signed off
as commit 27e9342 (sign-off run 18). The RTL here mends three faults of that release: a
sequence whose records had come but whose firing never did waited without bound while
firing paused, a core reset held a write for a cycle with no update on its way, and
`hresetn` cleared the configuration registers while the core could be copying them. The
mended RTL passes its bench, proofs and models, and its layout is signed off: run 49, `make signoff
SIGNOFF_ARGS=--record` in a clean checkout of commit d282f5e with an empty `build/`, rebuilt every
level to GDS, ECOs included, and gave SIGNOFF PASS (setup at ss +0.026 ns), with the clock report's
targets and the project's own checks met. The global route's overflow before detailed routing stays
open as a flow figure. The tables below say what is met and what is open.

![routed layout of the mended RTL (run 49, SIGNOFF PASS)](runs/2026-12-28-clean-routed.png)

## Targets and results

The column "mended RTL" is from run 49, `make signoff SIGNOFF_ARGS=--record` in a clean checkout of
commit d282f5e with an empty `build/` (`runs/2026-12-28-clean-signoff.rst`). The column "run 18" is
release 1.3 before the mends, from a `make signoff` of a clean checkout of commit 27e9342
(`runs/2026-12-27-all-layers.rst`). Those marked "estimate" rest on
the SRAMs' typical-only model.

| target | limit | mended RTL | run 18 | source |
|---|---|---|---|---|
| cells, synthesized | about 83,000 planned; at most 166,000 | 88,131 (88,143 instances with the SRAMs) | 87,917 | synthesis; sign-off `size` in run 18 |
| lanes (`LANES`) | 2 to 10, nearest 83,000 cells | 2 | 2 | first synthesis |
| commit time, rows of `min(LANES, 8)` points | at most 48 cycles | 45 | 45 | bench `workload` |
| commit time, 576 points, `(cycles - 1) * min(LANES, 8)` | at most 575 | (285 - 1) * 2 = 568 | 568 | bench `workload` |
| saturation and revision | as the specification | `saturate_late` and `saturate_drop` pass, and fail on release 1.2's RTL; `registers` reads 0x50504602 | the same | bench, `make check-bench-fails` |
| timeout start of a missing sequence, writes in a core reset | as the specification | `timeout_drop`, `timeout_pause` and `reset_write` pass, and fail on release 1.3's RTL | fail | bench, `make check-bench-fails` |
| counter proofs | proved | 7 of 7 by k-induction from the core reset; each counter's proof fails on release 1.2's RTL | 7 of 7 | `make proofs`, `make check-proofs-fail` |
| configuration crossing proof | proved | proved by k-induction: the copied registers hold still from the request's toggle to the acknowledge, and no write waits in a core reset; fails on release 1.3's RTL | fails | `make proofs`, `make check-proofs-fail` |
| bench runs | all pass | 18 of 18 in Verilator and in the four-state simulator; sign-off's 12 runs pass, also on both netlists from four start states | 12 of 12, the same | `make bench`, `make bench-sim`, sign-off `bench` and `gatesim` |
| line and branch coverage | at least 90% | 98.8%, 97.4% | 99.4%, 98.7% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| die area, aspect | at most 6,815,612 um2 (the freeze outline) and under 7 mm2, at most 1.3 | 6,815,612 um2 (2,640.40 x 2,581.28 um), 1.02 | the same | floorplan check; sign-off `placement`, `goals` in run 18 |
| starting utilization outside macros and halos | 55% | 55.1%, 67.9% placed | 55.1% | floorplan check |
| global route overflow | 0 before detailed routing | 3,898 (usage 55.2%) (open) | 1,968 (open) | global route |
| router violations, DRC deck | 0 | 0; the DRC deck clean | 0; clean | router; sign-off `drc`, `routing` |
| setup, func, ss / ff | at least 0 | +0.026 ns / +2.898 ns | +0.075 ns / +2.995 ns | sign-off `slack` |
| hold, func, ss / ff | at least 0 | +0.433 ns / +0.149 ns | +0.454 ns / +0.113 ns | the same |
| hold, shift, tt / ff | at least 0 | +0.145 ns / +0.035 ns | +0.154 ns / +0.044 ns | the same |
| sign-off slack and electrical checks | pass | pass | pass | sign-off `slack`, `electrical` |
| clock-pin slew | at most 150 ps at tt | pass | pass | sign-off `clocks` |
| crossings | every crossing listed and of its scheme | pass, 10 of 10 | pass | sign-off `crossings` |
| core_clk insertion at ss | at most 4.5 ns | 3.916 to 4.423 ns; skew 0.459 ns in the commit region, at most 0.493 ns in a region, 0.507 ns across the domain; rx_clk 3.362 ns, skew 0.296 ns; every target met at every corner in both modes (on the hand-off's parasitics) | 4.047 to 4.344 ns | clock report |
| equivalence of the routed netlist | proved | proved in two steps | proved | `make equiv`; sign-off `equiv`, `rtl` |
| scan shift through every chain | each chain at its stitched length | 24 of 24 chains, 22,702 flip-flops; the failing copies run in `make ci`, which passed on commit d282f5e | not run | `make scan-shift`, `make check-scan-shift-fails` |
| hand-off views | each load | every view of `make views` loads | the same | `make views` |
| spare gates beside the groups | the plan's minimum at every register of each group | met at every register of the nine groups | met at every register of the nine groups | `make spare-reach` |
| spare cells on the grid | a general cluster within 230 um of every cell | 70 clusters of 16 cells, every cell within 170 um of one, and 46 group clusters (1,856 cells) | 70, within 169 um, and 49 group clusters (1,904 cells) | floorplan check |
| decap cells | in every gap that takes one | 49,919 cells | 52,888 cells | route's fill step |

Power, IR drop, antenna and LVS pass in run 49 (226.1 mW, an estimate, and 1.54% of drop), as in run 18
(223.9 mW and 1.50%).

## Status

The RTL mends three faults of release 1.3, and its layout is signed off (run 49). The mends:

- The commit scheduler starts the timeout of the oldest sequence whose firing has not arrived
  once a later firing has arrived or a record of it has been accepted (a return written or a
  close). The written maps keep a flag for each slot for this. A pause in firing still retires
  nothing of which nothing has arrived.
- A write waits only while an update that the hclk side started is on its way, so a core reset,
  which clears the acknowledge, no longer holds one.
- `hresetn` no longer clears the configuration registers, the request toggle or its synchronizer.
  The registers take their reset values at the first hclk edge with no update open, read as
  their reset values until then, and a normal update sends them.

Each fault has a test that fails on release 1.3's RTL and passes on the mended RTL: the bench
runs `timeout_drop`, `timeout_pause` and `reset_write` (`make check-bench-fails`) and the
configuration crossing proof (`make check-proofs-fail`). The reference model and the Murphi
message model follow the new timeout rule, and the interface, the plan, the models document and
the design review state the mended rules (`runs/2026-12-27-mends.rst`).

The flow starts the first global placement from the
register places of release 1.3's first placement (`make place-seed`), so the units keep release
1.3's arrangement (the mends record). The spare cells are fixed in their clusters from their first
legalisation on. After the functional repair rounds on the routed layout, a core_clk register whose
input still misses setup gets a later clock through `clkbuf_4` cells on its leaf net, and the rounds
run again (useful skew; the plan, section Clock tree).

A last ECO stage (`flow/route_final.tcl`, `flow/clock_final.tcl`) then times the filled layout on
parasitics extracted as sign-off extracts them, since the place-and-route tool's own extraction reads
the retire paths later and the skew step's chains had put the commit region's latest sink 0.18 ns past
its skew target on those parasitics. It takes out the chains whose registers pass the clock report's
targets (0.02 ns inside), gives late registers one `clkbuf_2` each within them, repairs setup by sizing
and hold by padding, and fills the rows again. The clock report reads the same parasitics. Registers
that launch ten or more ends short of 0.03 ns (the four `retire_slot_q` among them) take their clock
from the net ahead of their leaf cell through a `clkbuf_2` of their own. Once routed and extracted, each
skew cell whose registers still miss takes the cell of a short list that serves them best within the
targets, each register whose output misses takes the size of its family that serves it best, and a
driver that the sizing made smaller and that breaks a slew limit takes its old cell again; after the
repair is routed and extracted, a slew step gives the driver of each net over a slew or capacitance
limit a larger size, and the rows are filled.

Run 49, `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit d282f5e beside the lock,
with an empty `build/`, rebuilt every level from synthesis to GDS, the last ECO stage included, and gave
SIGNOFF PASS: 29 checks pass, among them lock, slack (setup at ss +0.026 ns, hold +0.035 ns), electrical,
clocks, DRC, LVS, antenna, power, IR drop, gate-level simulation, mutants, equivalence and crossings. The
project's checks in the same run passed: the clock report (every target), floorplan, pins, route (with the
pending overflow row), spare reach, equivalence, the scan shift through 24 chains and the views
(`runs/2026-12-28-signoff-clean.txt`). `make signoff` ends with status 2 and `open items:
route_global_overflow`, the flow's own figure below. Every stage's netlist or DEF, the last ECO
stage's included, came out the same to the byte as in the build of the earlier sign-off runs from the
same files (the clean sign-off record), so the flow repeats itself at its fixed 8 threads.

The flow's global route overflows by 3,898; this is listed in `signoff/pending` and excused by the route
check.

The scan shift simulation through all 24 chains is one of the project's checks and runs in
`make signoff` and `make ci`. The reset crossing waiver of the core's flush and reset state
names its two destinations and passes sign-off's crossing check.

Open or weak, as the plan and the design review list them: a register-file change that needs a
new `hclk` register cannot be made in metal, since every spare flip-flop is on core_clk; the
groups' minimums count gates, not flip-flops; the minimums of the groups other than the
counters come from no worked fix; and the counters' metal-only fix was not tried again on the
new base layers. The metal-only fix's scripts are in `eco/release-1.3-metal-fix/`, outside the
build and CI, and run at commit 88216dd.

Flat timing across a hierarchy does not apply: pastel-ppf is one level.

## RTL freeze

The RTL of release 1.2 was frozen at commit 2b1d6c8. The freeze was reopened for release
1.3, whose RTL was frozen at commit 27e9342, and is reopened again for the three mends alone
(commits 6280886, 01ea251 and dd6be10).
Synthesis of the mended RTL gives 88,131 cells (88,143 instances with the twelve SRAMs) and
22,702 registers. The die stays at the freeze outline of 2,640.40 x 2,581.28 um (6.82 mm2,
under 7 mm2, aspect 1.02) at 55.1% of the area outside the banks and their halos.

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
| `make bench` | the eighteen testbench runs in Verilator (sign-off's bench takes twelve of them, three of which play two runs each in turn) |
| `make bench-sim` | the same runs in the four-state simulator |
| `make proofs` | the formal proofs that the five error counters saturate and that the configuration crossing holds the copied registers (pastel-ppf verification, Proofs) |
| `make check-proofs-fail` | the counter checks of those proofs on release 1.2's RTL and the crossing's checks on release 1.3's, each of which must end in a counterexample |
| `make model` | the Murphi models of the reorder window (outside CI; needs the Debian package rumur) |
| `make check-bench-fails` | the two saturation runs on release 1.2's RTL and the runs of the timeout start and of writes in a core reset on release 1.3's RTL, each of which must fail |
| `make base-rtl` | release 1.2's RTL, from `rtl/` and the generated difference back to it (`scripts/base_rtl_patch.sh`), checked against its checksums, for the checks that must fail on it |
| `make synth counts` | synthesis of `rtl/` at full size, and cells by unit |
| `make place` | floorplan, power grid, scan, placement |
| `make cts` | clock trunk, sub-taps and leaves, reset and scan-mode trees, repair |
| `make global-route` | the global route, to judge a placement |
| `make route` | detailed route, the clock balanced on the extracted routes, ECO rounds in both modes, fillers |
| `make gds` | the GDS of the routed layout with the SRAMs merged |
| `make spare-reach` | the spare gates within reach of each group of registers that the plan names, by kind, on the routed layout (`runs/spare_reach.txt`); fails where a group misses its minimum |
| `make clock-report` | clock arrivals and skew by region at every corner and mode (`runs/clock_report.txt`) |
| `make clock-stages` | the clock paths stage by stage, with sign-off's parasitics |
| `make decap-budget` | switching charge per clock edge against the decap that the row gaps take, by floorplan area (`runs/decap_budget.txt`; see the plan's decoupling budget) |
| `make equiv` | the routed netlist proved equal to the synthesized one, and that to the RTL unit by unit |
| `make scan-shift` | a pattern shifted through all 24 scan chains of the routed netlist in the four-state simulator, each read at `scan_out` after its length in the scan stitch's table (pastel-ppf verification, Scan shift) |
| `make check-scan-shift-fails` | the same shift on copies of the routed netlist with a chain one flip-flop short and a chain cut, each of which must fail |
| `make views` | the hand-off views in `build/flow/handoff/`, each loaded back (see the integration notes) |
| `make ci` | the landing checks |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command, the clock report and stage table, the project's own checks (floorplan, spare reach, pins, route), the equivalence proof, the scan shift and the views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

Run 49, `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit d282f5e with an empty
`build/`, took 138 minutes on 8 threads: 38 to GDS, the last ECO stage 13 of them, 80 in the sign-off
command, whose DRC deck ran through nearly all of them beside its other checks, and 21 in the project's
checks (`runs/2026-12-28-signoff-clean.txt`). A clean checkout of commit 27e9342, release 1.3 before the mends, ran the same to the end (run 18) in 89
minutes and gave SIGNOFF PASS (`runs/2026-12-27-signoff-1.3.txt`). CI's `.ci/run` passed on commit
d282f5e in 64 minutes. The commits after d282f5e change documents and run records alone, which no stage
reads.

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
after SIGNOFF PASS are the project's own. `signoff/pending` lists the flow's global route overflow alone,
so a `make signoff` of the current tree (run 49) ends with `open items: route_global_overflow` after
SIGNOFF PASS.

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

## Release 1.3

Release 1.3 is commit 27e9342, signed off by run 18. It makes the five error counters saturate
and reads revision 0x02, built in all layers with spare clusters beside the groups of registers
where a metal-only fix is expected to land (the plan's spare cell section). It was first made as
a fix in metal only on release 1.2's base layers (sign-off runs 16 and 17, and four later versions
of the patch), and none closed there, for want of spare gates within reach of the counters
(`runs/2026-12-26-metal-fix.rst`). The current tree mends three of its faults and is not a
release.

## Release 1.2

Release 1.2 is commit e66f71d, signed off by run 15. Since release 1.1 it added to the base
layers, with the RTL and the locked limits unchanged:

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
