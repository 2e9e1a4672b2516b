First placement
===============

``make place check-floorplan`` took the first synthesis (``LANES = 8``, 116,729 cells) through the
floorplan, power grid, scan swap, first global placement, chain stitch, repair and detailed
placement in under two minutes on eight threads. The picture (``make picture``) is
``2026-12-25-first-placement.png``.

.. image:: 2026-12-25-first-placement.png
   :width: 450

Floorplan
---------

The bands scaled to 1.097 times the first cut, which gives a core of 2,553.5 x 2,423.5 um (aspect
1.054) and a die of 6.29 mm2. The 1,382,435 um2 of cells, counted with their scan twins, fill
55.2% of the core outside the banks and their 10 um halos::

    floorplan: core 2553.46 x 2423.52 um, die 6.293 mm2, aspect 1.054, bands scaled by 1.097
    floorplan: 1382435 um2 of cells with scan twins, 55.2% of the area outside macros and halos
    scan swap: 26698 flip-flops swapped for scan twins, 24 clock gates given scan_en

Scan
----

The stitch gave 18 core_clk chains of 1,143 to 1,145 flip-flops, 5 rx_clk chains of 1,081 to
1,082 and one hclk chain of 700, and kept the 214 synchronizer stages in order. Repair then built
the scan_en tree, whose port drives a single buffer.

Timing
------

The first run ended with core_clk at -0.685 ns after placement. The worst 30 ends ran from the
squeeze's ``lane_entry`` registers to the first multiplier stage of the lanes, where 3.5 ns of the
path is wire and buffers across the centre band and a full adder takes 1.26 ns::

    u_squeeze/lane_entry[87]$_DFFE_PP_/Q   0.645
    ...
    load_slew48252/X (buf_6)               3.481
    g_lane[2].u_lane/_6447_/SUM (fa_2)     6.881
    g_lane[2].u_lane/s1_low[12]$_DFFE_PP_/D  9.191   slack -0.685

A setup repair after the electrical repair, with ideal clocks and a margin of 0.1 ns, now follows
in ``flow/place.tcl``. It resized 40,523 cells and left 849 fewer buffers.

================================ ============== ==============
placed timing at ss, ideal clock without repair  with repair
================================ ============== ==============
core_clk worst setup             -0.685 ns      +0.569 ns
core_clk total negative slack    -11.57 ns      0
rx_clk worst setup               +4.131 ns      +4.500 ns
hclk worst setup                 +2.555 ns      +2.615 ns
worst hold                       +0.190 ns      +0.140 ns
================================ ============== ==============

After repair the design holds 153,249 cells and 33,150 taps, 65.8% of the area outside the
banks and halos. The floorplan check passes every target, and the early sign-off checks (lock,
sdc, constrained, exceptions and taps, in both modes and all corners) pass on the placed DEF.

Not checked
-----------

Clocks are ideal, so the slack above carries no insertion, skew or gate lead, and hold means
little yet. Only the slow corner and the functional mode were timed. No global route ran, so
congestion in the channels and gaps is unknown, and the power grid's drop was not analysed.
