First synthesis
===============

The first synthesis of the whole RTL ran with ``make synth counts`` at the planned ``LANES = 8``.
Most units were not yet committed, so it ran on the working tree of the RTL at 10:57 on this day
(the SHA-256 of the concatenated hashes of ``rtl/*.sv`` begins 316b45af82c5), with
``SQUEEZE_ROUND_TRIP = 7`` and ``LANE_STAGES = 8``. Synthesis maps at the slow corner (ss, 1.60 V,
100 C) with the functional SDC, keeps every register by name and keeps the units as modules, so the
counts below are per unit. It gave 115,272 cells, of which 26,723 are registers, and met 9.259 ns
by its own estimate of the layout with 0.32 ns to spare. The log lines behind the figures here are
in ``tools/log-excerpts/2026-12-25-first-synthesis.txt``.

Cells by unit at 8 lanes
------------------------

========================================== ========= ======= ========= ======== ============
unit                                       instances cells   registers buffers  plan estimate
========================================== ========= ======= ========= ======== ============
port fronts                                12        14,583  5,592     367      11,000
ingress writers                            12        7,164   1,920     618      7,000
written maps                               1         22,530  5,760     727      12,000
banks and read capture                     12        480     396       48
firing table and commit                    2         9,826   2,653     493      5,000
squeeze                                    1         14,436  3,233     601      11,000
lanes                                      8         30,199  3,480     2,201    24,000
packer and CRC                             1         11,866  2,006     644      5,000
registers, crossings, resets, pass-through 4         3,886   1,664     162      5,000
clock gates, muxes and top-level glue      6         302     19        230
total                                      59        115,272 26,723    6,091    80,000
========================================== ========= ======= ========= ======== ============

The written maps (22,530 against 12,000) and the packer (11,866 against 5,000) account for most of
the excess over the plan's estimate. The maps hold the planned 5,760 flip-flops, but their set and
read logic takes 16,000 cells more, about 2.8 cells a bit. A lane takes about 3,770 cells.

Counts against LANES
--------------------

To size ``LANES``, the same synthesis ran on copies of that working tree that differ only in
``LANES``:

====== ======== ========= ====================================
LANES  cells    registers estimated slack at 9.259 ns
====== ======== ========= ====================================
2      87,400   22,685    0.10 ns
4      97,010   24,030    0.07 ns
6      108,199  25,374    0.17 ns
8      115,272  26,723    0.32 ns
10     126,290  28,067    0.15 ns
====== ======== ========= ====================================

Every two lanes add 7,000 to 11,000 cells, about 9,700 on average: two lanes and the squeeze's
larger carry buffer. The count nearest 83,000 is that of ``LANES = 2``, which is still 4,400 cells
over it. While the RTL was being written the total moved by about 1% from one
synthesis to the next.

Clock gating
------------

Synthesis added 24 leaf gates of ``sky130_fd_sc_hd__sdlclkp_4`` for 384 register bits, two in each
bank wrapper. It kept the multiplexers of 7,026 more enable bits because it judged their enables
late or untimed.

Not checked
-----------

No equivalence check or gate-level simulation ran on this netlist, and the slack above is
synthesis's own estimate with ideal clocks. The RTL was not committed, so this run cannot be
repeated from the repository as it stands.
