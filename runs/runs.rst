Runs
====

========== ============= ======== ======== ========= ======== ====== =============== ===============
date       stage reached WNS (ns) TNS (ns) hold (ns) overflow DRC    cell area (um2) record
========== ============= ======== ======== ========= ======== ====== =============== ===============
2026-12-25 synthesis     +0.32    n/a      n/a       n/a      n/a    1,213,458       first-synthesis
2026-12-25 placement     +0.595   0        +0.140    n/a      n/a    1,614,555       first-placement
2026-12-25 clock tree    +0.225   0        +0.100    n/a      n/a    n/a             first-signoff
2026-12-25 route, run 1  -1.405   -309     -4.211    95,186   20,571 1,313,167       first-signoff
2026-12-25 route, run 2  -2.447   -228     -1.336    102,381  24,643 1,338,267       first-signoff
2026-12-25 route, run 3  -1.004   -122     -0.644    102,223  27,054 1,335,199       first-signoff
2026-12-25 route, run 4  -0.278   -7.4     -0.968    1,517    0      1,363,575       floorplan-closure
2026-12-25 route, run 5  -0.088   -0.09    -0.334    2,571    0      1,408,052       floorplan-closure
2026-12-25 route, run 6  +0.020   0        -0.184    2,387    4      1,401,509       floorplan-closure
2026-12-25 route, run 7  +0.022   0        -0.044    2,387    4      1,402,451       floorplan-closure
2026-12-26 route, run 8  -0.101   -0.48    +0.016    2,979    0      1,374,278       clock-closure
2026-12-26 route, run 9  -0.305   -3.92    -0.004    2,097    14     1,391,945       clock-closure
2026-12-26 route, run 10 -0.031   -0.031   -0.016    3,493    0      1,399,978       clock-closure
2026-12-26 route, run 11 +0.062   0        +0.090    3,042    n/a    n/a             routed-balance
2026-12-26 route, run 12 +0.062   0        +0.090    3,042    0      1,412,166       routed-balance
2026-12-26 route, run 13 +0.130   0        +0.087    3,042    0      1,411,208       routed-balance
2026-12-26 route, run 14 +0.163   0        +0.057    3,303    0      1,430,095       spares-decap
2026-12-26 route, run 15 +0.160   0        +0.033    3,437    0      1,431,428       spares-decap
2026-12-26 fix, run 16   -2.726   -16.83   +0.031    3,437    0      1,431,435       metal-fix
2026-12-26 fix, run 17   -2.726   -16.83   +0.032    3,437    0      1,431,428       metal-fix
2026-12-27 route, run 18 +0.075   0        +0.044    1,968    0      1,416,873       all-layers
2026-12-27 route, run 19 -3.902   -31.5    +0.055    11,169   n/a    n/a             mends
2026-12-27 route, run 20 -0.261   -9.50    +0.038    4,030    n/a    n/a             mends
2026-12-27 route, run 21 -0.261   -9.50    +0.038    4,030    n/a    n/a             mends
2026-12-28 route, run 22 -0.080   -0.93    +0.027    3,898    n/a    n/a             skew
2026-12-28 route, run 23 -0.073   -0.18    +0.024    3,898    n/a    n/a             skew
2026-12-28 route, run 24 -0.135   -1.95    +0.035    3,898    n/a    n/a             skew
2026-12-28 route, run 25 -0.073   -0.18    +0.024    3,898    0      n/a             skew
2026-12-28 route, run 26 -0.121   -0.86    +0.033    3,898    n/a    n/a             skew
2026-12-28 route, run 27 -0.076   -0.69    +0.035    3,898    n/a    n/a             skew
2026-12-28 route, run 31 -0.124   -3.16    +0.036    3,898    0      n/a             final-eco
2026-12-28 route, run 48 +0.026   0        +0.035    3,898    0      n/a             final-eco
2026-12-28 route, run 49 +0.026   0        +0.035    3,898    0      n/a             clean-signoff
========== ============= ======== ======== ========= ======== ====== =============== ===============

