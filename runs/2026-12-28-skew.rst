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
