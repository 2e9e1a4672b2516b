First placement
===============

``make place check-floorplan`` took the synthesis of the RTL working tree at about 11:00 on this
day (``LANES = 8``, 117,908 cells, 26,723 registers) through the floorplan, power grid, scan swap,
first global placement, chain stitch, repair and detailed placement in under three minutes on eight
threads. The picture comes from ``make picture``.

.. image:: 2026-12-25-first-placement.png
   :width: 450

Floorplan
---------

The bands scaled to 1.102 times the first cut, which gives a core of 2,554.8 x 2,437.1 um (aspect
1.048) and a die of 6.33 mm2. The cells, counted with their scan twins, fill 54.7% of the core
outside the banks and their 10 um halos::

    floorplan: core 2554.84 x 2437.12 um, die 6.332 mm2, aspect 1.048, bands scaled by 1.102
    floorplan: 1390307 um2 of cells with scan twins, 54.7% of the area outside macros and halos
    scan swap: 26723 flip-flops swapped for scan twins, 24 clock gates given scan_en

Scan
----

The stitch gave 18 core_clk chains of 1,145 or 1,146 flip-flops, 5 rx_clk chains of 1,081 or 1,082
and one hclk chain of 702, and kept the 214 synchronizer stages in order. Repair then built the
scan_en tree, whose port drives a single buffer.

Timing
------

An earlier run of the same flow without setup repair, on a netlist of 116,729 cells, ended with
core_clk at -0.685 ns. The worst 30 ends ran from the squeeze's ``lane_entry`` registers to the
first multiplier stage of the lanes. On the worst of them about 3.5 ns of the 9.2 ns went to wire and
buffers between the squeeze and lane 2, and one full adder took 1.26 ns. The path is in
``tools/log-excerpts/2026-12-25-first-placement.txt``.

A setup repair with ideal clocks and a margin of 0.1 ns now follows the electrical repair in
``flow/place.tcl``. In this run it resized 54,131 cells, removed 7,950 buffers and added 8,336.

================================ ============================ ==============
placed timing at ss, ideal clock earlier run, without repair  this run
================================ ============================ ==============
core_clk worst setup             -0.685 ns                    +0.595 ns
core_clk total negative slack    -11.57 ns                    0
rx_clk worst setup               +4.131 ns                    +4.456 ns
hclk worst setup                 +2.555 ns                    +3.491 ns
worst hold                       +0.190 ns                    +0.140 ns
================================ ============================ ==============

The least core_clk slack now lies in the lanes (stage 5 to 6, +0.595 ns), the commit's sums
(+0.701 ns), the ingress writers (+0.705 ns) and the FIFO reads into them (+0.713 ns), and the
range scale from ``u_cfg`` into the lanes' first stage (+0.733 ns).

The placed design holds 154,819 cells (1,614,555 um2) and 33,895 taps, 65.2% of the area outside
the banks and halos. The floorplan check passes every target, and the early sign-off checks (lock,
sdc, constrained, exceptions and taps, in both modes and all corners) pass on the placed DEF, with
a scratch configuration that holds the entries these constraints need.

Power grid
----------

``make ir-estimate`` took every SRAM at 10 mW and the logic at the typical corner with the timer's
default activity, 232 mW in all, and fed each met5 strap only at its two ends. The worst static drop
was 9.6 mV on VDD (0.53%) and 9.4 mV on VSS (0.52%), against the specification's 2%.

Not checked
-----------

Clocks are ideal, so the slack above carries no insertion, skew or gate lead, and hold means
little yet. Only the slow corner and the functional mode were timed for setup; the scan shift mode
met setup by 16.7 ns and hold by 0.14 ns with ideal clocks. No global route ran, so congestion in
the channels and gaps is unknown. The RTL was not committed, so this run cannot be repeated from
the repository as it stands.
