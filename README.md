# pastel-ppf

pastel-ppf is the point packet framer of an automotive lidar SoC. It takes 48-bit
return records from twelve receiver ports, puts them back into firing order in twelve
512x32 SRAM reorder banks, turns them into 32-bit points (range in 2 mm units and a
range-dependent reflectivity gain) and sends them to the packet DMA as 4,096-byte
payloads on a 256-bit AXI4-Stream. It is one hardened level, `pastel_ppf`, on sky130hd
at 108 MHz, with a core clock trunk feeding three regionally gated regions. It is not
signed off: the table below says what is met and what is open.

![routed layout of sign-off run 10](runs/2026-12-26-release-routed.png)

## Targets and results

Figures are from sign-off run 10, a `make signoff` from a clean checkout of commit
d5fb4e9 (`runs/2026-12-26-clock-closure.rst`), unless the row names another source.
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
| global route overflow | 0 before detailed routing | 3,493 (usage 54.2%) (open) | global route |
| router violations, DRC markers | 0 | 0, 0 | sign-off `routing`, `drc` |
| antenna, LVS | clean | pass, pass | sign-off `antenna`, `lvs` |
| setup, func, ss / tt / ff | at least 0 | -0.031 ns (one endpoint) / +2.175 ns / +2.962 ns | sign-off `slack` |
| hold, func, worst corner | at least 0 | +0.129 ns | sign-off `slack` |
| hold, shift, ss / tt / ff | at least 0 | +0.290 ns / +0.049 ns / -0.016 ns (one endpoint) | sign-off `slack` |
| recovery and removal | at least 0 | met at every corner | sign-off `slack` |
| slew, load and fanout | within the limits | 4 pins over 0.75 ns at ss (up to 0.846 ns), all on the net to `scan_out[9]` | sign-off `electrical` |
| clock-pin slew at tt, port registers near the mean | 150 ps | 120 ps; core_clk port registers up to 0.553 ns from their mean at ss against 0.5 | sign-off `clocks` |
| core_clk insertion at ss / tt / ff | at most 4.5 ns | 3.63 to 4.54 ns / 1.98 to 2.49 ns / 1.29 to 1.64 ns (was 5.56 ns at ss in run 7) | clock report |
| core_clk skew at ss, domain / worst region | 0.6 / 0.5 ns | 0.914 / 0.853 ns (met at tt and ff) | clock report |
| rx_clk insertion and skew at ss | 3.5 / 0.6 ns | 3.57 / 0.59 ns (met at tt and ff; was 4.69 / 0.52 at ss) | clock report |
| core_clk flip-flops behind regional gates | at least 85% | 88.6% | clock report |
| power at the workload | reported | 216.7 mW (estimate) | sign-off `power` |
| static IR drop | at most 2% a rail | 1.37% (24.7 mV) (estimate) | sign-off `ir` |
| equivalence of the routed netlist | proved | proved in two steps (about 25 s) | `make equiv` |
| hand-off views | each loads | every view of `make views` loads | `make views` |

## Status

The block is not signed off. Sign-off run 10, a `make signoff` from a clean checkout of
commit d5fb4e9, ended in SIGNOFF FAIL with 26 checks passed: slack, clocks and electrical
failed. Since run 7 the clock structure was rebuilt from a stage-by-stage measurement of
the clock paths, which took the core_clk insertion at ss from 5.56 to 4.54 ns and rx_clk's
from 4.69 to 3.57 ns, and DRC, the slew on constant nets, recovery and the routed-netlist
equivalence closed. The record is `runs/2026-12-26-clock-closure.rst`. Every miss that is
left is listed in `signoff/pending` with its figure and cause:

- At ss, with the kit's extraction rules, the core_clk insertion reaches 4.54 ns against 4.5
  and rx_clk's 3.57 ns against 3.5 (4.48 and 3.47 ns on sign-off's own parasitics), and the skew is 0.60 to 0.85 ns in three regions
  against 0.5 and 0.91 ns across the domain against 0.6. Sign-off sees the same as 0.553 ns
  between a core_clk port register and their mean, against 0.5. The delay cells line up
  the sub-taps on the placement's estimate, and the far ways' trunks are routed partly on
  met1 near the hub, which makes them up to 0.6 ns slower than estimated. Every clock
  target is met at tt and ff.
- Setup misses by 0.031 ns at ss on one endpoint, and shift-mode hold by 0.016 ns at ff on
  one receiver input.
- The net from `scan_out_buffer_9` to the `scan_out[9]` pin, 740 um long, has up to 0.846
  ns of slew at ss. The scan stitch leaves each chain's output buffer near its last
  flip-flop, and repair keeps port buffers in place.
- The global route is 3,493 over capacity before detailed routing, in the north strip at
  the clock hub and the register file. The detailed route ends with no violations.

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
them, their versions and which one runs each step), OpenROAD, Yosys, Verilator, KLayout
and the sky130A PDK with its SRAM macros under `$PDK_ROOT`. `build/` holds every result
and is never committed. Only SIGNOFF PASS from `signoff` signs the block off.

| target | what it does |
|---|---|
| `make bench` | the ten testbench runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model` | the Murphi models of the reorder window (outside CI; needs the Debian package rumur) |
| `make synth counts` | synthesis at full size and cells by unit |
| `make place` | floorplan, power grid, scan, placement |
| `make cts` | clock trunk, sub-taps and leaves, reset and scan-mode trees, repair |
| `make global-route` | the global route, to judge a placement |
| `make route` | detailed route, ECO rounds in both modes, fillers |
| `make gds` | the GDS with the SRAMs merged |
| `make clock-report` | clock arrivals and skew by region at every corner and mode (`runs/clock_report.txt`) |
| `make clock-stages` | the clock paths stage by stage, with sign-off's parasitics |
| `make equiv` | the routed netlist proved equal to the synthesized one, and that to the RTL unit by unit |
| `make views` | the hand-off views in `build/flow/handoff/`, each loaded back (see the integration notes) |
| `make ci` | the landing checks |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command, the clock report and stage table, the project's own checks, the equivalence proof and the views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

A clean checkout of commit d5fb4e9 ran `make signoff` to the end (run 10): the flow
reproduced the layout of the experiment it was committed from exactly, sign-off gave
SIGNOFF FAIL as above, and the clock report, the floorplan, pin and route checks, the
equivalence proof and the hand-off views ran after it. The clock report's misses stopped
that make call before the stage table, which was then made on the same build; `make
signoff` now runs all its follow-up checks whatever one of them gives. `make signoff` exits
with 2 while items are open. `make ci` on a fresh clone of the same commit, with an empty
HOME, passed in 22.5 minutes.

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

## Release 1.0

Release 1.0 is commit d5fb4e9, the flow and constraints that sign-off run 10 built from a
clean checkout; the commits after it only record that run. The block is not signed off:
run 10 ended in SIGNOFF FAIL with the misses listed above and in `signoff/pending`. The
hand-off views (GDS, routed database and DEF, abstract LEF, netlists for LVS and timing,
SPEF at three corners, an SDC for each mode and Liberty models for each mode and corner)
come from `make views` in `build/flow/handoff/`, and the integration notes describe them,
with the clock latencies, port budgets, supply feed points, resets and scan. The run is
compared line by line with the table above in the clock-closure record.
