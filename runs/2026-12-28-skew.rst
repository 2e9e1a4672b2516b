Useful skew on the mended RTL's layout
======================================

The mended RTL's layout from the seeded placement (runs 20 and 21, the mends record) missed
setup at ss by 0.261 ns at sign-off on the commit scheduler's retire paths. This record gives
what was measured on it, the flow's new skew step, and the runs that followed.

What run 21's layout showed
---------------------------

Three sessions timed run 21's routed layout at ss with the functional constraints, each with one
corner loaded:

========================================================= ============ ========== ====================
parasitics                                                worst (ns)   TNS (ns)   worst path
========================================================= ============ ========== ====================
sign-off's extraction (its ``ss_100C_1v60.spef``)         -0.261       -12.08     retire path
the flow's extraction, same rules and cut resistances     -0.559       -50.76     retire path
the flow's extraction, written to SPEF and read back      -0.559       -50.76     retire path
========================================================= ============ ========== ====================

With sign-off's SPEF the flow's timer gives sign-off's figure on the retire path to the
picosecond (-0.2609 against -0.2610 ns), so the flow's extraction accounts for the 0.3 ns by
which the flow reads the retire path later than sign-off: every stage of it is 2 to 10% slower,
and the median net has 5% more capacitance. The output budgets also differ: the constraints'
register nearest the mean clock arrival is chosen by two different methods in the flow's timer
and in sign-off's, and on this layout the flow's choice reads ``wave_out_data[73]`` 0.31 ns later
(-0.438 against -0.130 ns at sign-off).

The retire path's capture registers arrive at 3.50 ns at ss on the early side and its launch
register at 3.98 ns on the late side: the ungated branch and the commit gate part at the core
clock's mux, so the 5% derate of a 4 ns insertion counts on both sides. Of the 145 registers
whose input missed setup at sign-off, 134 had 1.5 ns or more in hand on the paths that they
launch, so a later clock costs them nothing there; four of the lanes' ``s2_range`` bits missed on
both sides (by up to 0.205 ns on the paths out).

The skew step
-------------

``flow/clock_skew.tcl`` runs in the ECO step after the functional rounds, on the extracted
routes with the slow and fast corners loaded, and the same rounds run again after it
(the plan, section Clock tree). In its first form it gave each core_clk register whose input
missed 0.1 ns a later clock through a chain of ``clkbuf_2`` cells on its leaf net, bounded by
the setup of the paths it launches (0.3 ns kept), hold at ff, 0.6 ns, and the arrival of the
latest core_clk sink.

