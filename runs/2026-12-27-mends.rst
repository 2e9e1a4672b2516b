Three RTL mends of release 1.3
==============================

Release 1.3 as signed off in run 18 (commit 27e9342) had three faults in its RTL. A sequence
whose records were accepted but whose firing never came waited for a later firing without bound
while firing paused. A core reset cleared the configuration handshake's acknowledge and held a
write 3 or 4 hclk cycles after ``core_rst_n`` fell, with no update on its way. ``hresetn``
cleared the configuration registers while the core could be copying them. The RTL now mends all
three, the bench, the reference model, the message model and a new formal proof show each fault
on release 1.3's RTL and its absence on the mended RTL, and the layout of the mended RTL is not
closed: setup at ss misses by 4.066 ns on the flow's own figures.

What changed in the RTL
-----------------------

- ``written_map`` keeps a flag for each slot, set by a return written into it or a close, and
  cleared with the slot. ``commit_sched`` starts the timeout of the oldest slot without its
  descriptor once a later firing has come or that flag is set.
- ``cfg_sync`` holds a write only while an update that the hclk side started is on its way
  (``update_busy``), and no longer while the acknowledge differs from the request because a core
  reset cleared it.
- ``hresetn`` leaves the request toggle, its synchronizer and the configuration registers alone.
  The registers take their reset values at the first hclk edge with no update open
  (``defaults_due``), read as their reset values until then, and the update that sends them starts
  at the next edge.

Synthesis gives 88,143 cells (87,929 before) and 22,702 registers (22,690): the ten slot flags,
the busy flag and the flag for the reset values. The configuration registers have no reset now,
so 568 reset flip-flops became plain ones, each with the load of its reset value in front.

The tests
---------

=================== ============================================== ===========================================
check               on release 1.3's RTL                           on the mended RTL
=================== ============================================== ===========================================
``timeout_drop``    no block for the dropped firing's sequence     passes
``timeout_pause``   no block for a sequence that is never fired    passes
``reset_write``     wait states 3 and 4 hclk cycles after the fall passes, writes 1 to 8 cycles after the fall
``config_window``   counterexample at step 12: ``TIMEOUT`` cleared proved by k-induction at depth 4
                    while the request is open
=================== ============================================== ===========================================

The failure lines are grepped by ``make check-bench-fails`` and ``make check-proofs-fail``, and the
verification document gives them. The message model's new constant ``RECORD_STARTS_TIMEOUT`` fails
its cover when set false. All fifteen bench runs pass in Verilator and in the four-state simulator.
Sign-off's function groups on the mended RTL gave 30 of 30 and 19 of 20 mutants caught and 98.8% of
lines and 97.4% of branches covered.

Placement of the mended RTL
---------------------------

The mends add little logic, but the global placer's result moved far with each version of them.
Each attempt below ran synthesis, placement, the clock step and the global route at eight threads.
The setup figure is the clock step's own at ss.

=================================================================== ========= ====== ======== ===========
attempt                                                             overflow  usage  wire (m) setup (ns)
=================================================================== ========= ====== ======== ===========
run 18, release 1.3 before the mends                                1,968     53.0%  12.62    +0.448
flag in ``commit_sched``, fed by the twelve ports' set lines        13,627    59.1%  14.52    +0.034
flag in ``written_map``, close bits read in ``commit_sched``        7,612     59.2%  14.34    -1.228
flag in ``written_map`` for returns and closes (the RTL as kept)    11,169    53.4%  13.04    +0.662
as kept, placement density 0.56                                     11,422    55.8%  13.32    +0.457
as kept, west band 170 um and east band 180 um before scaling       8,076     53.7%  12.81    +0.578
as kept, all 258 stream registers fixed at the east edge            9,828     52.0%  12.71    not kept
the same, and the squeeze's lane registers fixed at the centre      17,900    54.5%  13.29    not kept
stream registers fixed in the centre band's east end, one column    7,880     54.4%  12.97    +0.372
the same in two columns                                             35,329    55.0%  13.11    +0.388
the same in four columns                                            37,686    55.0%  13.15    not kept
four columns, and the lanes' output registers beside them           39,383    56.1%  13.41    +0.279
sixteen stream registers fixed in the centre band's east end        6,256     56.1%  13.50    +0.606
sixteen, and the squeeze's lane registers along the south-east edge 7,891     57.4%  13.81    +0.229
=================================================================== ========= ====== ======== ===========

In the first version the twelve ports' set lines into the commit scheduler drew its timestamp logic
and its 120 close bits into the north-west corner beside ports 0 to 5 (the stamp registers' centroid
at x = 79 um, against 599 um in run 18), and the second still did so through the close bits. The
kept version reads only the ten flags, which the written maps decode beside the map bits.

