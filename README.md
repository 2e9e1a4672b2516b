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
mended RTL passes its bench, proofs and models, but its layout is not closed, so it is not
signed off: the flow's layout misses setup at ss by 4.066 ns. The tables below say what is
met and what is open.

![routed layout of the mended RTL, the flow's own, not signed off](runs/2026-12-27-mends-routed.png)

## Targets and results

The column "mended RTL" is of this tree: its bench, proofs and sign-off function groups, and
the flow's own layout of commit 8019c25 with its checks and sign-off's slack, electrical and
crossing checks (run 19, `runs/2026-12-27-mends.rst`). No `make signoff` of this tree's flow was run. The column
"run 18" is release 1.3 before the mends, from a `make signoff` of a clean checkout of commit
27e9342 (`runs/2026-12-27-all-layers.rst`). Those marked "estimate" rest on the SRAMs'
typical-only model.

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
| bench runs | all pass | 18 of 18 in Verilator and in the four-state simulator; sign-off's 12 runs pass | 12 of 12, also on both netlists from four start states | `make bench`, `make bench-sim`, sign-off `bench`; `gatesim` not run on the mended RTL |
| line and branch coverage | at least 90% | 98.8%, 97.4% | 99.4%, 98.7% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| die area, aspect | at most 6,815,612 um2 (the freeze outline) and under 7 mm2, at most 1.3 | 6,815,612 um2 (2,640.40 x 2,581.28 um), 1.02 | the same | floorplan check; sign-off `placement`, `goals` in run 18 |
| starting utilization outside macros and halos | 55% | 55.1%, 67.2% placed | 55.1% | floorplan check |
| global route overflow | 0 before detailed routing | 11,169 (usage 53.4%) (open) | 1,968 (open) | global route |
| router violations | 0 | 0 | 0 | router; DRC deck not run on the mended RTL |
| setup, func, ss / ff | at least 0 | -4.066 ns / +1.686 ns (open) | +0.075 ns / +2.995 ns | the flow's route figures; sign-off `slack` in run 18 |
| hold, func, ss / ff | at least 0 | +0.443 ns / +0.133 ns | +0.454 ns / +0.113 ns | the same |
| hold, shift, tt / ff | at least 0 | +0.202 ns / +0.151 ns | +0.154 ns / +0.044 ns | the same |
| sign-off slack and electrical checks | pass | fail (open): setup at ss -3.902 ns, 33 of 46,057 endpoints, worst in `g_lane[1]`; output setup at ss -2.499 ns on `st_tdata[225]`; 7 pins over the slew limit at ss (worst 0.987 ns against 0.75) | pass | sign-off `slack`, `electrical` on the flow's layout |
| crossings | every crossing listed and of its scheme | pass, 10 of 10 | pass | sign-off `crossings` |
| core_clk insertion at ss | at most 4.5 ns | 3.996 to 4.307 ns (domain skew 0.310 ns); rx_clk 3.389 ns, skew 0.252 ns | 4.047 to 4.344 ns | clock report |
| equivalence of the routed netlist | proved | proved in two steps | proved | `make equiv` |
| scan shift through every chain | each chain at its stitched length | 24 of 24 chains, 22,702 flip-flops; fails on a chain one short and on a cut chain | not run | `make scan-shift`, `make check-scan-shift-fails` |
| hand-off views | each load | every view of `make views` loads | the same | `make views` |
| spare gates beside the groups | the plan's minimum at every register of each group | met at every register of the nine groups | met at every register of the nine groups | `make spare-reach` |
| spare cells on the grid | a general cluster within 230 um of every cell | 70 clusters of 16 cells, every cell within 170 um of one, and 43 group clusters (1,808 cells) | 70, within 169 um, and 49 group clusters (1,904 cells) | floorplan check |
| decap cells | in every gap that takes one | 54,769 cells | 52,888 cells | route's fill step |

Power, IR drop, clock-pin slew, antenna, LVS and the DRC deck were run in run 18 only
(223.9 mW and 1.50% there, both estimates, and every check clean).

## Status

The RTL mends three faults of release 1.3 and is not signed off. The mends:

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

The layout is open. The global placer puts the squeeze, the lanes and the packer at different
ends of the die from one netlist to the next, and of the thirteen placements tried for the mended
RTL none came below 6,256 tracks over capacity at the global route, against 1,968 in run 18
(the record tables them, with the patches in `runs/2026-12-27-placement-attempts/`). The flow
is kept as run 18 ran it. Its layout routes with no violations but misses setup at ss by 4.066 ns
on the lanes' and the packer's paths in the crowded east band, and both misses are listed in
`signoff/pending`. A means that fixes the units' arrangement is the next step.

One such means is kept at commit b94c1c8 and not in this tree. Its flow starts the first global
placement from release 1.3's register places (`make place-seed` there), so the units keep
release 1.3's arrangement, and aims the repairs before routing at 0.6 ns. Its layout (run 20,
and run 21, a `make signoff` of a clean checkout of b94c1c8, the same to the byte) overflows by
4,030 at the global route and misses setup at ss by 0.261 ns (146 endpoints, the commit
scheduler's retire path) and output setup by 0.130 ns on two `wave_out` bits by sign-off's
slack check; electrical, crossings, clocks, power, IR drop, antenna, routing, LVS, gate-level
simulation, mutants and equivalence pass there. Its placement fails the project's floorplan
check, since two spare clusters spread 122.1 and 43.9 um from their middles (at most 40), so the
landing check, which runs it, would fail on it. The record gives its fifteen attempts and why it
misses.

The scan shift simulation through all 24 chains is now one of the project's checks and runs in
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

A clean checkout of commit 27e9342, release 1.3 before the mends, ran `make signoff
SIGNOFF_ARGS=--record` to the end (run 18) in 89 minutes and gave SIGNOFF PASS
(`runs/2026-12-27-signoff-1.3.txt`). Run 21 is a `make signoff` of a clean checkout of b94c1c8 (see Status); no `make signoff` of this tree's flow was run, since its
layout misses setup. `.ci/run` with an empty HOME passed on fresh clones of 8019c25 in 55 minutes and of cfdcc59 in 57,
and its layout is the same to the byte as run 19's. The commits after 8019c25 change documents,
the record's patches and `signoff/pending`, whose two sign-off rows are new and whose `route_`
keys, which the route check reads, are the same. None of them is read by the layout. Commits
b5ff8a9 to b9e3cda changed the flow and a887469 takes those changes back, so the flow's files,
the RTL and the constraints are those of a010158, and `.ci/run` was not run on the commits after it.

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
after SIGNOFF PASS are the project's own. `signoff/pending` lists the misses of the mended RTL's layout, so sign-off would give SIGNOFF OPEN
for them if nothing else failed. A `make signoff` of the current tree was not run.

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
