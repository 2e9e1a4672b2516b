Spare cells and decap fill (release 1.2)
========================================

Release 1.1 (run 13) left the base layers with fill cells alone in the row gaps and no
spare cells, so a fix after the base masks would need a new base. Release 1.2 adds both:
90 clusters of spare cells that a fix in metal only can wire up, and decap cells in every
gap that takes one. The RTL and the locked limits are unchanged. Run 14 was the first
whole sign-off with both in, from the working tree, and it failed on an antenna and on
slew. Run 15, a ``make signoff`` from a clean checkout with the fixes, gave SIGNOFF PASS with 29 checks passed, and the project's own checks passed after it.

Spare cells
-----------

The plan's spare cell section gives the contents and the pitch. ``flow/spares.tcl`` runs
in the placement step after the stitched design's incremental global placement. It finds
the seven standard-cell areas from the core and the bank boxes, cuts each into equal
pieces of at most 240 um a side and puts a cluster of 16 cells at the middle of each
piece, with every input on the cluster's tie cell. The gates and ties are held from
repair at once and the flip-flops only after the tree is built. The floorplan check of
the placed design now counts the clusters and checks their contents, ties, clocks and
reach, and on the planted misses of ``tests/cases/floorplan_misses.def`` it fails on a
short cluster, an input on a logic net, a flip-flop on no clock and a register 1,860 um
from its cluster::

    ok    spares: 90 clusters of 16 cells (1440 in all), nearest neighbours 101 to 240 um apart, every cell within 149 um of one (at most 170)

``scripts/spare_list.py`` writes the list of the routed layout into the hand-off views and
fails if a cluster has lost or changed a cell, which it did on the planted misses. On run
15's routed DEF it found all 90 clusters whole::

    spare list: 90 clusters, 1440 cells, 22 in the centre band, 12 in the east band, 11 in the north channel, 11 in the north strip, 11 in the south channel, 11 in the south strip, 12 in the west band

The spare flip-flops hang on 159 leaf buffers of the ungated ``core_clk`` branch, built
for them with the other ungated registers. The clock report counts
them, so the ungated branch has 2,156 sinks against 1,886 and the share behind the
regional gates fell from 88.6% to 87.2% (at least 85%). They add about 6.8 mW of clock
power at the workload, by sign-off's power of each instance in run 14: 1.25 mW in their own
clock pins, 2.3 mW more in the ungated leaf buffers and about 3.3 mW in the rest of the
tree. Structure, crossings, both equivalence proofs, gatesim, LVS and DRC passed with the
spares in, and none needed an entry for them.

The floorplan check's window on the placed utilization had its top at 12 points over the
start for the taps and placement's repair. The spares take 0.8 points, which the check
now counts apart, and the taps and repair came to 11.9 points with them in, against
11.6 in run 13, so the top is now 13 points.

Decap fill
----------

The fill step puts ``decap_12`` to ``decap_3`` into every gap of three sites or more,
largest first, and ``fill_1`` or ``fill_2`` into the rest. A decap cell beside a tie cell
would break npc.2 as the tie cell's neighbours do, so the site kept free beside each
``conb_1`` takes a ``fill_1`` first (306 in run 15). The first fill step with decap failed
on exactly that, with 46 decap cells in the tie cells' padding.

Run 15 has 50,281 decap cells over 449,155 um2, by ``make decap-budget`` on its routed
database, and 36,488 plain fill cells where run 13 had 116,567:

============= ======== ======= ======= ======= ======= =========== =====
area          decap_12 decap_8 decap_6 decap_4 decap_3 area (um2)  nF
============= ======== ======= ======= ======= ======= =========== =====
west band          321     379     426     799   1,005      19,583 0.057
north strip        375     390     322     461     522      16,218 0.051
north channel      212     166     138     242     250       8,030 0.025
centre band      8,970   6,023   4,305   5,917   5,204     276,433 0.906
south channel      192     140     116     197     183       6,828 0.022
south strip        454     392     309     492     454      17,227 0.055
east band        3,948   1,856   1,425   1,926   1,770     104,836 0.349
all             14,472   9,346   7,041  10,034   9,388     449,155 1.465
============= ======== ======= ======= ======= ======= =========== =====