The global-route experiments that led to run 4 are tabled in the floorplan-closure record, and the clock-tree
and global-route experiments between runs 7 and 10 in the clock-closure record. Run 10 is the clean-checkout
``make signoff`` of release 1.0. Run 11 was judged by sign-off's slack, electrical and clocks checks alone.
Runs 12 and 13 are clean-checkout ``make signoff`` runs, and run 13, of release 1.1, gave SIGNOFF PASS.
Run 14, with the spare cells and decap, was a whole sign-off of a working tree's layout (SIGNOFF FAIL on
antenna, slew and the record), and run 15, a clean-checkout ``make signoff`` of release 1.2, gave SIGNOFF PASS.
Runs 16 and 17 are clean-checkout ``make signoff`` runs of release 1.3, the metal-only fix on release 1.2's
rebuilt base layers: run 16 gave SIGNOFF FAIL (three antenna diodes in place of fill, and a frozen check
that held the metal), and run 17 SIGNOFF OPEN, missing setup at ss and the slew limit.
Four later versions of the fix's patch script, timed by the fix step alone on the same base layers and not
run through sign-off, are tabled in the metal-fix record (section Later attempts on the patch).
Run 18, a clean-checkout ``make signoff`` of release 1.3 built in all layers with the new spare plan, gave
SIGNOFF PASS; the placement density study before it (global routes of the new netlist at densities of 0.58 to
0.62, with and without the group spare clusters) is tabled in the all-layers record.
Run 19 is the flow's own layout of the mended RTL (commit 8019c25), judged by sign-off's slack, electrical
and crossings checks alone, which gave SIGNOFF FAIL on slack and electrical; the thirteen placements tried for the
mended RTL, three of them routed, are tabled in the mends record.
Run 20 is the flow's layout of the mended RTL from the seeded placement (commit b9e3cda), judged by
sign-off's slack check (SIGNOFF PARTIAL, open on slack), and by its electrical and crossings checks, which
passed but for the electrical row of run 19 that was still in ``signoff/pending`` then; the placements and
routed layouts tried around it are tabled in the mends record.
Run 21 is a clean-checkout ``make signoff`` of commit b94c1c8, whose layout is run 20's to the byte; of
sign-off's checks, slack is open with run 20's figures and every other check read before the closing commit
passed (the DRC deck, levels, goals, faults and record had not ended); of the flow's own checks, run beside it,
the floorplan check failed on two spare clusters' spread, so the tree's flow went back to run 19's.
Runs 22, 23, 24 and 26 are the flow's layouts of the mended RTL with the seeded placement, the spare cells fixed
in their clusters and the skew step in four forms (commits 1d11f88 and 2fba160, and two patches on 2fba160),
judged by sign-off's slack and electrical checks alone, which gave SIGNOFF OPEN on slack (electrical failed only
on the pending row that it no longer needed); the skew record gives them. Run 25 is a clean-checkout
``make signoff`` of run 23's flow (commit f389885), the same layout to the byte, which gave SIGNOFF FAIL on the
clocks check (slew of the skew cells' clock pins) with slack open. Run 27 is the tree's flow (commit 959146b)
from run 23's balanced routes, judged by sign-off's slack, electrical and clocks checks and the clock report.
Run 31 is ``make gds`` and ``make signoff SIGNOFF_ARGS=--record`` of commit d451638, which adds the last ECO
stage on sign-off's parasitics, with its earlier stages copied from run 25's clean build; it gave SIGNOFF OPEN
with slack alone open, and the clock report met every target. Runs 28 to 30 and 32, trials of the skew bounds
and of the last stage judged by the flow's timing alone, are in the last-ECO record.
Run 48 is ``make gds`` and ``make signoff SIGNOFF_ARGS=--record`` of commit ac2cf1d (the last stage with
earlier launch for the retire registers, skew cell swaps, register sizes and a slew step, commits 277e953 and
e3361f8), on the build of run 47, whose earlier stages are run 31's; it gave SIGNOFF PASS. Runs 33 to 47,
trials of the last stage judged by its own report (run 33 also by sign-off's checks up to DRC), are in the
last-ECO record.
Run 49 is a clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of commit d282f5e with an empty
``build/``, every level rebuilt; it gave SIGNOFF PASS, each stage's output the same to the byte as run 48's
build, and is the sign-off of the mended RTL's layout (the clean sign-off record).
Slack at synthesis is its own estimate. Placement slack is at the slow corner with ideal clocks. Clock tree
slack is the flow's own on estimated wires (setup at ss, hold at ff). Routed runs give sign-off's worst
setup and hold over every mode and corner, the global route's overflow and the markers of the kit's DRC deck.
Cell area leaves out the SRAMs (3,414,462 um2) and the taps.
Regions for the configuration copies, tried at the global route on run 13's synthesis and floorplan and
not kept, are in the config-copies record.
