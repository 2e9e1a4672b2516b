The metal-only fix of release 1.3
=================================

Release 1.3 makes the five error counters saturate at 0xFFFF and raises the revision in
``ID`` to 0x02, as a change in metal only on release 1.2's base layers. The specification,
the RTL, the bench runs ``saturate_late`` and ``saturate_drop`` and the counter proofs carry
the change, and the plan's section on the metal-only fix describes its logic. This record
gives the fix's layout runs. Run 16 was the first whole sign-off of the fix and run 17 the
second, after two faults of run 16 were mended. Neither is signed off: the fix misses setup
at ss and the slew limit, because the base layers have too few spare cells near the
counters.

The base layers
---------------

The flow rebuilds release 1.2's RTL from ``rtl/`` and the generated difference back to it,
and ``make base-rtl`` checks each file against release 1.2's checksums. The rebuilt base
layers of both runs have release 1.2's cells where run 15 had them::

    base digest: 242213 cells, c8ca17756f9f7e4e06a8e2b8b2b0c9eeb784e7ed74162c7a428aeb7f1b0640f6
    base digest: the layout's cells are those expected

The base synthesis netlist was also byte for byte run 15's.

Where the spares are
--------------------

The five counters and their adders sit together at the east edge of the centre band,
60 um from the die's edge. The fix takes 121 spare cells: 100 logic gates, 8 buffers and
the 5 flip-flops of the flags for the counters, and 8 cells for ``ID`` near the north edge.
From ``make fix-map`` on run 17:

====================================== ======= ======= ======= =======
within this of the counters (um)           150     300     500     800
====================================== ======= ======= ======= =======
spare logic cells in the base layers        10      40      70     151
of them taken by the fix                    10      35      59      90
====================================== ======= ======= ======= =======

Most of the 35 cells taken within 300 um are the gates on the counters' longest paths: the
stop of each +1 counter's enable, the held inputs and overflow gates of the late and
invalid counts and the flags' own gates, at 85 to 350 um from their loads. The compares of the flags take
clusters up to 800 um away, and 26 of their gates stand beyond what their inputs can drive
within the slew limit.

.. image:: 2026-12-26-metal-fix-map.png

The map shows the spare clusters in grey, the cells that each change takes (late red, fire
drop blue, timeout green, forced orange, invalid purple, ``ID`` cyan) and the changed
registers in black.

Run 16
------

Run 16 is a ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 5d7e28b.
The flow took 14 minutes to the fix, and the fix step itself under a minute. Sign-off gave
SIGNOFF FAIL with the slack and electrical checks open and the frozen check failed on two
faults:

- The router's antenna cure put three diodes in place of filler cells, which a change in
  metal only cannot have::

      fail base_layers: 6 changes: FILLER_480_5601 (sky130_fd_sc_hd__fill_2 gone from 2586.58 1316.48 R0), ...

  The fix step now cures antennas with metal bridges alone (``-bridge_antennas``): 40 jumpers
  and no diode on the same base layers.
- The sign-off configuration listed every metal layer as one that must not change. It now
  keeps the ports, base layers, pins, pin order and outline, and leaves the metal free.

Everything else passed, gatesim among them, which ran all twelve bench runs on the fix's
netlist from four start states. The run's figures are in the table below.

Run 17
------

