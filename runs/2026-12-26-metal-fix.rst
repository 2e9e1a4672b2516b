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

What would close it
-------------------

The fix's function is complete and proved. Its timing misses for want of spare cells:
about 120 are needed where the base layers have 40 within 300 um of the counters and 70
within 500 um. The worst paths are the flags' compares (16 bits for the +1 counters,
12 for the late and invalid counts), whose gates stand up to 800 um from the counter
bits they read, and the gates on the counters' own longest paths, which cost 0.5 to 2.7 ns
against 0.6 to 1.0 ns of slack in release 1.2. A hand-placed fix could gain some of it, for
example by giving the late count's carry out of bit 3 a single new load, but the compare
trees alone need about 75 gates. Either the change goes into the base layers, or a base for
a fix of this kind needs about three times the spare cells within 300 um of the counters.

Not run or unchecked: crosstalk; a scan test of the five flag flip-flops, which are in no
scan chain; the exact totals of ``LATE_COUNT`` between 0xFFF0 and 0xFFFF at the ports
(the proofs give them, the bench reads a few).