The plan's decoupling budget derives what the decap covers of a clock edge's switching
charge in each area, from ``make decap-budget`` on run 15's layout. In all it is
1.465 nF, which at a droop of 5% gives 23% of the 565 pC that an edge takes, and the droop of an edge over the decap and the idle nets' 2.6 nF is about 138 mV (7.6%), 186 mV in the west band. The cells' leakage in the kit's Liberty is a few pW each, so the
leakage of sign-off's power moved by less than 0.1 uW.

What run 14 found
-----------------

Run 14 was a whole sign-off of the working tree's layout with spares and decap (commit
23a756c's flow). It gave SIGNOFF FAIL with 27 checks passed and three failed:

- ``antenna``: the address net ``net47447`` of bank 10 had 89 um of met4 in all, which
  gives the SRAM input (0.06 um2 of gate in the run-time LEF) a side-area ratio of 2,434.8
  against 400. The router's own antenna check credits the driver's diffusion there and
  read 182.5 against 3,436, so its repair never saw it (``tools/README.rst``). The route
  now holds every net into an SRAM to met1-met3 but for the way into the pin.
- ``electrical``: 12 pins at ss over the 0.75 ns slew limit, up to 1.18 ns. Each was on a
  net of a delay cell that the shift mode's hold rounds had made of a buffer at a
  receiver input, which the last setup rounds hold and which then drove a long net to a
  repeater far off. The fill step now gives every held delay cell whose net passes 0.6 ns
  a ``buf_4`` beside it, ahead of the last setup rounds.
- ``record``: power 225.1 mW against the recorded 218.2 mW. Run 15 renews the record.

The project's clock report on run 14's layout also missed rx_clk's insertion at ss
(3.592 against 3.5 ns). The routed balance had left rx_clk's sinks at 3.124 to 3.447 ns,
and the shift mode's hold rounds then legalised their buffers in the crowded north-west
corner by moving rx_clk's sub-taps and delay cells by up to 38 um, which lengthened their
nets from 165 to 226 um and from 10 to 54 um. Every cell of the trunk, the trees and the
scan clock is now held in place from the ECO rounds on and freed in the routed database.
On run 14's placement the three fixes gave rx_clk's sinks 3.200 to 3.461 ns and passed
sign-off's antenna, electrical and slack checks.

The north strip's congestion
----------------------------

The config-copies record gives the attempt at the cause of the overflow: three placement
regions that moved the configuration copies and the lanes' table reads beside their
readers made the global route 21,252 to 42,167 over capacity, against 3,042, and none was
kept. The cause is the gain table held three times at the north strip's east end, which
no region nearer the lanes has tracks for. With the spares in, the global route is 3,303
over capacity (run 14), and with the SRAM nets off met4 3,437 (run 15). The
detailed route ends with no violations in both.

Sign-off
--------

Run 15 is a ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of e66f71d, in
68 minutes with nothing reused. Sign-off gave SIGNOFF PASS with 29 checks passed, and the
clock report, the stage table, the floorplan, pin and route checks, the equivalence proof
and the hand-off views passed after it. The run ended with ``make signoff: open items:
route_global_overflow`` and an exit of 2, since the global route's overflow is still
listed in ``signoff/pending``. The check lines and the worst items are in
``runs/2026-12-26-signoff-1.2.txt``::

    SIGNOFF PASS pastel_ppf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    slack      setup/func/ss_100C_1v60   0.16025 ns (at least 0), u_commit/retire_slot_q[0]$_DFFE_PN0P_/Q to u_commit/walk_q$_DFFE_PN0P_/D
    slack      hold/shift/ff_n40C_1v95   0.032746 ns (at least 0), ahb_hwrite to u_regs/data_write$_DFFE_PN0P_/D
    clocks     slew/func/tt_025C_1v80    131.26 ps (at most 150), u_maps/g_port[10].g_slot[2].bits_q[26]$_DFF_PN0_/CLK; 0 of 22955 pins over
    electrical slew/func/ss_100C_1v60    0 pins over; worst g_port[4].u_bank/u_sram/addr1[5] 0.5029 ns (at most 0.75)

    mode   corner   group     sinks  earliest    latest    skew    slew  verdict
    func   slow     ingress    7788     4.096     4.335   0.239   0.236  ok
    func   slow     commit     4919     4.075     4.344   0.269   0.195  ok
    func   slow     packer     2006     4.092     4.337   0.244   0.164  ok
    func   slow     ungated    2156     4.089     4.360   0.271   0.181  ok
    func   slow     rx         5408     3.200     3.461   0.260   0.165  ok
    func   slow     domain              4.075     4.360   0.285          ok

