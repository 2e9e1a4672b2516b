Release 1.3 in all layers
=========================

Release 1.3 (saturating error counters, revision 0x02) could not be closed as a fix in metal
only on release 1.2's base layers, for want of spare gates within reach of the counters (the
metal-fix record). It is now built in all layers from ``rtl/``, with a new spare plan in its
base layers: clusters beside the groups of registers where fixes land and a coarser grid for
the rest (the plan's spare cell section). The RTL of the counters is the flag structure that
release 1.3 already had; only a comment changed, and the synthesis of the new text is the same
netlist byte for byte.

What changed in the flow
------------------------

- Synthesis reads ``rtl/`` itself. Release 1.2's RTL is still rebuilt from the generated
  difference, for the proofs and bench runs that must fail on it. The fix's scripts, the base
  digest and its check are gone.
- The floorplan holds the die at the freeze outline (core 2,620.16 x 2,559.52 um). The new
  netlist needs 0.8 um2 more of cells, and the bands scaled to 55% would have made the core one
  site wider and the die 6,816,799 um2, over the limit of 6,815,612. The bands are now scaled to
  fit the outline, and what they leave of it goes to the east band and the north strip.
- The spare plan: 70 general clusters at a pitch of 320 um (90 at 240 um before) and group
  clusters placed by ``flow/spares.tcl`` from ``flow/spare_groups.tsv``, checked by the floorplan
  check and reported by ``make spare-reach``.
- The global placer's target density is 0.58 (0.62 before), for the reason below.
- Every port keeps its buffer through the repairs of placement and the clock tree
  (``tools/repair_hooks.tcl``). A first routed layout failed sign-off's port check on
  ``rcv_valid[11]``, whose input buffer placement's setup repair had merged into one
  ``nand2_8`` on the port.
- The core clock mux takes the kit's ``mux2_8`` in the clock step. With the RTL's ``mux2_4`` the
  same layout reached 4.504 to 4.535 ns of core_clk insertion at ss in the clock report, over
  the 4.5 ns limit: the mux drove the three regional gates and the ungated fans with a 0.29 ns
  slew, and the gates took 0.59 to 0.65 ns behind it. With ``mux2_8`` the clock step's sinks came
  out 0.13 to 0.14 ns earlier (3.560 to 3.839 ns against 3.696 to 3.965 ns on the clock step's
  estimate) and the routed balance's latest tap without delay cells at 4.258 ns against 4.448.

Synthesis
---------

Synthesis of the whole design draws its cells anew after any change of the text, so every
unit's netlist differs from release 1.2's, not only the counters'. The new netlist has
87,929 instances with the SRAMs (87,684 in release 1.2), 22,690 registers (22,685, the five
flags added) and 964,323 um2 of standard cells, and synthesis estimates 0.05 ns to spare at
its clock (0.13 ns for release 1.2).

Placement density
-----------------

The first global route of the new netlist, with release 1.2's settings, was 35,946 tracks over
capacity, against 3,437 in run 15. The congestion map has the west band full along its whole
height, and the cell counts by area show why: the global placer had moved the commit
scheduler's timestamp table and age compare (the 200 ``stamp_q`` registers and their logic,
about 1,700 cells) from the north channel and the centre band into the west band, beside the
receiver ports' fronts and the written maps, and the wave pipe's second stage with them. The
west band was 90% full after placement, and its wires crossed the band to the north and the
centre.

.. image:: 2026-12-27-congestion-density-0.62.png

Each attempt below ran placement, the clock step and the global route on the same netlist
and floorplan, at eight threads:

=========================================== ========= ======== ========= ==================
attempt                                     overflow  usage    wire (m)  setup at placement
=========================================== ========= ======== ========= ==================
run 15 (release 1.2, density 0.62)          3,437     54.7%    13.10     +0.725 ns
density 0.62, new spare plan                35,946    63.4%    15.58     +0.342 ns
density 0.62, release 1.2's spare grid      19,819    60.1%    14.72     not recorded
density 0.62, west band at most 70%         20,794    52.1%    12.57     +0.363 ns
density 0.58, west band at most 70%         6,442     48.9%    12.01     +0.436 ns
density 0.60                                17,945    58.7%    14.05     +0.749 ns
density 0.58                                2,589     53.2%    12.70     +0.686 ns
density 0.58, ports and clock mux as kept   1,968     53.0%    12.62     +0.615 ns
=========================================== ========= ======== ========= ==================

