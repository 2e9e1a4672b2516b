# pastel-ppf

pastel-ppf is the point packet framer of an automotive lidar SoC. It takes 48-bit
return records from twelve receiver ports, puts them back into firing order in twelve
512x32 SRAM reorder banks, turns them into 32-bit points (range in 2 mm units and a
range-dependent reflectivity gain) and sends them to the packet DMA as 4,096-byte
payloads on a 256-bit AXI4-Stream. It is one hardened level, `pastel_ppf`, on sky130hd
at 108 MHz, with a core clock trunk feeding three regionally gated regions. It is not
signed off: the table below says what is met and what is open.

![routed layout of the first sign-off run](runs/2026-12-25-first-signoff.png)

## Targets and results

Figures are from the first whole sign-off run (run 1 of `runs/2026-12-25-first-signoff.rst`)
on the RTL of commit 2b1d6c8, unless the row names another run. Those marked "estimate"
rest on the SRAMs' typical-only model.

| target | limit | measured | source |
|---|---|---|---|
| cells, synthesized | about 83,000 planned; at most 166,000 | 87,684 | `runs/2026-12-25-first-synthesis.rst` |
| lanes (`LANES`) | 2 to 10, nearest 83,000 cells | 2 | first synthesis |
| commit time, rows of `min(LANES, 8)` points | at most 48 cycles | 45 | bench `workload` |
| commit time, 576 points, `(cycles - 1) * min(LANES, 8)` | at most 575 | (285 - 1) * 2 = 568 | bench `workload` |
| bench runs | all pass | 10 of 10 | sign-off `bench` |
| line and branch coverage | at least 90% | 99.2%, 98.9% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| placed setup, core_clk, ideal clocks | WNS no worse than -0.46 ns | +0.764 ns | placement (`make place`) |
| placed setup, rx_clk and hclk | met | +4.063 ns, +2.810 ns | placement |
| setup, func, ss, routed | at least 0 | -1.405 ns (estimate) | sign-off `slack` |
| hold, func, ss / ff | at least 0 | -0.272 / -0.133 ns (estimate) | sign-off `slack` |
| hold, shift, ss | at least 0 | -4.211 ns | sign-off `slack` |
| core_clk insertion | at most 4.5 ns | 7.8 ns at ss, 4.4 ns at tt | clock report |
| core_clk skew, domain / within a region | 0.6 / 0.5 ns | 1.05 / 0.94 ns at ss | clock report |
| rx_clk insertion and skew | 3.5 / 0.6 ns | 3.19 / 0.21 ns at ss | clock report |
| core_clk flip-flops behind regional gates | at least 85% | 88.6% | clock report |
| die, aspect | under 7 mm2, at most 1.3 | 5.80 mm2 (2,505.2 x 2,314.7 um), 1.08 | sign-off `placement` |
| starting utilization outside macros and halos | 55% | 54.9% | floorplan check |
| global route overflow | 0 | 95,186 | first global route |
| router violations, DRC markers | 0 | 38,402, 20,571 | sign-off `routing`, `drc` |
| static IR drop | at most 2% a rail | 0.53% (own estimate) | `make ir-estimate`; sign-off `ir` could not run |


## Status

The block is not signed off. It is at its first full pass: the RTL, the testbench, the
protocol models and the constraints are complete, the full-size design is placed with
timing met at placement, and one whole sign-off run has been made on a routed layout
whose route does not close. The open items, each with its figure and cause, are listed
in `signoff/pending`; the main ones are:

- The global route overflows in the centre band and the channels. The units that the
  plan puts in the centre band hold about twice the cells the band can take, so the wide
  buses between them cross the die through narrow channels. The floorplan has to be
  resized from the congestion map before the route can close.
- The core_clk insertion is about 7 ns at the slow corner against 4.5 ns. Each trunk
  stage over 1 mm costs 0.4 to 0.6 ns there.
- Setup and hold after routing, and electrical and antenna checks, follow from the
  unfinished route.
- Flat timing across a hierarchy does not apply: pastel-ppf is one level.


## Using the repository

The test command, which CI runs on every landing, is

    make ci

It needs the machine's installed tools: the sign-off command `signoff`, the tools of the
flow (synthesis, place and route, simulation and equivalence; `tools/README.rst` names
them, their versions and which one runs each step), OpenROAD, Yosys, Verilator, KLayout
and the sky130A PDK with its SRAM macros under `$PDK_ROOT`. `build/` holds every result
and is never committed.

| target | what it does |
|---|---|
| `make bench` | the ten testbench runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model` | the Murphi models of the reorder window (outside CI; needs the Debian package rumur) |
| `make synth counts` | synthesis at full size and cells by unit |
| `make place` | floorplan, power grid, scan, placement |
| `make ci` | the landing checks |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

## Documents

- `doc/interface.rst`: ports, formats, registers, resets and the outcome wherever
  requests meet; everything needed to verify the block.
- `doc/plan.rst`: units, internal interfaces, clocks and regions, resets, floorplan and
  budgets.
- `doc/design_review.rst`: the review of the plan and what covers each case.
- `doc/models.rst`: the Murphi models of the reorder window and what they found.
- `doc/verification.rst`: the reference model, the testbench and its runs.
- `doc/integration.rst`: pin order, supply feed points, clocks and resets for the SoC.
- `runs/`: the table of runs and a record of each run that decided something.
