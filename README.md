# pastel-ppf

pastel-ppf is the point packet framer of an automotive lidar SoC. It takes 48-bit
return records from twelve receiver ports, puts them back into firing order in twelve
512x32 SRAM reorder banks, turns them into 32-bit points (range in 2 mm units and a
range-dependent reflectivity gain) and sends them to the packet DMA as 4,096-byte
payloads on a 256-bit AXI4-Stream. It is one hardened level, `pastel_ppf`, on sky130hd
at 108 MHz, with a core clock trunk feeding three regionally gated regions. It is not
signed off yet: the table below says what is met and what is open.

![placed layout](runs/2026-12-25-first-placement.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
