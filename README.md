# pastel-ppf

pastel-ppf is the point packet framer of an automotive lidar SoC. It takes 48-bit
return records from twelve receiver ports, puts them back into firing order in twelve
512x32 SRAM reorder banks, turns them into 32-bit points (range in 2 mm units and a
range-dependent reflectivity gain) and sends them to the packet DMA as 4,096-byte
payloads on a 256-bit AXI4-Stream. It is one hardened level, `pastel_ppf`, on sky130hd
at 108 MHz, with a core clock trunk feeding three regionally gated regions. It is not
signed off: the table below says what is met and what is open.

![routed layout of sign-off run 7](runs/2026-12-25-closure-routed.png)

## Targets and results

Figures are from sign-off run 7 (`runs/2026-12-25-floorplan-closure.rst`), made with
`make signoff` on commit 351ac3b, unless the row names another source. Those marked
"estimate" rest on the SRAMs' typical-only model.

| target | limit | measured | source |
|---|---|---|---|
| cells, synthesized | about 83,000 planned; at most 166,000 | 87,684 | `runs/2026-12-25-first-synthesis.rst` |
| lanes (`LANES`) | 2 to 10, nearest 83,000 cells | 2 | first synthesis |
| commit time, rows of `min(LANES, 8)` points | at most 48 cycles | 45 | bench `workload` |
| commit time, 576 points, `(cycles - 1) * min(LANES, 8)` | at most 575 | (285 - 1) * 2 = 568 | bench `workload` |
| bench runs | all pass | 10 of 10 | sign-off `bench` |
| line and branch coverage | at least 90% | 99.2%, 98.9% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| die, aspect | under 7 mm2, at most 1.3 | 6.82 mm2 (2,640.40 x 2,581.28 um), 1.02 | sign-off `placement` |
| starting utilization outside macros and halos | 55% | 55.1% | floorplan check |
| global route overflow | 0 before detailed routing | 2,387 (usage 53.6%) | global route |
| router violations, DRC markers | 0 | 0, 4 | sign-off `routing`, `drc` |
| antenna, LVS | clean | pass, pass | sign-off `antenna`, `lvs` |
| setup, func, ss / tt / ff | at least 0 | +0.022 ns / +2.239 ns / +3.006 ns | sign-off `slack` |
| hold, func, worst corner | at least 0 | +0.094 ns | sign-off `slack` |
| hold, shift, ss / tt / ff | at least 0 | +0.137 ns / -0.044 ns / -0.039 ns | sign-off `slack` |
| slew and load | within the limits | 16 pins over 0.75 ns at ss (up to 1.34 ns), all on nets that scan_mode holds constant | sign-off `electrical` |
| core_clk insertion at ss | at most 4.5 ns | 5.45 to 5.56 ns (met at tt and ff) | clock report |
| core_clk skew at ss, domain / worst region | 0.6 / 0.5 ns | 0.644 / 0.607 ns (met at tt and ff) | clock report |
| rx_clk insertion and skew at ss | 3.5 / 0.6 ns | 4.69 / 0.52 ns (met at tt and ff) | clock report |
| core_clk flip-flops behind regional gates | at least 85% | 88.6% | clock report |
| power at the workload | reported | 209.3 mW (estimate) | sign-off `power` |
| static IR drop | at most 2% a rail | 1.34% (24.1 mV) (estimate) | sign-off `ir` |

## Status

The block is not signed off. Sign-off run 7 ended in SIGNOFF FAIL with 26 checks passed; drc, slack and electrical failed. The route closes:
after the floorplan was changed (routing-only halos of 45 um at the banks and 90 um
column gaps, a centre band of 446 um, the bank-side registers fixed at their SRAM pins),
the global route fell from 102,223 to about 2,400 over capacity and the detailed router
ends with no violations. Every miss that is left is listed in `signoff/pending` with its
figure and cause. The main ones are:

- Hold in shift mode misses by 0.044 ns at tt and 0.039 ns at ff on 54 endpoints (receiver inputs and the status crossing), within 0.05 ns of the flow's own extraction.
- Sixteen pins of nets that `scan_mode` holds constant in both modes exceed the 0.75 ns slew limit (up to 1.34 ns at ss). The flow's timing gives a constant net no transition, so no repair sees them.
- Four ct.1_b markers (mcon length) of the kit's deck where two inverters abut in the north strip; not yet diagnosed.
- The core_clk insertion is 5.45 to 5.56 ns at ss against 4.5 ns, rx_clk 4.69 ns against 3.5, and the skew at ss is up to 0.644 ns against 0.6 (0.5 in a region). At tt and ff every clock target is met. The farthest registers lie about 3.7 mm of trunk from the pin.
- The equivalence check of the routed netlist against the RTL gives no proof within its budget; sign-off's own `equiv` and `rtl` checks pass.

Flat timing across a hierarchy does not apply: pastel-ppf is one level.

## RTL freeze

The RTL is frozen at commit 2b1d6c8, the last change under `rtl/`; after freeze an RTL
change needs a reason from a report, a review or a failing test. Synthesis gives 87,684
cells with 963,519 um2 of standard cells (the SRAMs add 3,414,462 um2), and 1,105,575 um2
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
| `make cts` | clock trunk, branches, trees, reset trees and repair |
| `make global-route` | the global route, to judge a placement |
| `make route` | detailed route, ECO rounds, fillers |
| `make ci` | the landing checks |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

A clean checkout of commit c63b840 ran `make signoff` to the end in 47.6 minutes: sign-off
gave SIGNOFF OPEN with 27 checks passed (its record check within 2% of run 7) and drc, slack
and electrical open under their pending rows; the clock report, the floorplan, pin and
route checks gave the same results as run 7, and the routed-netlist equivalence stayed
undecided, as listed. `make signoff` exits with 2 while items are open.

## Documents

- `doc/interface.rst`: ports, formats, registers, resets and the outcome wherever
  requests meet; everything needed to verify the block.
- `doc/plan.rst`: units, internal interfaces, clocks and regions, resets, floorplan and
  budgets.
- `doc/design_review.rst`: the reviews of the plan and what covers each case.
- `doc/models.rst`: the Murphi models of the reorder window and what they found.
- `doc/verification.rst`: the reference model, the testbench and its runs.
- `doc/integration.rst`: pin order, supply feed points, clocks and resets for the SoC.
- `runs/`: the table of runs and a record of each run that decided something.
