First sign-off
==============

This record covers the first runs of the whole flow at full size (``LANES = 2``): the clock
structure, routing, the GDS and the first whole sign-off runs. Synthesis gave 87,684 cells
with 22,685 registers, and placement 142,663 instances (taps included) on a die of
2,505.2 x 2,314.7 um (5.80 mm2) with 54.9% of the area outside the banks filled at the
start. Run 1 is the first layout that went through every step, run 2 the same flow after
the fixes that run 1's sign-off called for, and run 3 the flow after those of run 2. The log lines behind the figures are in
``tools/log-excerpts/2026-12-25-first-signoff.txt``.

.. image:: 2026-12-25-first-signoff.png
   :width: 450

Clock structure
---------------

``flow/clock_trunk.tcl`` places the three clock muxes at their pins and runs the core_clk
trunk from the mid-north pin along the north strip, down the western column gap and along
the centre band to a hub at the middle of the band, with a ``clkbuf_16`` at most 1 mm
apart under a rule of double width and spacing on met3 and met4. The three regional gates
and the buffer of the ungated branch sit side by side at the hub. Each region's registers
and macros are then split by location into groups of about 450, each under a sub-tap
buffer, and the tree builder builds the trees below the taps, the sub-taps and the 24 leaf
gates. Delay cells ahead of the earlier sub-taps line up the middles of their arrival
windows, and ``scan_clk`` reaches the ``rx_clk`` and ``hclk`` muxes through delay cells
that line up the three trees in shift mode.

The first tries let the tree builder span each whole region from its gate. It zig-zagged
between the banks, and the ingress region (7,788 sinks over the whole die) came out at
4.6 to 5.3 ns below the pin with 0.66 ns of skew, before any balancing. The sub-taps
brought every region to within 0.22 ns of the others on estimated wires. A distribution of
our own from the gates to the sub-taps came out 1 to 2 ns slower than the builder's,
because the weak gate cell and each branch point drove several long wires, so the builder
keeps that part.

At the slow corner each ``clkbuf_16`` stage with up to 1 mm of wire costs 0.4 to 0.6 ns,
the mux 0.34 ns and a regional gate 0.3 to 0.7 ns. The trunk reaches the hub at 1.67 ns,
and the farthest registers, 2.4 mm further along the bands, at about 6.4 ns on estimated
wires. The specification's 4.5 ns insertion is therefore missed by about 2 ns before
routing, and by about 3 ns after it.

The gated share is 88.6% (14,689 of 16,575 core_clk flip-flops behind the three gates),
against the target of 85%.

Routing
-------

The global route overflows, and the detailed route does not close:

============================ =============== =============== =============== ======
figure                       run 1           run 2           run 3           target
============================ =============== =============== =============== ======
global route overflow        95,186          102,381         102,223         0
of which met1 / met2         47,418 / 15,619 49,939 / 17,667 49,409 / 17,596
of which met3 / met4         23,121 / 9,028  25,338 / 9,437  25,400 / 9,818
layer usage                  69.9%           71.2%           71.2%
wire length                  11.7 m          12.0 m          12.0 m
router violations at the end 84,740          102,214         109,173         0
============================ =============== =============== =============== ======

.. image:: 2026-12-25-first-global-route.png
   :width: 350

The map shows where the global route is over capacity (yellow to red, banks grey). The
overflow sits in the centre band east of the middle column, in the south channel and
around the east band, and wires are forced across the south block's banks, where no layer
is free. Placement put the units well away from the plan's layout, because the centre band
cannot hold them:

================ ======= ==============================================================
unit             cells   where placement put them
================ ======= ==============================================================
``u_maps``       20,329  south channel 6,318, centre band 5,530, south strip 4,710, east band
``u_packer``     10,809  centre band 5,407, east band 4,846
``u_squeeze``    8,704   centre band
``g_lane[k]``    6,698   north strip 3,994, north channel 2,169
``u_commit``     6,026   centre band 3,348, north channel 1,739
================ ======= ==============================================================