A density cap on the west band for the global placer emptied it, but the placer then moved the
commit scheduler next to the packer at the east edge of the centre band, which overflowed
there instead. With the cap the placer also found too little free area for 0.58 and raised the
target to 0.60 itself. A target of 0.58 without the cap, just above the 55% utilization, kept
the stamp logic out of the west band and spread the cells over the bands, and the overflow
fell below run 15's. At 0.60 it was 17,945 again, so the result is steep in the target, and a
later netlist may need the same study. The cap was not kept. The row at 0.60 ran with the port
change below in place, the rows above it without. The last row is the layout that the flow now
builds, after the port and clock mux changes above, which change placement's repair and the
clock step. The spare grid's pitch was 320 um in every row but the third.

.. image:: 2026-12-27-congestion-release-1.3.png

What the new spares change
--------------------------

The same flow with the general grid alone (no group clusters) gave 2,064 tracks over capacity,
against 1,968 with them. By the router's list of overflowing edges, the group clusters add 62
in the north strip, where the register file's group has 12 clusters, and take 91 from the east
band and 115 from the column gaps and bank edges. Before the port and clock mux changes the
same pair gave 2,544 without and 2,589 with them (east band +99, centre band +70, north strip
-26). Both differences are within what a changed placement moves by itself, and both totals are
below run 15's 3,437.

Sign-off run 18
---------------

Run 18 is a ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 27e9342,
with nothing reused from an earlier build. The flow's own layout of the same commit (the last
row above) came out the same to the byte, so the figures of the study and of run 18 are of
one layout. Sign-off gave SIGNOFF PASS with 28 checks passed (``runs/2026-12-27-signoff-1.3.txt``)::

    PASS  electrical   19 of 19 items passed, 517 s
    PASS  slack        42 of 42 items passed, 523 s
    PASS  drc          3 of 3 items passed, 2710 s
    SIGNOFF PASS pastel_ppf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone stood where sign-off finds no locked copy of the limits, so its ``lock`` check was
not applicable there; ``signoff run --only lock`` in the working tree passed on the same
limits file.

=================================== ========================= =========================
figure                              run 15 (release 1.2)      run 18 (release 1.3)
=================================== ========================= =========================
global route overflow               3,437                     1,968
setup, func, ss / tt / ff (ns)      +0.160 / +2.254 / +3.016  +0.075 / +2.222 / +2.995
hold, func, ss / tt / ff (ns)       +0.414 / +0.229 / +0.122  +0.454 / +0.230 / +0.113
hold, shift, ss / tt / ff (ns)      +0.323 / +0.070 / +0.033  +0.372 / +0.154 / +0.044
worst slew at ss (ns)               0.503                     0.488
core_clk insertion at ss (ns)       4.075 to 4.360            4.047 to 4.344
core_clk skew at ss, domain (ns)    0.285                     0.297
rx_clk insertion and skew (ns)      3.461 / 0.260             3.232 / 0.309
gated share of core_clk registers   87.2%                     87.2%
spare cells                         1,440 in 90 clusters      1,904 in 119 clusters
decap cells                         50,281                    52,888
power at the workload (mW)          225.3                     223.9
static IR drop                      1.46%                     1.50%
=================================== ========================= =========================

The worst setup path at ss runs from a stage of the core inputs' reset synchronizer to
``ingress_enable_q``, +0.075 ns. No register of the five error counters is among the 25 worst
endpoints that sign-off lists at ss, and ``make spare-reach`` on the routed layout finds every
group's minimum met at every register (``runs/spare_reach.txt``).


Not run or open
---------------

- The counters' metal-only fix of release 1.3 was not rehearsed on the new base layers. The
  group minimums come from what that fix needed (the plan), and ``make spare-reach`` shows them
  met at every register of the five counters.
- The plan's review of the spare plan is in the design review document, with what was changed
  for each finding and what stays open.
