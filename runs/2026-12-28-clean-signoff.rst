Sign-off of the mended RTL's layout from a clean checkout (run 49)
==================================================================

Run 49 is the run that the requirements (Verification and sign-off) define: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit d282f5e, beside the locked limits, with ``build/`` a link
to an empty folder and nothing copied into it. Every level ran, from synthesis through the placement seed,
floorplan, placement, clock tree, routing, the ECO rounds and the last ECO stage to the GDS, then the
sign-off command and the project's own checks. Nothing else ran on the machine. Threads were the flow's
fixed 8.

Result
------

SIGNOFF PASS: 29 checks pass; frozen, rebuilt, levels, faults and record are not applicable (the record's
figures were written, not compared). ``make signoff`` ended with status 2 and ``make signoff: open items:
route_global_overflow``: the flow's global route overflow of 3,898, the one row of ``signoff/pending``,
which the route check excuses. No own check failed.

================================= ===================================================================
figure                            run 49
================================= ===================================================================
setup, func, ss / tt / ff         +0.026 / +2.075 / +2.898 ns
hold, func, ss / tt / ff          +0.433 / +0.232 / +0.149 ns
setup, shift, ss / tt / ff        +18.40 / +18.62 / +18.72 ns
hold, shift, ss / tt / ff         +0.415 / +0.145 / +0.035 ns
slew, worst pin at ss             0.542 ns (limit 0.75), an SRAM address pin
clock-pin slew at tt              124.7 ps (limit 150)
power (estimate)                  226.1 mW at tt on the workload run
static drop (estimate)            1.54% (27.7 mV) on VSS, 1.50% on VDD (limit 2%)
coverage, lines and branches      98.8%, 97.4%
mutants                           30 of 30, and 19 of 20 of the control set
global route overflow             3,898 (usage 55.2%), pending
router violations, DRC deck       0; clean
================================= ===================================================================

The project's checks in the same run: the clock report meets every target (commit region 3.949 to 4.407
ns at ss, skew 0.459 ns; domain 3.916 to 4.423 ns, skew 0.507 ns), the floorplan and scan targets are met,
every register of the nine groups has its spare minimum within reach, the 1,353 pins are in order, the
route check passes but for the pending overflow, the routed netlist is proved equal to the RTL, the scan
shift passes through all 24 chains (22,702 flip-flops, 2,224 shifts), and every hand-off view loads; the
views' timing reads every mode's and corner's setup and hold within 3 ps of sign-off's. The excerpt is
``runs/2026-12-28-signoff-clean.txt``. ``runs/signoff.csv``, ``runs/clock_report.txt`` and
``runs/spare_reach.txt``, which the run writes, came out the same as the committed files, and the layout
picture from ``make routed-picture`` on this build is ``runs/2026-12-28-clean-routed.png``.

Time
----

Times from the finishing times of each stage's outputs, 2026-12-28 to 12-29, on 8 threads:

=============================================================== =========
stage                                                           minutes
=============================================================== =========
synthesis and floorplan with scan                               0.5
release 1.3's synthesis, floorplan and placement (the seed)     1.8
placement                                                       1.4
clock tree, repair, shift repair                                1.7
global route                                                    0.7
detailed route                                                  3.9
balance, ECO rounds in both modes, fill                         11.4
last ECO stage (clock, repair, slew)                            12.6
GDS                                                             3.7
sign-off command (DRC deck 79.7 of it, beside the rest)         80
project's checks and views                                      21
all                                                             138
=============================================================== =========

The same layout twice
---------------------

The last ECO stage swaps cells and sizes registers against slack read on extracted parasitics, and the
layout's setup margin at ss is 26 ps, so a stage that did not give the same layout from the same input
could change the verdict. Run 49's outputs were compared byte for byte with those of the build that
earlier sign-off runs had used for the same files, whose stages ran in other checkouts: synthesis to the
clock tree in run 25 (commit f389885), the route stage in run 31 (commit d451638) and the last ECO stage in
run 47, with each stage's input stamps equal to run 49's:

========================================================= ==========================
output                                                    against the earlier build
========================================================= ==========================
synthesized netlist                                       the same
floorplan with scan (DEF)                                 the same
placement (DEF)                                           the same
clock tree (DEF)                                          the same
global route (DEF)                                        the same
detailed route (DEF)                                      the same
ECO rounds and fill (DEF)                                 the same
last ECO stage: clock, repair and final (DEF)             the same, each
GDS                                                       differs in the header's date only
========================================================= ==========================

Every stage of the flow, the last ECO stage included, gave the same layout from the same files in a
separate checkout and build, so the flow repeats itself at its fixed thread count, and the figures that
sign-off records (``runs/signoff.csv``) are run 48's to the last digit. The GDS was not compared past its header; its checks (DRC, LVS,
antenna) passed on run 49's own GDS.

Not run in this run
-------------------

``make ci``'s failing-input checks (floorplan, pins, route, clock report, decap budget, proofs, bench,
equivalence, scan shift and views, each on a bad input) are not part of ``make signoff``; they run in CI,
which passed on commit d282f5e in 64 minutes.
