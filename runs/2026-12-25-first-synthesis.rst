First synthesis
===============

The first synthesis of the whole RTL ran with ``make synth counts`` on the RTL of commit ea46f3c,
with the package's working copy at ``SQUEEZE_ROUND_TRIP = 7`` and ``LANE_STAGES = 8``, at the
planned ``LANES = 8``. Synthesis maps at the slow corner (ss, 1.60 V, 100 C) with the functional
SDC, keeps every register by name and keeps the units as modules, so the counts below are per
unit. It gave 116,729 cells, of which 26,698 are registers, and met 9.259 ns by its own estimate
of the layout with 0.08 ns to spare::

    Note: [FLOW-040] 116729 cells, 26698 of them registers, area 4629722.1; the clock of 9.26 ns is met with 0.08 ns to spare

Cells by unit at 8 lanes
------------------------

========================================== ========= ======= ========= ======== ============
unit                                       instances cells   registers buffers  plan estimate
========================================== ========= ======= ========= ======== ============
port fronts                                12        15,843  5,592     791      11,000
ingress writers                            12        7,213   1,896     709      7,000
written maps                               1         22,813  5,760     885      12,000
banks and read capture                     12        480     396       48
firing table and commit                    2         9,829   2,653     732      5,000
squeeze                                    1         14,234  3,233     484      11,000
lanes                                      8         30,028  3,480     2,574    24,000
packer and CRC                             1         11,968  2,007     736      5,000
registers, crossings, resets, pass-through 4         3,949   1,662     205      5,000
clock gates, muxes and top-level glue      6         372     19        293
total                                      59        116,729 26,698    7,457    80,000
========================================== ========= ======= ========= ======== ============

The written maps (22,813 against 12,000) and the packer (11,968 against 5,000) account for most of
the excess over the plan's estimate. The maps hold the planned 5,760 flip-flops, but their set and
read logic takes 16,000 cells more, about 2.8 cells a bit. A lane takes about 3,750 cells.

Counts against LANES
--------------------

To size ``LANES``, the same synthesis ran on copies of the RTL that differ only in ``LANES``:

====== ======== ========= ====================================
LANES  cells    registers estimated slack at 9.259 ns
====== ======== ========= ====================================
2      87,971   22,660    0.08 ns
4      96,983   24,005    0.13 ns
6      106,731  25,349    0.07 ns
8      116,729  26,698    0.08 ns
10     126,991  28,042    0.17 ns
====== ======== ========= ====================================

Each pair of lanes adds about 5,000 cells (two lanes and the squeeze's larger carry buffer). The
count nearest 83,000 is that of ``LANES = 2``, which is still 5,000 cells over it.

Clock gating
------------

Synthesis added 24 leaf gates of ``sky130_fd_sc_hd__sdlclkp_4`` for 384 register bits, two in each
bank wrapper. It kept the multiplexers of 7,686 more enable bits because it judged their enables
late or untimed::

    Note: [SEQ-011] module pastel_ppf: 24 clock gates for 384 bits, of which 0 keep a multiplexer; no gate for 0 bits in small sets and 7686 with a late or untimed enable

Not checked
-----------

No equivalence check or gate-level simulation ran on this netlist, and the slack above is
synthesis's own estimate with ideal clocks.
