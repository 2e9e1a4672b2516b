# pastel-ppf

pastel-ppf is the point packet framer of an automotive lidar SoC. It takes 48-bit
return records from twelve receiver ports, puts them back into firing order in twelve
512x32 SRAM reorder banks, turns them into 32-bit points (range in 2 mm units and a
range-dependent reflectivity gain) and sends them to the packet DMA as 4,096-byte
payloads on a 256-bit AXI4-Stream. It is one hardened level, `pastel_ppf`, on sky130hd
at 108 MHz, with a core clock trunk feeding three regionally gated regions. Release 1.3
makes the five error counters saturate and reads revision 0x02 in `ID`, built in all
layers, with spare gates in its base layers beside the groups of registers where a later
fix in metal only is expected to land. Release 1.3 is signed off: sign-off run 18, a `make
signoff` from a clean checkout of commit 27e9342, gave SIGNOFF PASS in both modes at ss, tt
and ff. The tables below say what is met and what is open.

![routed layout of release 1.3, sign-off run 18](runs/2026-12-27-release-1.3-routed.png)

## Targets and results

Figures are from sign-off run 18, a `make signoff` from a clean checkout of commit
27e9342 (`runs/2026-12-27-all-layers.rst`), unless the row names another source.
Those marked "estimate" rest on the SRAMs' typical-only model.

| target | limit | measured | source |
|---|---|---|---|
| cells, synthesized | about 83,000 planned; at most 166,000 | 87,917 (87,929 instances with the SRAMs) | sign-off `size` |
| lanes (`LANES`) | 2 to 10, nearest 83,000 cells | 2 | first synthesis |
| commit time, rows of `min(LANES, 8)` points | at most 48 cycles | 45 | bench `workload` |
| commit time, 576 points, `(cycles - 1) * min(LANES, 8)` | at most 575 | (285 - 1) * 2 = 568 | bench `workload` |
| saturation and revision | as the specification | `saturate_late` and `saturate_drop` pass, and fail on release 1.2's RTL; `registers` reads 0x50504602 | bench, `make check-bench-fails` |
| counter proofs | proved | 7 of 7 by k-induction from the core reset: bounds, flags and exact next value of all five counters; each counter's proof fails on release 1.2's RTL | `make proofs`, `make check-proofs-fail` |
| configuration crossing proof | proved | by k-induction from the core reset: the registers that the core copies hold still from the request's toggle to the acknowledge, and no configuration write waits in a core reset; fails on release 1.3's RTL | `make proofs`, `make check-proofs-fail` |
| bench runs | all pass | 12 of 12, and all 12 on both netlists from four start states | sign-off `bench`, `gatesim` |
| line and branch coverage | at least 90% | 99.4%, 98.7% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| die area, aspect | at most 6,815,612 um2 (the freeze outline) and under 7 mm2, at most 1.3 | 6,815,612 um2 (2,640.40 x 2,581.28 um), 1.02 | sign-off `placement`, `goals` |
| starting utilization outside macros and halos | 55% | 55.1% | floorplan check |
| global route overflow | 0 before detailed routing | 1,968 (usage 53.0%) (open; 3,437 in run 15) | global route |
| router violations, DRC markers | 0 | 0, 0 | sign-off `routing`, `drc` |
| antenna, LVS | clean | pass, pass | sign-off `antenna`, `lvs` |
| setup, func, ss / tt / ff | at least 0 | +0.075 ns / +2.222 ns / +2.995 ns | sign-off `slack` |
| hold, func, ss / tt / ff | at least 0 | +0.454 ns / +0.230 ns / +0.113 ns | sign-off `slack` |
| hold, shift, ss / tt / ff | at least 0 | +0.372 ns / +0.154 ns / +0.044 ns | sign-off `slack` |
| recovery and removal | at least 0 | met at every corner (removal +0.267 ns at ff at least) | sign-off `slack` |
| slew, load and fanout | within the limits | no pin over (slew at most 0.488 ns at ss, on an SRAM address pin) | sign-off `electrical` |
| clock-pin slew at tt, port registers near the mean | 150 ps; 0.5 ns | 113 ps; core_clk port registers at most 0.152 ns and rx_clk's 0.117 ns from their mean at ss | sign-off `clocks` |
| core_clk insertion at ss / tt / ff | at most 4.5 ns | 4.047 to 4.344 ns / 2.202 to 2.407 ns / 1.439 to 1.607 ns (4.535 ns at ss with the RTL's `mux2_4` as the core clock mux) | clock report |
| core_clk skew at ss, domain / worst region | 0.6 / 0.5 ns | 0.297 / 0.297 ns (0.205 / 0.168 at tt, 0.167 / 0.134 at ff) | clock report |
| rx_clk insertion and skew at ss | 3.5 / 0.6 ns | 3.232 / 0.309 ns | clock report |
| core_clk flip-flops behind regional gates | at least 85% | 87.2% | clock report |
| power at the workload | reported | 223.9 mW (estimate) | sign-off `power` |
| static IR drop | at most 2% a rail | 1.50% (27.1 mV) (estimate) | sign-off `ir` |
| equivalence of the routed netlist | proved | proved in two steps | `make equiv` |
| scan shift through every chain | each chain at its stitched length | 24 of 24 chains, 22,690 flip-flops, on cb95ea4's routed netlist; fails on a chain one short and on a cut chain | `make scan-shift`, `make check-scan-shift-fails` |
| hand-off views | each loads | every view of `make views` loads | `make views` |
| spare gates beside the groups | the plan's minimum at every register of each group | met at every register of the nine groups; 219 logic gates within 80 um of the five error counters | `make spare-reach` (`runs/spare_reach.txt`) |
| spare cells on the grid | a general cluster within 230 um of every cell | 70 clusters of 16 cells, every cell within 169 um of one | floorplan check |
| decap cells | in every gap that takes one | 52,888 cells | route's fill step |

## Status

Release 1.3 is signed off. Sign-off run 18, a `make signoff` from a clean checkout of
commit 27e9342, ended in SIGNOFF PASS with 28 checks passed, and the clock report, the stage
table, the floorplan, spare reach, pin and route checks, the equivalence proof and the
hand-off views passed after it. It is built in all layers: synthesis reads `rtl/`, the die
stays at the freeze outline, and the base layers carry 70 general spare clusters at a pitch
of 320 um and 49 group clusters beside the error counters, the status snapshot, the register
file and the commit scheduler's and the packer's control (the plan's spare cell section,
`flow/spare_groups.tsv`). The record is `runs/2026-12-27-all-layers.rst`.

Three changes to the flow were needed for the new netlist, each found on its own run and
tabled in the record. The global placer's target density went from 0.62 to 0.58, since at
0.62 the commit scheduler's timestamp logic settled in the west band beside the receiver ports
and the global route overflowed by 35,946 tracks. Every port keeps its buffer through the
repairs of placement and the clock tree, since placement's repair had merged the buffer of
`rcv_valid[11]` into a gate on the port, which sign-off's port check failed. The core clock
mux takes the kit's `mux2_8`, since with the RTL's `mux2_4` core_clk's insertion at ss was
4.535 ns against 4.5.

Open or weak, as the plan and the design review list them: a register-file change that needs a
new `hclk` register cannot be made in metal, since every spare flip-flop is on core_clk; the
groups' minimums count gates, not flip-flops; the minimums of the groups other than the
counters come from no worked fix; and the counters' metal-only fix was not tried again on the
new base layers.

One item of the flow's own bars stays open and is listed in `signoff/pending` (row
`route_global_overflow`, which the route check excuses): the global route is 1,968 over
capacity before detailed routing, less than run 15's 3,437, most of it in the north strip and
at the banks' edges. The detailed route ends with no violations, and no sign-off check depends
on it. The group spare clusters change it by less than a changed placement moves it by itself
(2,064 without them on the same flow).

