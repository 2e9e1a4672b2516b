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
- The placement needed a means that fixes the units' arrangement. Anchors of a few registers did
  not, and regions and density caps broke later steps. The seeded placement below does.

The shift mode's rounds on run 19
---------------------------------

Run 19's worst path after the last rounds, ``u_packer/crc_term[14]`` to the stream slice's
``st_tdata[237]``, had -0.331 ns after the functional rounds and -4.539 ns after the shift mode's
rounds (the flow's timing of both databases, read again with the same extraction). The functional
rounds had been undone and left 20 pins over their slew limit; the shift mode's rounds, which
repair slew and load in their own mode at tt and ff, rebuilt the buffering of that net,
``load_slew36917`` from a ``clkbuf_8`` into a ``buf_2`` behind a chain of seven new buffers, and
the last rounds, which take no buffer out, could not undo it. On the seeded layouts below the
functional rounds end with no pin over its limit, and the shift mode's rounds cost 0.19 ns of
setup at ss (run 20: -0.32 to -0.51 ns by the same reading).

Seeded placement
----------------

Synthesis numbers its gates anew in every module with each change of the RTL: of the mended
netlist's 31,464 gates, 30,478 have a name that release 1.3's netlist also has, and only 6,626 of
those have the same cell, and every module but the banks, the clock cells, the synchronizers and
the waveform bus came out with other gates (``packer`` 8,932 to 8,606 cells, ``point_lane`` 3,548
to 3,545), so the netlist that the placer sees changes throughout. The registers keep the RTL's
names. The flow of commit b94c1c8 makes release 1.3's first global placement in a build of its
own (``make place-seed``) and starts the mended design's registers at their places there, the
other cells among their neighbours (``flow/place_seed.tcl`` at that commit). The placements and routed layouts below are
of the mended RTL at eight threads; "clock step" is the clock step's own setup at ss, "routed"
the flow's figure at ss after the last rounds.

========================================================== ========= ========= ========== ==========
attempt                                                    overflow  placement clock step routed
========================================================== ========= ========= ========== ==========
run 19, no seed                                            11,169    +0.757    +0.662     -4.066
no seed, ``global_placement -routability_driven``          11,169    +0.757    not read   not routed
every cell seeded by name                                  17,126    +0.344    -1.028     not routed
registers seeded                                           6,273     +0.354    +0.104     -0.437
the same, rounds at ``-area_per_period 20`` (from balance) 6,273     +0.354    +0.104     -0.593
the same, last rounds with ``-all_gains`` (six threads)    6,273     +0.354    +0.104     -0.431
the waveform bus's second stage fixed at its east pins     14,633    +0.406    +0.276     stopped
synthesis at high effort                                   13,315    +0.330    +0.273     stopped
repairs aimed at 0.6 ns before routing (run 20)            4,030     +0.802    +0.520     -0.562
the same, last rounds with ``-more_rounds`` (six threads)  4,030     +0.802    +0.520     -0.562
run 20, registers held through the first placement         not read  -0.179    -0.677     stopped
run 20, signal wire capacitance x1.5 in the estimates      not read  -0.599    stopped    stopped
the same, repairs aimed at 0.3 ns                          not read  -1.435    stopped    stopped
run 20, synthesis with 0.4 ns more setup uncertainty       10,754    +0.883    +0.279     stopped
the same, repairs aimed at 0.1 and 0.05 ns                 17,702    +0.364    +0.071     stopped
the margin for the design alone, not for the seed          17,871    +0.882    -3.316     stopped
========================================================== ========= ========= ========== ==========

With the seed the units keep release 1.3's arrangement (squeeze at x = 2,394 um against 2,389 in
release 1.3's placement, lanes 2,432 against 2,442, packer 2,167 against 2,129), and the overflow
sits in the north strip's east end and the east band beside the register file and the
configuration copies, and in the centre band's west part, where the commit scheduler and the
ingress writers meet the written maps.

.. image:: 2026-12-27-congestion-seeded.png

The held-register attempt kept every seeded register where release 1.3 had it until the first
placement ended, and placement then missed setup. The second stage of the waveform bus, fixed in
the core's last sites level with ``wave_out_*``, and the netlists of synthesis at high effort or
with a setup margin of its own (0.4 ns more setup uncertainty on ``core_clk``, which gave the retire
path 0.5 ns more by synthesis's estimate) each gave the global route more than twice run 20's
overflow; with the margin the detailed route lost 2.78 ns of setup, and with the margin on the
design alone the clock step missed by 3.3 ns. None is kept. The routed layouts
completed once the fill step released a held delay cell on a long net's load side for its buffer
(it had stopped with RSZ-3017). The repair rounds' area price and ``-all_gains`` are kept; they
did not move the figure much either way.

Run 20 is the flow of commit b9e3cda (the seed, repairs aimed at 0.6 ns before routing, the fill
step's mend, the rounds' settings), judged by sign-off's slack check alone::

    OPEN  slack        40 of 42 items passed, 918 s
        fail setup/func/ss_100C_1v60: -0.26097 ns (at least 0), u_commit/retire_slot_q[2]$_DFFE_PN0P_/Q
             to u_commit/row_count_q[2][2]$_DFFE_PP_/D; 146 of 46053 endpoints miss, by 9.495 ns in all
        fail output_setup/func/ss_100C_1v60: -0.13015 ns (at least 0), u_wave/stage_2_data[73]$_DFF_P_/Q
             to wave_out_data[73]; 2 of 425 endpoints miss, by 0.171 ns in all

Run 21, a ``make signoff`` of a clean checkout of commit b94c1c8, made the same layout to the byte
and gave the same slack figures; its electrical, crossings, clocks, power, IR drop, antenna,
routing, LVS, gate-level simulation, mutants and equivalence checks passed. The DRC deck had not
ended when these lines were written. Of the flow's own checks, run on its layout beside it, the
pin and route checks passed and the floorplan check failed: spare cluster 9 spreads 122.1 um from
its middle and cluster 94 43.9 um (at most 40), where the repairs aimed at 0.6 ns grew the cells
around them (68.4% of the area outside the macros). The tree's flow is therefore run 19's again;
the placement of the registers-only seed with the earlier aims passes the floorplan check, but
that flow was not run end to end with the rounds' settings.

.. image:: 2026-12-27-seeded-routed.png

Why run 20 misses
-----------------

- The estimates before routing are short. On run 20's detailed route the extracted wire
  capacitance of the 62 nets on the worst commit and wave paths is 1.52 times the clock step's
  estimate, and those two paths arrive 1.39 and 1.44 ns later than the clock step timed them
  (0.37 ns of it the launch clock, which the balance of the routed tree makes later). Raising the
  estimate's wire capacitance by half made placement itself miss by 0.6 ns.
- The commit scheduler's retire path runs from ``retire_slot_q`` (x = 786 um) to the written maps'
  bits at the west edge (x = 65 to 93 um) and back to the row counts at x = 1,270 um, 2.86 mm in
  all; synthesis itself names it its latest path (0.11 ns to spare by its estimate of the layout).
- The worst path of each group of failing paths has its capture clock 0.29 to 0.51 ns before its
  launch clock at ss by the flow's timing: the launch and capture trees part at the core clock's
  mux, so the 5% derate on the 4 ns insertion counts in full (clock reconvergence pessimism
  0.04 ns). ``retire_slot_q`` is on the ungated tree and its loads behind the commit gate.
- The waveform bus's second stage sits with the first at the west edge, so ``wave_out_*`` cross
  the die to the east edge within the 5 ns that the output budget leaves.
- The flow's own timing is 0.30 ns short of sign-off's on run 20 (-0.562 against -0.261 ns), and
  the last rounds stop when they gain too little by it.