The centre band is 228 um high and holds about 27,000 cells at the placement density,
while the units that the plan puts there have about 52,000. The rest spread into the
strips and channels, and the wide buses between them (576 map bits, the 576-bit header
bitmap, 384 bits of bank data, 512 gain bits and the 256-bit pass-through) all cross the
die through channels of 108 to 228 um with only met1 and met3 running along them. Larger
bands at the same 55% starting utilization (centre band 520 in place of 254 in the
settings' proportions), a 45% start, padding of one site beside every cell and a placement
density of 0.75 all left the overflow between 95,000 and 155,000. Routing is not fixed
by settings of this floorplan.

First whole sign-off
--------------------

Run 1 (``signoff run signoff/pastel_ppf.toml -j 8``, 35.5 minutes) ended in SIGNOFF FAIL
with 19 checks passed: lock, design, size, structure, bench, grid, crossings, placement,
coverage, equiv, macros, parasitics, corners, rtl, exceptions, constrained, sdc, mutants
and goals. Its excerpts, with the diagnosis of each class of miss:

``gatesim``, ``power``, ``ir``
    ::

        fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 13:
            scan_out is 0009bf in functional mode

    The stitch drove ``scan_out`` straight from the last flip-flop of each chain, while
    the interface keeps it at 0 in functional mode. Each chain now leaves through an AND
    with ``scan_mode`` (``flow/scan_stitch.py``). Power and drop could not run, because
    they run the workload on the final netlist.

``slack``, ``clocks`` in shift mode
    ::

        fail hold/shift/ss_100C_1v60: -4.2111 ns, u_regs/reg_gain[383] to u_cfg/cfg_gain[383]
        fail port_skew/shift/ss_100C_1v60/scan_clk: 3.9641 ns (at most 1.2)

    Timing repair after the tree took out the delay cells ahead of the ``rx_clk`` and
    ``hclk`` muxes, because ``scan_clk`` is no clock in the functional constraints and its
    path was data to the repair. The hclk tree then reached its registers 4.3 ns before
    the core_clk tree in shift. The clock structure is now kept from repair.

``grid``, ``lvs`` (first attempt)
    The filler cells came after the last global connection, so 550,996 supply pins were
    on no net. The connections now live in ``flow/supplies.tcl``, sourced wherever cells
    are added.

``lvs``
    ::

        fail gds/macros: 1 macros differ from their own GDS files: sky130_sram_2kbyte_1rw1r_32x512_8
        fail shorts: 731 shorts

    The SRAM's pins were copied to drawing inside its own cell. The copies now go into the
    top cell over each instance. The shorts are those of the unfinished route.

``routing``, ``drc``, ``antenna``
    ::

        fail rules/Short/met2: 8546 ...
        fail rule/m3.2: 9357 of 'm3.2 : min. m3 spacing : 0.3um'
        fail nets: 1221 nets break an antenna rule

    38,402 violations by the router's own checker and 20,571 DRC markers, all from the
    route that did not close. The router stops repairing antennas once it rests.

``slack`` in functional mode
    ::

        fail setup/func/ss_100C_1v60: -1.4052 ns, u_commit/retire_slot_q[3] to u_commit/row_count_q[43][3]
        fail recovery/func/ss_100C_1v60: -0.57703 ns, u_reset/u_core_reset/stage_2 to
            g_port[11].u_ingress/write_slot_q/RESET_B
        fail output_setup/func/ss_100C_1v60: -1.1309 ns, u_wave/stage_2_data[91] to wave_out_data[91]

    The routed wires take detours around the congestion. The core reset reaches 8,045
    flip-flops through 25 buffers in a chain across the die, which repair built on
    estimated wires. Setup and hold are now also repaired on the global routes.

``electrical``
    ::

        fail slew/func/ff_n40C_1v95: 36 pins over; worst u_mux_rx/u_cell/S 3.172 ns
        fail capacitance/func/tt_025C_1v80: 3 pins over; worst g_port[10].u_bank/u_sram/dout1[4] 29.11 fF
        fail port_buffers: 537 ports meet logic with no buffer or pad between

    ``scan_mode`` had no buffer tree after the clock tree stage, and the ports had no
    buffers. Both are now added (``buffer_ports`` and repair of the ports under case
    analysis).

``clocks`` in functional mode
    ::

        fail slew/func/tt_025C_1v80

    Leaf slews reached 176 ps at the typical corner on 1,452 of 22,685 clock pins, against
    150 ps. The trees now aim at 0.18 ns at the slow corner, which costs about 0.7 ns of
    insertion, and run 2 met the limit (132 ps).

``record``
    No row in ``runs/signoff.csv`` yet.

Run 2
-----

Run 2 took the flow with those fixes through the whole sign-off again (36 minutes, with
``--record``). It ended in SIGNOFF FAIL with 21 checks passed: gatesim, power and ir pass
now, besides the 18 of run 1 (record is N/A on its first row). The layout's power is 200.8 mW
on the workload and the static drop 0.45% against 2%.

=============================== =========================== ===========================
sign-off figure                 run 1                       run 2
=============================== =========================== ===========================
checks passed                   19                          21
setup, ss, func                 -1.405 ns                   -2.447 ns
hold, ss / tt / ff, func        -0.272 / -0.161 / -0.133 ns -1.058 / -0.622 / -0.339 ns
hold, ss, shift                 -4.211 ns                   -1.336 ns
router's checker                38,402                      38,832
shorts                          51,493                      63,171
DRC markers                     20,571                      24,643
antenna nets                    1,221                       986
clock slew at tt                176 ps                      132 ps
power on the workload           not run                     200.8 mW
static drop                     not run                     0.45%
=============================== =========================== ===========================

Run 2's misses are those of the unfinished route (routing, drc, antenna, lvs shorts, slack,
clocks and electrical on long nets), and three that came from run 1's fixes and are mended
since without a whole run: the bounds on ``scan_out`` matched no path once the outputs were
gated (``exceptions``), the gated outputs had no port buffer (``electrical``), and the GDS
held the SRAM's LEF abstract, because KLayout's DEF reader did not take the kit's layout in
its place (``lvs``, ``gds/macros``). The GDS step now reads the kit's layouts over the
abstracts, and its SRAM cell equals the kit's on every layer.

