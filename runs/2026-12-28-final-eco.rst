Last ECO on sign-off's parasitics (runs 28 to 32)
==================================================

Run 27's layout (the tree's flow, commit 959146b) missed sign-off's setup at ss by 0.076 ns and eight of the
clock report's targets. Two causes were read there. The place-and-route tool's own extraction reads the retire
paths later than the extraction that sign-off runs: on run 25's layout its timer gave the worst end -0.138 ns on
sign-off's own parasitics and -0.27 ns on its own, against sign-off's -0.073 ns. And the skew step sizes its
chains on the tool's extraction: on parasitics extracted as sign-off extracts them (flow/view_spef.tcl), run 27's
commit region had its earliest sink, an SRAM clock pin, at 3.930 ns and its latest, behind a chain, at 4.592
ns at ss, 0.18 ns past the region's skew target; 37 chains put registers past a bound 0.02 ns inside the
targets. Every figure below is at ss in the functional mode.

Runs 28 and 29 (not kept): the skew step of the ECO rounds timed its chains once routed and took cells off a
chain's register end until its registers met the step's bounds. Bounds of 4.4, 0.45 and 0.55 ns (run 28) took
75 of 138 chains' cells out, and the flow's own setup at ss fell from -0.245 to -0.377 ns (TNS -61.2 ns); bounds
of 4.46, 0.47 and 0.57 ns (run 29) took 79 of 149 chains' out and gave -0.493 ns (TNS -77.8 ns). A clkbuf_4
takes 0.27 ns or more, so a chain that passes its bound by a few tens of picoseconds loses all its skew.

Run 30 (a first form of the last stage, on run 27's layout): setup repaired on sign-off's parasitics with
buffering allowed. The place-and-route tool's timer read -0.104 ns before it; the repair was taken back when
timed in full (-5.6 ns: new nets are estimated on the crowded global routes), and the filler and decap cells,
which the repair's removal of fillers leaves, had left it 2% of the cells' area. A sizing-only try in the same
session, with the decap out, reached -0.067 ns.

Run 31 (commit d451638, kept): the last ECO stage, flow/route_final.tcl with flow/clock_final.tcl, after the
fill step. On run 27's layout it took out 39 chains of 57 clkbuf_4 cells over their bounds (116 registers back on
their leaf nets), gave 107 of the 139 registers that missed 0.03 ns a clkbuf_2 of their own (20 were left by the
clock bounds, 10 behind chains, 2 by their launched paths), took out 7 of those cells that still passed their
bounds once routed, and sized 67 cells. The tool's timer on sign-off's parasitics read -0.104 ns before the stage,
-0.250 ns after the clock changes and -0.124 ns at the end. make gds and make signoff SIGNOFF_ARGS=--record in a
checkout of d451638 (earlier stages copied from run 25's clean build, the route stage run again and the same as
run 27's to the byte) gave SIGNOFF OPEN: 27 checks pass, clocks among them, and slack is open at -0.124 ns on 55
of 46,052 endpoints (3.162 ns in all), every one from retire_slot_q[0] to [3] to the row counts. The clock
report, now on the hand-off's parasitics, meets every target (commit region 3.949 to 4.408 ns, skew 0.459 ns;
domain skew at ss 0.507 ns), and the project's other checks pass (runs/2026-12-28-signoff-final-eco.txt).

Run 32 (not kept): the last stage also took the clocks of registers that launch missing paths from the net ahead
of their leaf cell through a clkbuf_2 (18 registers); the tool's timer then read -0.458 ns after the clock
changes and -0.449 ns at the end, with lanes' registers launching late behind a slow new cell. The form that
moves only registers with ten or more missing ends was written but not run.

What the figures say: the four retire_slot_q registers launch every end that misses. With the commit region's
skew held to 0.5 ns, its ends can take at most about 4.41 ns of clock; the ungated branch would let those four
registers come as early as about 3.85 ns (its own spread and the domain's), against about 4.08 ns now.