The worst shift-mode hold is now on the AHB write strobe into the register file, +0.033 ns
at ff against +0.087 ns on a firing input in run 13. The fill step gave 162 held
delay cells a buffer, and the hand-off views read the same slacks as sign-off within 4 ps
(shift hold at ff 0.036 ns). The routed picture
is ``runs/2026-12-26-release-1.2-routed.png``.

Before and after
----------------

=================================== ====================== ======================
figure                              run 13 (release 1.1)   run 15 (release 1.2)
=================================== ====================== ======================
cells placed, sign-off (no fill)    127,536                128,937
cell area, sign-off                 1,411,208 um2          1,431,428 um2
spare clusters and cells            none                   90 and 1,440 (16,103 um2)
decap cells and area                none                   50,281 and 449,155 um2 (1.465 nF)
plain fill cells                    116,567                36,488
power at the workload (estimate)    218.2 mW               225.3 mW
of it clock and leakage             56.7 and 0.213 mW      62.4 and 0.214 mW
static IR drop (estimate)           1.42% (25.5 mV)        1.46% (26.3 mV)
setup, func, ss / tt / ff           +0.130 / +2.199 /      +0.160 / +2.254 /
                                    +2.984 ns              +3.016 ns
hold, func, ss / tt / ff            +0.459 / +0.223 /      +0.414 / +0.229 /
                                    +0.121 ns              +0.122 ns
setup, shift, ss / tt / ff          +18.47 / +18.64 /      +18.52 / +18.66 /
                                    +18.72 ns              +18.73 ns
hold, shift, ss / tt / ff           +0.449 / +0.191 /      +0.323 / +0.070 /
                                    +0.087 ns              +0.033 ns
core_clk insertion at ss            4.086 to 4.392 ns      4.075 to 4.360 ns
core_clk skew, domain / region, ss  0.306 / 0.294 ns       0.285 / 0.271 ns
rx_clk insertion and skew, ss       3.321 / 0.253 ns       3.461 / 0.260 ns
core_clk behind regional gates      88.6%                  87.2%
hclk insertion at ss (no target)    2.65 to 2.79 ns        3.07 to 3.17 ns
clock pins (sign-off)               22,685                 22,955
global route overflow               3,042                  3,437
detailed route, DRC                 0 violations, 0        0 violations, 0
=================================== ====================== ======================

The power rose by 7.1 mW, 5.6 mW of it in the clock network, which the spare flip-flops
account for as described above; the decap cells add 0.2 uW of leakage. The IR drop rose
with the power. rx_clk's latest sink is 0.14 ns later than in run 13 and 0.04 ns inside
its target. hclk's tree came out 0.4 ns later than in run 13. It has no insertion target,
and its port registers stay within 0.056 ns of their mean at ss, against 0.6. The worst
shift-mode hold kept only 0.033 ns at ff, on the AHB write strobe. The shift rounds left
0.151 ns there on the flow's own extraction, so sign-off reads this input 0.12 ns worse
than the flow, which the record of the clock closure also saw on the receiver inputs.

Not run or unchecked: crosstalk (no sign-off check asks for it); power and IR drop rest
on the SRAMs' typical-only view and the specification's 4 mW an SRAM, and are estimates,
as is the decap budget; no metal-only fix has been made on the spares yet; the spare
flip-flops are in no scan chain.