Run 17 is a ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 2528682,
with both faults mended. The flow took 15 minutes to the GDS and sign-off 43 more. Sign-off
gave SIGNOFF OPEN with 28 checks passed and two open, both listed in ``signoff/pending``::

    OPEN  electrical   7 of 19 items passed, 454 s
            fail slew/func/ss_100C_1v60: 264 pins over; worst spare_21_5/B 4.507 ns (at most 0.75), spare_39_7/Y 4.479 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 12 pins over; worst spare_39_7/Y 263.5 fF (at most 86.07), spare_65_9/X 346.2 fF (at most 189.5)
    OPEN  slack        41 of 42 items passed, 470 s
            fail setup/func/ss_100C_1v60: -2.7264 ns (at least 0), u_commit/fire_drop_count_q[5]$_DFFE_PN0P_/Q to u_commit/fire_drop_full_q$_DFF_PN0_/D; 25 of 46024 endpoints miss, by 16.83 ns in all
    PASS  frozen       5 of 5 items passed, 749 s
    PASS  gatesim      24 of 24 items passed, 1063 s
    SIGNOFF OPEN pastel_ppf (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

The worst setup endpoints at ss are the flags' compares and the invalid count's carry
(``fire_drop_full_q`` -2.726 ns, ``invalid_count[3]`` -1.083 ns, ``invalid_high_full_q``
-0.999 ns). The read data bits of the revision meet setup with +0.368 and +0.598 ns. The
fix step's own extracted timing gives each group at ss:

=========================== ==========
endpoints                   setup (ns)
=========================== ==========
``late_count_q``            -0.886
``fire_drop_count_q``       -0.569
``timeout_count_q``         -0.236
``forced_count_q``          -0.662
``invalid_count``           -1.650
``late_high_full_q``        -0.452
``fire_drop_full_q``        -3.015
``timeout_full_q``          +1.401
``forced_full_q``           +0.817
``invalid_high_full_q``     -1.816
=========================== ==========

Every other check passed, and so did the project's own after it: the base check, the
clock report (every target met, rx_clk's latest sink 3.461 ns at ss), the floorplan and pin
checks, the route check with the overflow and the fix's setup open as listed, the
equivalence proof and the hand-off views. ``make signoff`` ended with::

    make signoff: open items: pastel_ppf:slack pastel_ppf:electrical route_global_overflow route_setup_slow

The commits after 2528682 change the bench's two saturation runs (reads at exactly 0xFFFF
and counting after a core reset), the proofs (exact next values) and documents, and add the
fix map; they were not run through ``make signoff``.

Before and after
----------------

=================================== ========================== ==========================
figure                              run 15 (release 1.2)       run 17 (release 1.3)
=================================== ========================== ==========================
setup, func, ss / tt / ff (ns)      +0.160 / +2.254 / +3.016   -2.726 / +2.254 / +3.016
hold, func, ss / tt / ff (ns)       +0.414 / +0.229 / +0.122   +0.414 / +0.229 / +0.126
hold, shift, ss / tt / ff (ns)      +0.323 / +0.070 / +0.033   +0.321 / +0.068 / +0.032
pins over the slew limit at ss      0                          264
cells                               242,213                    242,213
cell area (um2)                     1,431,428                  1,431,428
wire (mm), vias                     10,094.2, 1,344,092        10,143.6, 1,352,901
power (mW), IR drop                 225.3, 1.46%               225.4, 1.46%
bench runs                          10                         12
coverage, lines and branches        99.2%, 98.9%               99.4%, 98.7%
=================================== ========================== ==========================

Later attempts on the patch
---------------------------

After run 17, three changes to the patch script were tried on the same base layers (the
layout that ``make check-base`` finds equal to run 15's). Each is kept as a patch of
``flow/fix_patch.py`` in ``runs/2026-12-26-fix-attempts/``, generated by ``diff`` and named in
the table; none is in the flow. The figures are the fix step's own, with the same 8 threads:
setup at ss on the global routes, then on the detailed routes extracted with the kit's
maximum rules (the step that read -3.015 ns for run 17's patch, where sign-off read
-2.726 ns). None went through sign-off. The last row counts the pins that the fix step's
own check finds over the slew limit (301 for run 17's patch, where sign-off found 264 at ss).

- A (``bit0.patch``): each counter that adds one keeps its value by holding bit 0 at 0
  where the carry chain of bits 15 to 1 reads it, and by stopping the enable only at bit 0's
  own cells. The enable reaches the chain about 1.5 ns after bit 0 (fire drop, on run 15's
  sign-off parasitics), so the chain no longer waits for a stop gate. The script evaluates
  the held chain on 42 states and both enable values before it takes this cut.
- B (``near.patch``): A, with a register of a different meaning in place of each flag. The
  register holds, a cycle late, whether bits 15 to 1 (for the late and invalid counts,
  bits 15 to 5) were all ones, and the counter is full when that register and bit 0 (bit 4)
  are both set. Since a count grows by less than its low part's range in a cycle and
  cannot wrap, this is exact: the count is at 0xFFFF (bits 15 to 4 at 0xFFF) exactly when both
  are set. The wide compare then has a whole cycle and no late input, and the enable or the
  carry out of bit 3 gets no new load from it. The late count's overflow takes a NAND of
  the carry and the full term and an OR NOT into each low bit, from a nand2 and an inverter
  on the early input. This needs the RTL to hold such registers; B keeps the flags' names
  and was only timed, not proved.
- C (``reach.patch``): B, with each compare built within the load budget of every net it
  touches (the load at which the driver slews 0.72 ns at ss, from Liberty; 0.235 fF/um of
  routed wire in the base layers, 0.25 fF/um of new span), the gate that has fewest
  spares in reach joined first, buffers carrying a signal toward its tree, and the clusters
  that are the only ones in reach of some counter bit kept back from the other gates.
- D (``plan.patch``): C with a hand plan of the clusters that each change may take: the late
  and invalid counts' longest paths cluster 43 (the invalid count's compare 41, 42 and 84
  too), the timeout count 44, 85 and 86, the forced count 53 to 55 and 85 to 87, the fire
  drop count the clusters west and south of the counters.

=============================== ============ =========== =========== =========== =========== ===========
setup at ss, global / extracted run 17 patch A           B           C           D
=============================== ============ =========== =========== =========== =========== ===========
spare cells, beyond reach       121, 26      134, 27     113, 23     133, 19     132, 19
``late_count_q``                -0.71 -0.89  -0.72 -0.89 -0.41 -0.64 -1.06 -1.25 -0.42 -0.65
``fire_drop_count_q``           -0.16 -0.57  +0.12 -0.18 +0.80 +0.57 +0.70 +0.55 +0.01 -0.03
``timeout_count_q``             -0.00 -0.24  +0.58 +0.23 +0.69 +0.55 +0.70 +0.46 +0.77 +0.63
``forced_count_q``              -0.56 -0.66  -0.02 -0.09 -0.02 -0.21 -0.20 -0.29 +0.06 +0.15
``invalid_count``               -1.00 -1.65  -1.01 -1.39 -0.78 -0.99 -0.92 -1.25 -0.62 -0.79
late flag or register           -0.13 -0.45  -0.13 -0.69 +1.02 +0.51 -4.72 -6.12 -1.87 -3.23
fire drop flag or register      -2.22 -3.02  -7.38 -9.51 +0.39 -0.22 +0.69 +0.07 -0.75 -1.52
timeout flag or register        +1.53 +1.40  -0.79 -1.63 +1.01 +0.30 +1.73 +1.14 +0.52 -0.60
forced flag or register         +1.44 +0.82  +2.74 +2.25 +2.75 +2.32 +4.24 +4.20 +4.14 +4.20
invalid flag or register        -0.60 -1.82  -1.54 -2.74 +0.29 -0.93 -0.18 -1.55 +0.63 +0.08
slew check, pins over           301          338         293         221         181
=============================== ============ =========== =========== =========== =========== ===========

B has the best setup: its registers meet at ss on the global routes (extracted, the fire drop and
invalid registers miss by 0.22 and 0.93 ns), the fire drop and timeout counts meet on their
own paths and the forced count misses by 0.21 ns, with 8 cells fewer than run 17's patch.
What is left in B is the late count's low bits (the carry out of bit 3 arrives at 10.66 ns
at ss in run 15's sign-off, 1.46 ns before they must settle), the invalid count's hold of its carry, and the
slew limit on 79 nets, most of them counter bits and buffered copies that drive a new
load too far away. C keeps more nets within their budgets (221 pins) but runs out of
gates in reach and puts the late count's gates farther off. D has the fewest misses of the
slew limit (181 pins) and no gate more than 327 um from its inputs, but the late count's
compare, whose bits' strongest copies reach 200 to 250 um, finds no free gate within that
distance once clusters 43 and 44 hold the longest-path gates and the timeout bits.

Where the compares' first gates can stand
-----------------------------------------

``make fix-reach`` (``scripts/fix_reach.py``) asks, for each bit that a compare reads, which
spare gates a new load on its strongest net can reach within the slew limit, under the
kindest assumptions the layout allows (0.75 ns from an input slew of 0.1 ns, 0.20 fF/um of
new wire). Its report on run 17's patch is ``runs/2026-12-26-fix-reach.txt``. Taken one at a
time, every bit has gates in reach (72 of 72 can take distinct inputs at once), but 29 bits reach
three clusters or fewer, and those are the clusters the counters' longest paths need:

- eleven bits of ``TIMEOUT_COUNT`` and bits 1 to 3 of ``FORCED_COUNT`` reach clusters 44 and
  85 alone, and with the figures of C (0.25 fF/um, 0.72 ns) C still placed seven gates of the
  timeout compare beyond their inputs' reach;
- bits 7 to 15 of ``FORCED_COUNT`` reach clusters 53 to 55 alone;
- bits 7, 8, 13 and 14 of ``INVALID_COUNT`` and bits 7 and 9 of ``LATE_COUNT`` reach clusters
  43 and 44 and one more at most, bit 7 of ``INVALID_COUNT`` those two alone.

Clusters 43 and 44 are also the only ones within 110 um of the late and invalid counts,
whose gates have 1.0 to 1.5 ns for the stage and the wire: the late count needs about nine
cells there (the overflow gate, four ORs with their inverters, the hold of its carry and an
inverted full term), the invalid count the hold of its carry. Each cluster holds ten logic
gates and two buffers. With cluster 44 kept for the eleven timeout bits and the hold of
their bit 0, cluster 43 cannot take both counts' gates: the plan is one or two cells short
before any margin, and every placement tried left one of these paths or the slew limit
open.

What would close it
-------------------

The fix's function is complete and proved. Its timing misses for want of spare cells near
the counters, not in the whole die. A fix of this kind needs, beside each group of status
counters, a cluster of spare gates within about 80 um of their registers: for the late,
fire drop and invalid counts at least 20 logic gates with four OR-capable cells (or2 or
mux2) and six inverters, and for the timeout and forced counts about 14 AND-capable inputs
each. The base layers of release 1.2 hold two clusters of ten logic gates at 80 to 110 um.
The register structure of attempt B (a register of bits 15 to 1, or 15 to 5, a cycle late,
and the full term from it and the lowest bit) takes the compares off every critical path and
should be the RTL of a next attempt. On these base layers no placement found meets setup at
ss and the slew limit, and the cells within reach of the late and invalid counts' longest
paths leave none to spare: the change goes into the base layers, or onto a base with more
spares beside the counters.

Not run or unchecked: crosstalk; a scan test of the five flag flip-flops, which are in no
scan chain; the exact totals of ``LATE_COUNT`` between 0xFFF0 and 0xFFFF at the ports
(the proofs give them, the bench reads a few).