Setup and electrical repair on the global routes, tried between the two runs, added about
1,500 buffers and left 241,902 violations after the detailed route. Only hold is repaired
there now.

Run 3
-----

Run 3 is the flow after run 2's fixes, as ``make ci`` builds it from a clean checkout
(the same figures came out of a fresh clone). Sign-off ended with 21 checks passed, and
every other miss but one is open on the pending list. The one failure was the pending row of
``exceptions``, which passes now, so the row is gone; the port buffers and the functional
hold pass as well.

========================= ======================== ========================
sign-off figure           run 2                    run 3
========================= ======================== ========================
setup, ss / tt / ff, func -2.447 / 0.887 / 1.853   -1.004 / 1.698 / 2.397
hold, ss / tt / ff, func  -1.058 / -0.622 / -0.339 0.262 / 0.139 / 0.064
hold, ss / tt / ff, shift -1.336 / -0.765 / -0.504 -0.644 / -0.437 / -0.324
recovery, ss, func        -0.719                   -0.894
router's checker          38,832                   38,306
shorts                    63,171                   67,020
DRC markers               24,643                   27,054
antenna nets              986                      992
clock slew at tt          132 ps                   140 ps
power on the workload     200.8 mW                 199.5 mW
static drop               0.45%                    0.45%
========================= ======================== ========================

The hold misses in shift run from ``scan_in`` to the first flip-flop of each chain. The
flow repairs hold in the functional mode only, where these ports have no hold check, so
they need a repair in the shift mode as well.

The clock report of run 2 had read the extraction of run 1's layout, which ``make
clock-report`` now renews each time. On run 3's routed layout it gives 6.66 to 8.93 ns of
core_clk insertion at the slow corner and 3.79 to 5.06 ns at the typical one, with 1.96 ns
of skew in the commit region, 0.75 ns in ingress, 0.62 ns on the ungated branch, 0.25 ns in
packer and 2.27 ns across the domain at the slow corner. ``rx_clk`` reaches its registers
in 3.11 to 3.33 ns (0.22 ns of skew), within its targets. In shift the ``rx_clk`` and
``hclk`` trees sit inside the core_clk window (10.4 to 12.7 ns), so the scan clock's
alignment held through routing.

LVS of run 3 also found 1,002 wires touching the SRAMs' inner met3 at their pin edges. The
kit's SRAM draws its pins on the drawing datatype already, so the GDS step no longer draws
the LEF pins over them, but LVS on that GDS found the same 1,002 faults: they are the
router's wires in the congested channels reaching into the macros' metal.

Not checked
-----------

The flow's own equivalence check with the RTL did not finish with a proof on the placed
netlist (no answer after 15 minutes), while sign-off's ``equiv`` and ``rtl`` checks
passed. No layout in this record has a clean route, so all timing after routing rests on
wires that detour around shorts.
