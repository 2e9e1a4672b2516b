Configuration copies and the overflow at the north strip's east end
===================================================================

Run 13's global route is 3,042 tracks over capacity (met1 2,002, met2 314, met3 694,
met4 32), and 1,977 of the congestion report's 3,034 tracks lie east of x = 2,150 um and
north of y = 2,400 um. We counted what fills that corner on run 13's global-route layout
and then tried to move the core copies of the configuration out of it, into a region
beside the lanes that read them. Each attempt was judged at the global route, from run
13's synthesis and floorplan, with setup and hold read on the parasitics of the global
routes at both corners. None was kept, and the flow is unchanged.

What fills the corner
---------------------

The corner holds 631 of the report's 1,654 overflowing gcell edges, and 1,934 of its
1,977 tracks over are horizontal. Its rows carry 29,157 um2 of cells:

=============================== ======= ==========
cells in the corner             count   area (um2)
=============================== ======= ==========
``u_regs``                      705     10,494
``u_cfg``                       460     9,293
buffers and inverters           995     7,264
lanes                           135     1,238
other top-level logic           146     868
=============================== ======= ==========

Of the buffers, 765 are setup repair's. The nets through the overflowing edges were traced
through buffers to the units that drive them, and each edge's overflow was shared equally
among the nets listed at it:

=================================================== ===========
driving cells                                       tracks over
=================================================== ===========
``u_regs`` gain registers, to copies and read mux   527
``u_regs``, the rest                                503
``u_cfg`` gain copies, to both lanes' table reads   240
``u_cfg``, the rest                                 66
lanes                                               203
other top-level logic                               164
clock and reset trees                               89
``scan_en``                                         54
AHB ports and the rest                              131
=================================================== ===========

The register file sends 568 nets to the copies (``reg_gain`` 512, ``reg_timeout`` 20,
``reg_flush_cycles`` 16, ``reg_range_scale`` 16, ``reg_gain_shift`` 4). Of the copies,
only ``cfg_gain`` lies in the corner. Its 512 nets feed 1,021 cells of the lanes' gain
table reads, which sit with the copies rather than with the lanes' registers:

===================== ===== ======================================= ==============================================
copy                  bits  copies at                               readers
===================== ===== ======================================= ==============================================
``cfg_gain``          512   north strip 214, east band beside       lanes' table cells: east band beside bank 2
                            bank 2 266, channel and below 32        800, north strip 214, elsewhere 7
``cfg_range_scale``   16    channel, x = 2,320 um                   lanes (100 loads), centre band's east end
``cfg_gain_shift``    4     channel, x = 2,210 um                   lanes (268 loads), east band beside bank 5
``cfg_timeout``       20    channel, x = 2,050 um                   ``u_commit`` (58 loads), x = 1,380 um
``cfg_flush_cycles``  16    north strip, x = 1,930 um               ``u_packer`` (32 loads), at the copies
``snapshot_held``     112   centre band's east end                  status copies beside them
===================== ===== ======================================= ==============================================

The lanes' registers are in the east band beside bank 5 (488) and at the east end of the
centre band (312). The gain table is thus held three times over, in the 512 registers of
``u_regs``, in their 512 copies and in each lane's first table cells, which take all 512
bits, and the placer keeps the three together as one blob at the north strip's east end.
The strip's rows there are 61 um tall (22 rows), so the blob's short nets run along it, on
met1 and met3. The narrow part of the table read, the index and the two 16-bit entries of
each lane, is what runs long, from the blob to the lanes' registers, and it is also the
worst setup path on the global routes (``g_lane[1].u_lane/s2_range[14]`` to ``s3_g0[11]``).

Attempts
--------

Each attempt put a group of cells into one region (``odb::dbRegion_create``, inclusive)
before the first global placement:

1. The copies of ``cfg_gain``, ``cfg_range_scale`` and ``cfg_gain_shift`` with their load
   muxes (1,064 cells), in the east band beside bank 5 (x 2,507.92 to 2,630.28 um,
   y 1,457.46 to 2,002.56 um), where the lanes' registers are.
2. The same with the 578 first cells of the lanes' table reads.
3. The group of attempt 2 in the east band beside bank 2 (y 2,002.56 to 2,464.10 um), just
   below the corner.

================================ ========= ========= ========= ========= =========
global route                     run 13    1         2         3
================================ ========= ========= ========= ========= =========
overflow, tracks                 3,042     27,826    42,167    21,252
met1                             2,002     5,036     7,186     4,509
met2                             314       14,662    21,617    10,356
met3                             694       3,026     4,425     2,708
met4                             32        5,102     8,939     3,679
corner share of the report       1,977     20        12        1,029
setup at ss (ns)                 -0.535    -5.375    -5.091    -4.030
endpoints short at ss            47        1,029     424       135
hold at ss (ns)                  +0.364    +0.354    +0.327    +0.396
setup at ff (ns)                 +2.760    +1.479    +0.283    +2.639
hold at ff (ns)                  +0.074    +0.050    +0.037    +0.030
place, clock tree, global route  2.4 min   2.8 min   3.5 min   2.6 min
================================ ========= ========= ========= ========= =========

Run 13's own global route is already 0.535 ns short of setup at ss, on the lanes' table
read, whose capture clock arrives 0.45 ns before its launch clock ahead of the routed
clock balance. The routed rounds take run 13 to +0.130 ns at sign-off. Its stages took
55 s (placement), 58 s (clock tree) and 28 s (global route), and rebuilding them gave the
same overflow and report.

Attempt 1 emptied the corner, but 294 of the 512 gain registers of ``u_regs`` followed the
copies down the east band beside bank 2, and the 512-bit crossing then ran along it. The
east band with its halo (x = 2,462 to 2,640 um) has 495 vertical tracks after the layer
adjustments at y = 1,900 to 2,050 um, and all three attempts asked 723 to 761 there. The
region also took no other cells (in attempt 1 its rows were 40% full, of group members,
the buffers that repair gave them and the taps), so the lanes' registers moved into the
centre band. In attempt 1 the lanes' table cells went with them and 1,024 wires ran from
the copies to the centre band. In attempts 2 and 3 the table cells stayed with the copies,
and the index and entries ran long instead. In all three the table read was the worst
path, 4.0 to 5.4 ns short at ss. In attempt 3, 234 of the gain registers settled below the
region and 251 stayed in the north strip, so the bus crossed it.

The bus from ``u_regs`` into the copies is bounded by one core_clk period and can run long
for timing, but not for routing, since no way out of the corner has room for 512 more
wires. The copies belong beside the registers they copy, and the lanes' table cells beside
the copies, which is where the placer already puts them.

The placer already swells cells where its own estimate of the routes is congested, without
being asked to. On the layout with the spare cells (overflow 3,303), asking for it with
``-routability_driven`` in the first global placement gave the same placed DEF, byte for
byte.

Not run: detailed routing and sign-off of the attempts, a soft region (the 40% density cap
over the corner is in the routed-balance record), a region for the register file itself,
and other placement seeds.

Maps
----

The global route's overflow, from yellow to red, over the die (banks grey):

.. image:: 2026-12-26-congestion-baseline.png

Run 13.

.. image:: 2026-12-26-congestion-copies-east-mid.png

Attempt 1.

.. image:: 2026-12-26-congestion-table-east-mid.png

Attempt 2.

.. image:: 2026-12-26-congestion-table-east-top.png

Attempt 3.
