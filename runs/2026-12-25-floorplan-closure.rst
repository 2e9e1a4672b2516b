Floorplan change, clock branches, reset trees and the routed ECO
================================================================

The first floorplan never routed (runs 1 to 3 of the first sign-off record): the global
route stayed about 100,000 over capacity and the detailed router left over 100,000
violations. These runs found the cause, changed the floorplan, and then closed the route,
setup, hold, recovery and the electrical limits.

Cause
-----

The placement of run 3 did not follow the plan. Measured from the placed DEF (centroid
and spread of each unit's cells, in um):

======================= ============ ============ =====================================
unit                    x            y            where the plan has it
======================= ============ ============ =====================================
``u_squeeze``           2,312 +- 246 282 +- 227   centre band, in the middle
``g_port[0].u_bank``    1,605 +- 619 942 +- 635   bank 0 is at the north-west corner
``g_port[2].u_ingress`` 578 +- 316   2,227 +- 205 bank 2's write corner is at x = 1,720
``g_lane[k]``           2,342 +- 181 1,847 +- 231 centre band
======================= ============ ============ =====================================

The read capture registers were drawn 1 to 2 mm away from their banks, towards a squeeze
in the south-east corner, so 384 half-period read wires and the lane datapath crossed the
die through the column gaps. The timing-driven global placement also added about 25,600
buffers. Fencing the units into regions made it worse (below), so the fix is in the
floorplan itself: room for wires at the banks, a larger centre band, and the bank-side
registers held at their pins.

Global-route experiments
------------------------

Each row is one change on the row that it names (rows 1 to 3 and 4 on row 0), judged at
global route after the clock tree (``make global-route``), with the same synthesized
netlist:

== ==================================================================== ========= ===== ====== ========== =========
#  change                                                               overflow  usage wire   placed WNS die
== ==================================================================== ========= ===== ====== ========== =========
0  first floorplan (10 um halos, 60 um gaps, centre band 228 um)        102,223   71.2% 12.0 m +0.706 ns  5.80 mm2
1  units fenced into regions at their banks and pins, no buffering in   785,867   126%  19.8 m -5.870 ns  5.80 mm2
   the global placement
2  regions only                                                         688,885   119%  19.0 m -3.265 ns  5.80 mm2
3  no buffering in the global placement only                            216,173   92.3% 15.3 m +0.301 ns  5.80 mm2
4  first floorplan, halos of 30 um that only wires use                  60,467    60.4% 12.8 m +0.602 ns  6.36 mm2
5  4, with the capture and write registers fixed at their SRAM pins     56,215    64.2% 13.6 m +0.561 ns  6.36 mm2
6  5, halos of 45 um, column gaps of 90 um                              24,959    57.0% 14.1 m +0.668 ns  6.81 mm2
7  6, centre band 400, channels 110, south strip 80 (before scaling),   1,517     50.4% 12.5 m +0.598 ns  6.82 mm2
   write address bits 2 to 8 left free
8  7, north strip 140, east band 180, west band 180                     4,136     50.0% 12.5 m +0.856 ns  6.82 mm2
== ==================================================================== ========= ===== ====== ========== =========

Row 7 was kept, and its detailed route ended with no violations in a minute. The maps
of row 7 still crowd the west half of the centre band and the register file the north
strip's east end (the global-route map of run 7 below), but within what the detailed
router mends.

Clock and reset
---------------

On the new floorplan the core_clk leaves arrived at 7.2 to 7.4 ns at ss. The path to the
latest leaf showed where: about 1.8 ns to the hub, five levels of the tree builder's
``clkbuf_4`` from each regional gate to its sub-taps (2.0 ns), up to six balancing delay
cells (1.1 ns) and a leaf tree of four levels (1.5 ns). The settings were tried one at a
time, judged at the clock tree:

=============================================================== ===================
change                                                          core_clk leaves, ss
=============================================================== ===================
sub-taps of about 450 sinks, the builder's own tree above them  7.16 to 7.39 ns
one sub-tap a region                                            9.27 to 9.46 ns
tree slew limit 0.4 ns in place of 0.18                         7.83 to 8.17 ns
branches of trunk buffers from the hub, no buffer at the hub    8.78 to 8.98 ns
the same with a buffer at the hub (kept)                        5.76 to 5.98 ns
sub-taps of 250 sinks, branch chains at half a trunk step       6.81 to 7.02 ns
two loads a branch, branch chains at half a trunk step          6.05 to 6.28 ns
kept branches, with the reset trees below                       6.57 to 6.79 ns
=============================================================== ===================

The core reset went from its synchronizer through a chain of up to 22 repair buffers
(8.3 ns), and recovery missed by 0.35 to 0.89 ns. Its repair buffers are now taken off and
a tree is built by location, with a leaf buffer for every 60 loads and branches of trunk
buffers at most 500 um apart, whose nets repair leaves alone. Recovery then held with
1.58 ns to spare. Hold in shift mode at the scan inputs (-0.97 ns at ss in run 4) is
repaired in the shift constraints behind the tree, with the buffers at the scan pins.

The last setup misses after the detailed route (-0.35 ns, three paths into the ingress
writers and the ingress gate's enable) and a few slew misses on hold buffers are closed
by ECO rounds on the extracted routed layout (``ECO_ROUNDS`` in the settings): with three
rounds setup was +0.013 ns, with five +0.033 ns, hold +0.130 ns at ff, no slew or load
left and no router violations, all at the flow's own extraction.

Sign-off run 4
--------------

Run 4 (``make signoff`` on the floorplan of row 7, before the clock and reset changes)
routed and streamed clean: routing, antenna, drc and lvs passed, but failed their
pending rows, which still excused the misses of run 3. Open were slack (setup -0.278 ns
at ss, from the core reset's synchronized inputs to the ingress gate's enable; hold in
shift -0.968 ns at ss at ``scan_in``) and electrical (slew up to 7.2 ns on a reset logic
net of ``u_reset``). Power 200.2 mW, IR drop 0.75% (13.5 mV), wire 9.64 m.

Sign-off run 5
--------------

Run 5 (``make signoff SIGNOFF_ARGS=--record`` on commit 63bbe90, with the clock branches,
the reset trees, the shift hold repair behind the tree and five functional ECO rounds)
ended in SIGNOFF FAIL with 27 checks passed. Routing, antenna, drc (kit deck), lvs, clocks,
power (200.3 mW), ir (0.76%, 13.7 mV), gatesim, equiv, rtl, crossings, coverage and mutants
passed. The bench's check for unknown control outputs was added while the run went on, so
bench and coverage ran without it, and gatesim and mutants with it. Two checks failed::

    fail setup/func/ss_100C_1v60: -0.088045 ns (at least 0), u_reset/u_core_inputs/stage_2[2]$_DFF_PN0_/Q
        to ingress_enable_q$_DFF_PN1_/D; 1 of 46020 endpoints miss
    fail hold/shift/ss_100C_1v60: -0.33418 ns (at least 0), rcv_data[162] to g_port[3].u_port/in_data[18]$_DFF_P_/D;
        10 of 46013 endpoints miss
    fail slew/func/ss_100C_1v60: 39 pins over; worst load_slew91256/A 1.52 ns (at most 0.75)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rcv_data[564]

The ECO rounds, which ran on the functional constraints alone, had taken out the buffers of
two ports (``rcv_data[564]``, and ``scan_mode``, whose net is held by case analysis in that
mode and reached a slew of 1.2 ns), and had cut the delay that the shift mode's hold at the
receiver inputs needs. The ECO now runs in three steps: functional rounds that keep the port
buffers and repair the case-analysis nets, hold rounds in the shift constraints, and last
functional rounds for setup that take no buffer out. The clock report of run 5 gave the
core_clk flip-flops 6.68 to 7.27 ns at ss, with the SRAM clock pins at 3.3 ns (the tree
builder had them early), so its skew was 3.9 ns.

Sign-off run 6
--------------

Run 6 (commit c56b5ff: the ECO in three steps and the clock hub below the pin) ended in
SIGNOFF FAIL with 26 checks passed. Functional setup and hold now passed at every corner
(setup +0.020 ns at ss), and power was 209.2 mW and IR drop 1.34% (24.1 mV). Three checks
failed::

    fail hold/shift/tt_025C_1v80: -0.18428 ns (at least 0), rcv_data[98] to g_port[2].u_port/in_data[2]$_DFF_P_/D;
        10 of 46013 endpoints miss
    fail slew/func/ss_100C_1v60: 16 pins over; worst u_mux_hclk/u_cell/S 1.335 ns (at most 0.75)
    fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at (2553.57, 2386.72) in pastel_ppf

The shift rounds timed hold at ss and ff alone, and the typical corner came out worse at
the receiver inputs; that step now loads all three corners. Two tries did not serve: a
shift hold margin of 0.25 ns made the hold rounds pad the receiver inputs by up to 6 ns of
delay cells and broke their functional setup by 1.2 to 1.4 ns, and lifting the case
analysis of ``scan_mode`` for design repair ahead of the shift rounds moved the layout so
that the same happened. The slew misses are all on nets that ``scan_mode`` holds constant
in both modes (the select pins of the clock muxes, the reset synchronizers' bypass and the
scan output gates): the flow's timing gives a constant net no transition, so no repair
sees them, while sign-off reports up to 1.3 ns on them. They stay open. The four ct.1_b
markers lie in the north-east corner of the north strip. The clock report of run 6 also
counted antenna diodes and the open inverters that antenna repair hangs on clock nets as
sinks, which gave a false earliest arrival of 2.06 ns; they are no sinks any more.

Sign-off run 7
--------------

Run 7 (``make signoff SIGNOFF_ARGS=--record`` on commit 351ac3b: the shift rounds at
three corners, and the clock report without antenna loads as sinks) ended in SIGNOFF FAIL
with 26 checks passed, among them routing, antenna, lvs, clocks, crossings, power, ir,
gatesim, equiv, rtl, coverage and mutants. Functional setup and hold pass at every corner:

========== ============= =========== =========== ============
mode       check         ss          tt          ff
========== ============= =========== =========== ============
func       setup         +0.022 ns   +2.239 ns   +3.006 ns
func       hold          +0.400 ns   +0.179 ns   +0.094 ns
shift      hold          +0.137 ns   -0.044 ns   -0.039 ns
========== ============= =========== =========== ============

Three checks failed::

    fail hold/shift/tt_025C_1v80: -0.04419 ns (at least 0), rcv_valid[10] to g_port[10].u_port/in_valid$_DFF_PN0_/D;
        10 of 46013 endpoints miss
    fail hold/shift/ff_n40C_1v95: -0.038593 ns (at least 0), u_cfg/snapshot_held[44]$_DFFE_PP_/Q to
        u_cfg/status_invalid_count[12]$_DFFE_PN0P_/D; 44 of 46013 endpoints miss
    fail slew/func/ss_100C_1v60: 16 pins over; worst u_mux_hclk/u_cell/S 1.342 ns (at most 0.75)
    fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at (2553.57, 2386.72) in pastel_ppf

The shift hold misses are within 0.05 ns of what the route's own extraction gave; the
slew misses and the four ct.1_b markers are those of run 6. Power is 209.3 mW and static
IR drop 1.34% (24.1 mV), both estimates on the SRAM's typical view. The clock report
(``runs/clock_report.txt``) meets every target at the typical and fast corners and misses
at ss: core_clk insertion 5.45 to 5.56 ns against 4.5, rx_clk 4.69 ns against 3.5, and skew
0.589 ns in the ingress region, 0.607 ns on the ungated branch and 0.644 ns across the
domain. Every miss is in ``signoff/pending``.

========================= ========= ========= ========= ========= =========
figure                    run 3     run 4     run 5     run 6     run 7
========================= ========= ========= ========= ========= =========
global route overflow     102,223   1,517     2,571     2,387     2,387
router violations         109,173   0         0         0         0
DRC markers (kit deck)    27,054    0         0         4         4
setup, func, ss (ns)      -1.004    -0.278    -0.088    +0.020    +0.022
hold, worst (ns)          -0.644    -0.968    -0.334    -0.184    -0.044
core_clk latest leaf, ss  8.93      7.85      7.27      5.56      5.56
power (mW)                199.5     200.2     200.3     209.2     209.3
IR drop                   0.45%     0.75%     0.76%     1.34%     1.34%
========================= ========= ========= ========= ========= =========

.. image:: 2026-12-25-closure-global-route.png
   :width: 350

.. image:: 2026-12-25-closure-routed.png
   :width: 350

The first picture is the global route of run 7 where it is over capacity (yellow to red,
banks grey): the written maps in the west half of the centre band and the register file in
the north strip's east end. The second is the routed layout of run 7.

A clean checkout of c63b840 (run 7's flow with these records) then ran ``make signoff`` to
the end in 47.6 minutes: SIGNOFF OPEN with 27 checks passed, the record check within 2% of
run 7's figures, drc, slack and electrical open under their pending rows, and the same
clock report as run 7. Not run: the DRC deck's density rules, which sign-off leaves out.
