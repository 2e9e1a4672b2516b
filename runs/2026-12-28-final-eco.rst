Last ECO on sign-off's parasitics (runs 28 to 48)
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
moves only registers with ten or more missing ends is run 33 below.

What the figures say: the four retire_slot_q registers launch every end that misses. With the commit region's
skew held to 0.5 ns, its ends can take at most about 4.41 ns of clock; the ungated branch would let those four
registers come as early as about 3.85 ns (its own spread and the domain's), against about 4.08 ns now.

Earlier launch, cell swaps and register sizes (runs 33 to 47)
--------------------------------------------------------------

Every run below is the last ECO stage alone, on run 31's routed and filled layout (4_3_fill, whose stamps
match), judged by the stage's own report on parasitics extracted as sign-off extracts them; on runs 31 and 33
that report gave sign-off's worst setup slack to 0.001 ns. Figures are setup at ss in the functional mode.

Run 33 (kept, commit 277e953): registers that launch ten or more ends short of the aim (the four
retire_slot_q and one more) take their clock from the net ahead of their leaf cell through a clkbuf_2 of their
own. retire_slot_q moved from 4.08 to 3.99 ns, and the stage's report read -0.063 ns on 17 endpoints. A make
signoff of it, stopped before DRC to free the machine, gave slack -0.0627 ns (the same 17 endpoints) and
electrical failing on four pins at 0.87 ns against the 0.75 ns slew limit: a hold buffer that the repair put
180 um from the clkbuf_1 that drives it.

Run 34 (not kept): the same registers from the net ahead of the subtap (3.31 ns) through a clkdlybuf4s15_2
beside the subtap, taken as 0.58 ns with its wire, and on the routed layout each skew cell that misses its aim
takes the cell of a short list that serves its registers best (timed in full, since a swap keeps the pins and
so the parasitics). The far cells came at 3.97 ns rather than 3.89, and registers under the same subtap came
later; -0.138 ns.

Run 35 (not kept): no far tap; a clkbuf_1 for registers whose bound leaves no room for a clkbuf_2; new skew
cells that the legalisation put over 20 um from their registers taken out again. That took out cells at 21 and
57 um that had served two lane registers; -0.154 ns.

Runs 36 and 37 (not kept): the same with 100 um, with the clkbuf_1 cells (run 36, -0.087 ns: they made the
wave pipeline's outputs late) and without them (run 37, -0.005 ns on one endpoint, but two pins over the slew
limit: the sizing had made an a21oi_4 an a21oi_2).

Runs 38 and 39 (not kept): a driver that the sizing made smaller and that then breaks a slew limit takes its
old cell again; -0.013 ns with the skew aim at 0.03 ns (run 38), -0.014 ns with 0.06 (run 39); both electrical
clean.

Runs 40 and 41 (not kept): a register whose output misses the aim takes the size of its family that serves it
best (a smaller sdfrtp or sdfxtp has the shorter clock-to-output delay into a light load: base_q[0] was an
sdfrtp_2 at 0.862 ns). Run 40 met setup (+0.022 ns, TNS 0) but left one pin at 0.94 ns slew: a register that the
repair's hold padding had moved 89 um from its driver. Run 41 (aim 0.06 ns): -0.072 ns.

Runs 42 and 43 (not kept): every cell that the repair moved went back to its place before the legalisation,
which then moved others up to 408 um; -0.896 and -1.789 ns.

Runs 44 and 45 (not kept): the repairs with -skip_cell_moves; the hold padding inside the setup repair still
moved the same register. Run 44 is run 40 to the figure; run 45 (setup margin 0.05 ns) +0.028 ns with the same
pin at 0.82 ns.

Runs 46 and 47 (run 47 kept, commit e3361f8): a slew step after the repair, on the repair's routed layout and
its parasitics, gives the driver of each net over a slew or capacitance limit the smallest larger size of its
family that clears it without worse setup, then fills the rows. It mended the one pin of runs 44 and 45 (one
cell resized). Run 46 (setup margin 0.03 ns) reads +0.022 ns and run 47 (0.05 ns) +0.028 ns, TNS 0, hold at
ff +0.149 ns, no pin over a slew or capacitance limit, and every sink within the clock bounds (commit region
3.930 to 4.407 ns, domain latest 4.423 ns).

Run 48 (commits e3361f8 and ac2cf1d, which takes the slack rows out of ``signoff/pending``): ``make gds`` and
``make signoff SIGNOFF_ARGS=--record`` in a checkout of ac2cf1d beside the lock, on run 47's build (its stamps
matched, so only the GDS and sign-off ran). It gave SIGNOFF PASS: 29 checks pass, lock, slack,
electrical, clocks, DRC and LVS among them; setup at ss +0.026 ns and hold +0.035 ns (shift, ff); power
226.1 mW. The clock report meets every target (commit region 3.949 to 4.407 ns, skew 0.459 ns; domain skew at
ss 0.507 ns), and the project's other checks pass: floorplan, spare reach, route (the global route overflow
stays listed in ``signoff/pending``), the scan shift through 24 chains and the views, whose ss view reads setup
+0.026 ns (runs/2026-12-28-signoff-final-eco-2.txt). DRC took 81 minutes; the whole make signoff about 100.