Applied with four threads to run 21's balanced layout (probe, not a run of the flow at its
pinned thread count), it gave 118 registers a later clock through 39 cells; the flow's setup at
ss went from -0.562 to -0.224 ns after the fill step, and sign-off's slack check read -0.026 ns
(3 endpoints, ``u_cfg/cfg_range_scale[10]`` to ``g_lane[0]``'s ``s1_high[21]``).

Runs
----

Run 22 is the flow of commit 1d11f88: the registers-only seed, the spare cells fixed from their
first legalisation, the placement and clock steps' aims back at 0.1 and 0.05 ns, the fill step's
mend, the routed rounds' area price and ``-all_gains``, and the skew step in its first form. The
floorplan check passed (utilization 67.9%, 12.0 points of taps and repair against at most 13;
run 21 failed it on two spare clusters), the global route overflowed by 3,898 (run 20: 4,030),
and the flow ended at setup -0.259 ns at ss in its own view. Of 500 registers that missed 0.1 ns
after the first rounds, 155 got a later clock; 349 were held by the latest sink's arrival
(4.273 ns). Sign-off's slack and electrical checks on it::

    OPEN  slack        41 of 42 items passed, 945 s
        fail setup/func/ss_100C_1v60: -0.08007 ns (at least 0), u_commit/retire_slot_q[1]$_DFFE_PN0P_/Q
             to u_commit/row_count_q[35][2]$_DFFE_PP_/D; 37 of 46052 endpoints miss, by 0.9332 ns in all
    FAIL  electrical   19 of 20 items passed, 942 s
        fail pending/*: nothing fails under the pending row pastel_ppf:electrical: remove the row

so output setup, hold, slew and capacitance passed.

Run 23 is the flow of commit 2fba160, where a later clock is bounded by the clock report's
targets instead (at most 4.4 ns at ss, 0.45 ns after its region's earliest sink and 0.55 ns
after the domain's). It moved 313 of the 500 registers through 128 cells; the flow ended at
-0.270 ns (TNS -12.0 against run 22's -29.5 ns). Sign-off read setup at ss -0.073 ns, 7
endpoints, 0.179 ns in all, from ``retire_slot_q[3]`` to ``row_count_q[5][1]``, electrical passing
as in run 22. ``row_count_q[5][1]`` had met 0.1 ns at the skew step and kept its leaf clock
(4.199 ns), and the second rounds then took 0.26 ns from it in the flow's view; the four bits of
``retire_slot_q``, which start every retire path, sit on one ungated leaf at 4.16 ns, while leaves
of the same branch within 84 to 170 um arrive at 3.99 to 4.00 ns.

Run 24 tried two more things on a working tree of 2fba160 (the patch
``runs/2026-12-28-skew-attempts/run-24.patch``, not in the flow): the skew
step aimed at 0.3 ns instead of 0.1, and a register whose paths out missed that aim moved to the
earliest leaf net of the same gate within 150 um, no earlier than its region's earliest sink.
The step moved 124 of 313 such registers (the retire slot's four bits to a leaf 84 um away, from
4.16 to 4.10 ns) and gave 504 of 794 a later clock through 203 cells. The flow ended at -0.335 ns
(TNS -19.9), and sign-off read setup at ss -0.135 ns, 39 endpoints, 1.946 ns in all, from
``retire_slot_q[1]`` to ``finished_id_q``: worse than run 23 on every figure, so neither change is
kept. The leaf move gained 0.06 ns, not the 0.15 ns that the leaf buffers' outputs promised,
since the register's own wire and the leaf's added load come on top.

Run 26 (the patch ``runs/2026-12-28-skew-attempts/run-26.patch`` on 2fba160, not in the flow)
kept run 23's aim and ran the skew step and the rounds after it twice. The second pass found
164 registers that missed 0.1 ns and gave 13 of them a later clock; most of the others were
already within 0.17 ns of their bound. The flow ended at -0.241 ns (TNS -19.5), and sign-off read
setup at ss -0.121 ns, 24 endpoints, 0.861 ns in all, now in the lanes (``g_lane[1]``'s
``s2_range[15]`` to ``s3_g0[6]``). It is not kept either.

Why run 23 still misses
-----------------------

- Each skew pass acts on the registers that miss at that moment, and the repair rounds after it
  move the misses: ``row_count_q[5][1]`` met the aim when the skew step ran and kept its leaf
  clock, and the rounds after it took at least 0.26 ns from it in run 23 (aim 0.1 ns) and 0.53 ns
  in run 24 (aim 0.3 ns), in the flow's view; in run 26 the worst miss moved to the lanes.
- The bound that stops the later clocks is the arrival limit (4.4 ns at ss, 0.45 ns after the
  region's earliest sink): 209 of the 500 registers in run 23 were held by it. The retire paths'
  launch and capture clocks are 0.04 ns apart after it, against up to 0.55 ns that the domain's
  skew target would allow between them; the launch registers can only come earlier by moving to
  an earlier leaf, and that gained 0.06 ns.
- The flow's own extraction reads these paths 0.3 ns later than sign-off's, so the rounds stop
  when they gain too little by their own figure while sign-off misses by 0.07 ns.

Run 25: make signoff of run 23's flow
-------------------------------------

Run 25 is ``make gds`` and then ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit f389885 (run 23's flow, with ``signoff/pending`` brought to run 23's figures). Its layout
is run 23's to the byte. Sign-off gave SIGNOFF FAIL: 27 checks passed (DRC, LVS, antenna,
routing, power at 225.7 mW, IR drop, gate-level simulation, mutants, equivalence, crossings and
electrical among them), slack was open with run 23's figures, and the clocks check failed::

    FAIL  clocks       14 of 16 items passed, 2938 s
        fail slew/func/tt_025C_1v80: 243.82 ps (at most 150), u_commit/row_count_q[8][3]$_DFFE_PP_/CLK;
             120 of 22958 pins over

The 120 pins are the loads of 17 of the skew step's ``clkbuf_2`` cells, each driving seven or
eight registers. The project's clock report, which ``make signoff`` runs after sign-off, missed
six targets at ss: the commit region's latest sink at 4.657 ns (at most 4.5), its skew 0.672 ns
and the domain's 0.711 ns (at most 0.5 and 0.6), in both modes. The skew step bounds each
register's later clock by the arrival it foretells, its own before the step plus 0.19 ns a
cell, and a ``clkbuf_2`` with eight registers on its net took more. The other own checks
passed: clock stages, floorplan, spare reach, pins, route (with its two pending items open), equivalence, the scan shift through all 24 chains and the views.

Run 27: clkbuf_4 for at most four registers
--------------------------------------------

Run 27 is run 23's flow from its balanced routes with ``clkbuf_4`` skew cells for at most four
registers a chain (the tree's flow, commit 959146b), judged by sign-off's slack, electrical and
clocks checks and by the clock report alone. The flow ended at -0.245 ns (TNS -21.8). Sign-off's
clocks check passed (16 of 16) and electrical passed; slack read setup at ss -0.076 ns, 19
endpoints, 0.691 ns in all, from ``retire_slot_q[3]`` to ``finished_id_q``. The clock report
still missed eight targets at ss: the commit region's latest sink at 4.589 ns, its skew
0.599 ns, the packer's 0.512 ns and the domain's 0.641 ns. On this layout the 157 ``clkbuf_4``
cells took 0.27 ns on average from their input to their registers and up to 0.39 ns, against
the 0.19 ns that the step reckons with.
The same flow with the step reckoned at 0.3 ns a cell and the spreads at 0.40 and 0.50 ns
(patch not kept) gave 142 registers a later clock and ended at -0.298 ns in the flow's view
(TNS -42.3); it was not judged by sign-off or the clock report before this record closed.

Next
----

Bound the later clocks by arrivals timed after the cells are in (and take steps back where a
bound is passed), so that the clock report's targets hold; then a scripted ECO stage on the
routed layout with sign-off's parasitics for the last few endpoints, one corner to a session.