Release 1.3 was first made as a fix in metal only on release 1.2's base layers (sign-off runs
16 and 17, and four later versions of the patch), and none closed there, for want of spare
gates within reach of the counters (`runs/2026-12-26-metal-fix.rst`). Its spare plan now
puts such gates beside the counters and the other groups; the fix itself was not tried again
on the new base layers.

Flat timing across a hierarchy does not apply: pastel-ppf is one level.

## RTL freeze

The RTL of release 1.2 was frozen at commit 2b1d6c8. The freeze was reopened for release
1.3 alone, because its fix in metal only could not close (the metal-fix record): the saturating
counters and the revision (commits 77f1a98 and 541e811), and a comment of the commit scheduler
(commit 27e9342), which leaves the synthesized netlist as it was, byte for byte. Release 1.3's
RTL is frozen at commit 27e9342. Synthesis gives 87,917 cells (87,929 instances with the
twelve SRAMs) with 964,323 um2 of standard cells (the SRAMs add 3,414,462 um2), and about
1,106,411 um2 once every flip-flop is its scan twin. The die stays at the freeze outline of
2,640.40 x 2,581.28 um (6.82 mm2, under 7 mm2, aspect 1.02), which the floorplan now holds,
at 55.1% of the area outside the banks and their halos.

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
| `make bench` | the fifteen testbench runs in Verilator |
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

A clean checkout of commit 27e9342 ran `make signoff SIGNOFF_ARGS=--record` to the end
(run 18) in 89 minutes, with nothing reused from an earlier build and the landing check
running beside it on the same machine: sign-off gave SIGNOFF PASS, and the clock report, stage
table, floorplan, spare reach, pin and route checks, the equivalence proof and the hand-off
views passed after it (`runs/2026-12-27-signoff-1.3.txt`). The clone had no locked copy of the
limits beside it, so sign-off's `lock` check was not applicable there; `signoff run --only lock`
in the working tree passed on the same limits. `.ci/run` with an empty HOME passed on a fresh
clone of 41bb2e8 in 55 minutes, beside run 18, and on a fresh clone of c5361cd in 59 minutes
alone. The commits after 27e9342 change the tools'
step table, release 1.2's generated RTL difference and documents, none of which the layout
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
after SIGNOFF PASS are the project's own. While the global route overflow is listed, a `make signoff` of the current tree ends with
`make signoff: open items: route_global_overflow`, as run 18 did, after SIGNOFF PASS.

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