.. image:: 2026-12-27-congestion-mends.png

The map is that of the kept RTL on the unchanged flow. From there the placer settles in one of two
arrangements. In run 18's, the squeeze sits in the east
band beside the south block, the lanes in the east band, the configuration copies and the register
file in the north strip's east end, and the packer in the centre band's east end. In the other, the
squeeze, the lanes, the copies and the register file go to the west band, 2,000 um from the packer,
and the written maps to the east. Which one comes out turns on small changes: fixing the stream
registers in one column gave run 18's arrangement and fixing them in four columns the other (the
arrangement of the two-column attempt was not read).
Where run 18's arrangement came out, the packer either went into the east band, which is too narrow
for its 256-bit paths (the kept RTL with the flow unchanged, 6,860 of the 11,169 there), or a
column of fixed stream registers made a wall of pins in the centre band. With sixteen stream
registers and the squeeze's lane registers fixed where run 18 had them, the placer gave run 18's
arrangement itself (packer at x = 2,252 um, squeeze at 2,302, 472 um), and the overflow moved to the
west band (3,197) and the north strip (2,787). Its detailed route missed setup at ss by 1.862 ns
(139 ns in all), and it was stopped in the ECO rounds. An inclusive region that
held the squeeze, the lanes and the packer to the east half of the core left placement 7.9 ns
short of setup and the clock step's legalization without room for them, and a density cap of 45%
over the east band stopped placement's legalization on the taps under it. Neither is kept. The
attempts' changes are in ``runs/2026-12-27-placement-attempts/``, each a patch to the flow of the
landing commit, with ``held-nets.patch`` for the last rounds below.

Routed layouts
--------------

Three of the placements went through the detailed route, each with no violations:

=============================== ================ ==================== ==========================
placement                       detailed route   after the ECO rounds after the last rounds
=============================== ================ ==================== ==========================
as kept (the flow unchanged)    -0.803 ns        rounds undone        -4.066 ns, 45.0 ns in all
one column of stream registers  -0.620 ns        -0.268 ns            stopped (repair error)
sixteen stream registers        -0.541 ns        -0.149 ns            -3.708 ns, then stopped
=============================== ================ ==================== ==========================

Setup is the flow's own figure at ss. On the two layouts with fixed stream registers the last
setup rounds stopped with an error of the router's repair, which would not place a buffer in front
of a delay cell that the flow holds (``tools/log-excerpts/2026-12-27-mends.txt``). Holding the nets
into the held cells let the rounds run on the third layout, but they kept setup at -3.7 ns. On the
layout of the unchanged flow the worst paths at the end are the lanes' and the packer's, in the
crowded east band: ``g_lane[1]``'s ``s1_high`` to its ``s2_range`` at -4.066 ns, and the packer's
CRC terms into the stream slice at -3.928 ns. The setup lost between the functional rounds and the
last rounds, after the shift mode's hold rounds, was not traced further. Run 19 is the layout of the unchanged flow, judged by sign-off's slack, electrical and crossings
checks alone (``signoff run --only slack,electrical,crossings``)::

    FAIL  electrical   17 of 19 items passed, 519 s
            fail slew/func/ss_100C_1v60: 7 pins over; worst load_slew64724/A 0.9872 ns (at most 0.75)
    FAIL  slack        40 of 42 items passed, 521 s
            fail setup/func/ss_100C_1v60: -3.9018 ns (at least 0), g_lane[1].u_lane/s1_low[4]$_DFFE_PP_/Q
                 to g_lane[1].u_lane/s2_range[13]$_DFFE_PP_/D; 33 of 46057 endpoints miss, by 31.51 ns in all
            fail output_setup/func/ss_100C_1v60: -2.4986 ns (at least 0), u_packer/u_slice.st_tdata[225]$_DFFE_PP_/Q
                 to st_tdata[225]; 2 of 425 endpoints miss, by 2.739 ns in all
    PASS  crossings    10 of 10 items passed, 121 s

Its clock report meets every target (core_clk insertion at ss 3.996 to 4.307 ns, domain skew
0.310 ns, rx_clk 3.389 ns), and ``make spare-reach`` finds every group's minimum met. The flow of
the landing commit is this unchanged one, which completes:
its layout passes the floorplan, pin and route checks with the two misses listed in
``signoff/pending``, the equivalence proof, the scan shift through all 24 chains and the hand-off
views' load checks.

.. image:: 2026-12-27-mends-routed.png

Not run or open
---------------

- No ``make signoff`` of the mended RTL was run, since no layout of it met setup. The release is
  not signed off.
- The placement needs a means that fixes the units' arrangement. Anchors of a few registers did
  not, and regions and density caps broke later steps.
- The paths that the shift mode's hold rounds lengthened were not read.
