Clock structure rebuilt, and each class of miss taken to its cause
==================================================================

Sign-off run 7 left the core_clk insertion at 5.45 to 5.56 ns at ss against 4.5, rx_clk at
4.69 against 3.5, four ct.1_b markers, slew on 16 pins of constant nets, shift-mode hold at
tt and ff, an undecided routed-netlist equivalence and a global route 2,387 over capacity.
These runs measured the clock paths stage by stage, rebuilt the clock structure from what
the measurement showed, and then took each remaining class of miss to its cause. Runs 8
and 9 are whole sign-off runs on the rebuilt structure (attempts 6 and 8 below), and run 10
is the clean-checkout ``make signoff`` of the release; the clock-tree and global-route
experiments in between were judged with the flow's own figures and the clock report.
Run 10 ended in SIGNOFF FAIL with 26 checks passed. DRC, LVS, antenna, recovery, the slew on
constant nets, the routed-netlist equivalence and the hand-off views closed; slack (setup by
0.031 ns and shift hold by 0.016 ns, one endpoint each), electrical (one scan output net)
and clocks (port-register skew at ss) failed, and the clock report misses its targets at
ss.

core_clk insertion and skew
---------------------------

Before, from the clock report of run 7 at ss::

    func   slow     ingress    7788     4.916     5.506   0.589   0.182  MISS
    func   slow     ungated    1886     4.954     5.561   0.607   0.157  MISS
    func   slow     domain              4.916     5.561   0.644          MISS

The stage table (``make clock-stages``, ``scripts/clock_stages.tcl``) follows the latest
and earliest sink of each region from the pin, with the sign-off parasitics. For run 7 it
gave, in ns at ss (the sign-off parasitics read the latest arrivals 0.07 to 0.2 ns later
than the clock report's own extraction)::

    group    sink      pin   mux   hub  gate  branch delay sub-tap leaf tree  total
    ingress  latest  0.027 0.357 0.299 0.396  2.868 0.796  0.490 0.000 0.415 5.649
    ingress  earliest 0.027 0.357 0.299 0.397  2.194 1.119  0.316 0.000 0.289 4.997
    packer   latest  0.027 0.357 0.300 0.361  3.275 0.609  0.354 0.000 0.328 5.611
    ungated  latest  0.027 0.357 0.297 0.437  1.800 2.000  0.424 0.000 0.333 5.676

and along the latest ingress way::

    role          instance                          master     arrival  wire  cell  slew fanout  load  way um
    hub fan       clock_branch_ingress_fan_163873   clkbuf_16    1.079 0.001 0.501 0.146  22  0.2232    10
    branch chain  clock_branch_ingress_2_hub_1...   clkbuf_16    1.587 0.007 0.495 0.350   1  0.2226    19
    branch chain  clock_branch_ingress_2_hub_2...   clkbuf_16    2.256 0.174 0.622 0.471   1  0.2164  1194
    branch chain  clock_branch_ingress_2_hub_3...   clkbuf_16    2.921 0.042 0.553 0.350   1  0.1965  1059
    branch buffer clock_branch_ingress_2...         clkbuf_16    3.507 0.034 0.434 0.318   4  0.0914   854
    delay cell    clock_delay_clock_subtap_... (x4) clkbuf_2     3.947   ...  0.240/0.174/0.175/0.208
    sub-tap       clock_subtap_ingress_8...         clkbuf_16    4.744 0.000 0.484 0.090  16  0.2305     3
    tree level 1  clkbuf_leaf_9_clock_ingress_...   clkbuf_16    5.234 0.007 0.412 0.360  14  0.0549    70

The wire is not where the time goes: a millimetre of double-width met3 and met4 adds
0.02 to 0.06 ns. Each ``clkbuf_16`` that drives it takes 0.5 to 0.63 ns at the 0.3 to
0.6 ns slew it sees, so the trunk cost 0.5 to 0.75 ns a millimetre. Three more causes
added to that:

- Every latest path carried 0.6 to 2.0 ns of delay cells. The balance took its target
  again after each round, and every overshoot of a reference sub-tap raised it (rounds
  1 to 3 each added about 100 cells).
- Below each sub-tap the tree builder put two or three levels (0.6 to 1.2 ns), and a
  fan buffer at the hub drove 22 chain heads (0.22 pF, 0.5 ns).
- Trunk nets ran for up to 991 um on met1 where the north strip's met3 was full, since
  each branch had its own chain from the hub, so 30 or more double-width trunks left the
  hub side by side.

The k-means grouping also failed in the narrow west band: rx_clk's groups came out with
up to 57 leaves under one sub-tap while others were empty. Row F4 of the design review
(3.7 mm of trunk with the mux and gates taking about 4.1 ns) held only for a buffer trunk
at these slews, and is corrected there.

Attempts, each judged on the clock tree's estimate (est.) and where routed on the clock
report, which then extracted with the platform's rules, at ss:

== ==================================================================================== ============= ============== ========
#  change                                                                               core_clk      rx_clk         overflow
== ==================================================================================== ============= ============== ========
0  run 7                                                                                4.92 to 5.56  4.17 to 4.69   2,387
1  mux drives the taps, own leaf buffers below the sub-taps, rx_clk built like core_clk  4.23 to 4.50  4.13 to 4.42
   (est.)
2  1 plus groups by halving, fixed balance target (est.)                                3.95 to 4.20  3.36 to 3.59
3  2 plus pairs of ``clkinv_16`` in place of the chain buffers (est.)                   3.58 to 3.84  2.88 to 3.10
   routed                                                                               3.77 to 4.38  3.04 to 3.53   7,939
4  3 plus one trunk for the ways that start alike, two ways to a repeater, routed       3.50 to 4.02  2.99 to 3.60   3,423
5  4 with separate chains (one way to a repeater), routed                               3.76 to 4.30  3.03 to 3.55   7,124
6  4 plus rx_clk's column legs split at the hub, routed                                 3.47 to 3.99  2.85 to 3.17   2,979
7  6 with the balance measured on a global route, routed                                3.73 to 4.27  2.99 to 3.84   4,176
8  6 plus reset trees on a shared trunk and leaves within 150 um, routed (sign-off       3.52 to 4.06  2.89 to 3.19   2,097
   run 9)
== ==================================================================================== ============= ============== ========

Attempt 3 missed the region skew (ingress 0.504, packer 0.536) and the domain skew
(0.601), and attempt 6 (sign-off run 8) still did by a few picoseconds (0.522, 0.503). Attempt 7 balanced
on the global route's parasitics: core_clk came out at 0.38 to 0.45 ns of region skew, but
the global route's detours made the far rx_clk ways look 0.7 ns late, every near sub-tap
was padded to match, and rx_clk's skew rose to 0.85 ns, so the placement's estimate stays.
Attempt 8 is the structure that the plan now describes. With the flow's extraction of
that time (the platform's rules) its clock report met every target at every corner and
mode::

    func   slow     ingress    7788     3.625     4.055   0.430   0.224  ok
    func   slow     commit     4919     3.560     3.986   0.427   0.221  ok
    func   slow     packer     2006     3.603     3.989   0.386   0.166  ok
    func   slow     ungated    1886     3.520     3.968   0.449   0.173  ok
    func   slow     rx         5408     2.887     3.188   0.301   0.156  ok
    func   slow     domain              3.520     4.055   0.535          ok

and along the latest ingress way, with the flow's own extraction::

    role          instance                               master     arrival  wire  cell  slew fanout  load
    mux           u_mux_core/u_cell                      mux2_4       0.026 0.026 0.459 0.051   4  0.0475
    regional gate u_gate_ingress/u_cell                  sdlclkp_4    0.487 0.002 0.558 0.247   4  0.0546
    hub fan       clock_branch_ingress_fan_1...          clkbuf_16    1.049 0.004 0.398 0.276   6  0.0752
    branch chain  clock_branch_ingress_head...           clkbuf_16    1.451 0.004 0.494 0.143   1  0.2588
    branch chain  clock_branch_ingress_trunk_15...       clkinv_16    2.035 0.091 0.396 0.435   2  0.2585
    branch chain  clock_branch_ingress_trunk_2...        clkinv_16    2.497 0.065 0.342 0.317   2  0.2294
    branch buffer clock_branch_ingress_14...             clkbuf_16    2.854 0.015 0.290 0.244   1  0.0047
    delay cell    clock_delay_clock_subtap_ingress_...   clkbuf_2     3.144 0.000 0.206 0.048   1  0.0089
    sub-tap       clock_subtap_ingress_46...             clkbuf_16    3.350 0.000 0.346 0.093   8  0.1039
    tree level 1  clock_leaf_ingress_46_6...             clkbuf_16    3.698 0.002 0.355 0.182  15  0.0735
    sink          u_maps/g_port[10].g_slot[7].bits_q[22]              4.055 0.002   -   0.139

The same way still has 296 um of met1 on one trunk net, and the shared trunk keeps the
north strip's overflow at the hub (global route below).

The platform's rules turned out to read the layout optimistically (setup below), and the
clock report now extracts each corner with the kit's rules and contact resistances, as
sign-off does. On the same layout of run 9 that gives 3.60 to 4.29 ns for core_clk at ss,
with 0.51 to 0.62 ns of skew in the regions and 0.69 ns across the domain, and rx_clk 2.96
to 3.33 ns. The far ways lose more than the near ones: their trunk nets have met1 runs near
the hub and many vias (a 1 mm way measured 240 to 790 ohm, where the platform prices
157), so their slews and cell delays grow, while the near sub-tap paths are mostly cells.
The balance lines up the sub-taps on the placement's estimate, which this router prices by
the layers alone, so it cannot see the difference. Run 10's layout, whose placement moved
when the cell LEF changed (DRC below), gives at ss::

    func   slow     ingress    7788     3.688     4.288   0.601   0.236  MISS
    func   slow     commit     4919     3.673     4.132   0.459   0.189  ok
    func   slow     packer     2006     3.686     4.539   0.853   0.163  MISS
    func   slow     ungated    1886     3.625     4.374   0.749   0.177  MISS
    func   slow     rx         5408     2.983     3.569   0.586   0.161  MISS
    func   slow     hclk        702     3.111     3.200   0.090   0.175  -
    func   slow     domain              3.625     4.539   0.914          MISS

The stage table of run 10, on sign-off's parasitics of the same layout (extracted by
openroad, which reads about 4% less capacitance than the router's extraction with the same
rules), gives in ns at ss::

    corner   group    sink              pin         mux        gate      branch delay cells     sub-tap   leaf gate        tree   total
    slow     ingress  latest          0.047       0.436       0.560       2.218       0.213       0.310       0.000       0.342   4.126
    slow     ingress  earliest        0.047       0.436       0.558       1.117       1.017       0.240       0.000       0.211   3.627
    slow     commit   latest          0.047       0.437       0.542       1.678       0.586       0.378       0.000       0.395   4.061
    slow     commit   earliest        0.047       0.437       0.539       1.022       0.979       0.296       0.000       0.295   3.615
    slow     packer   latest          0.047       0.435       0.470       2.620       0.000       0.498       0.000       0.408   4.478
    slow     packer   earliest        0.047       0.435       0.470       1.062       1.143       0.229       0.000       0.276   3.663
    slow     ungated  latest          0.047       0.438       0.335       2.377       0.290       0.351       0.000       0.361   4.198
    slow     ungated  earliest        0.047       0.438       0.337       1.157       1.106       0.224       0.000       0.268   3.577
    slow     rx       latest          0.026       0.422       0.000       1.364       0.946       0.383       0.000       0.328   3.468
    slow     rx       earliest        0.026       0.422       0.000       1.098       0.729       0.343       0.000       0.305   2.922

On sign-off's parasitics the insertion is met (4.48 ns for core_clk, 3.47 ns for rx_clk),
and the skew is not (0.82 ns in the packer region, 0.90 ns across the domain).

One more attempt after run 10 added to each sub-tap's estimated middle 0.2 ns for each
millimetre of way from the hub, the routed penalty that run 10 showed, so that the near
sub-taps get more delay. On the clock report at ss the domain skew fell from 0.914 to
0.657 ns and the packer and ungated regions met 0.5 (0.458, 0.468), but ingress and commit
stayed over (0.657, 0.541), the delay cells pushed the latest core_clk sink to 4.58 ns and
rx_clk's to 3.76 ns, and the overflow was 2,877. It was not kept. At tt and ff
every clock target is met. The skew and insertion misses of the clock report at ss stay
open with its figures. What would close them is a balance on the routed and extracted
clock, a scripted ECO that adds delay ahead of the early sub-taps and routes them again,
or keeping the trunk off met1 near the hub; none of these was made in these runs.

rx_clk insertion and skew
-------------------------

rx_clk had an ordinary tree of nine levels along the west band (4.17 to 4.69 ns at ss).
It is now built like core_clk, with its mux in the west band as the tap. Run 6 first put
the sub-taps north and south of the mux on one leg, so a branch buffer drove chains 2.6 mm
the other way; the legs are split at the hub since then. Run 8 gives 2.89 to 3.19 ns at
ss with the platform's rules (0.30 ns of skew), and run 10 2.98 to 3.57 ns (0.59 ns of skew) with the kit's rules,
against 3.5 and 0.6.

Hold in the scan shift mode
---------------------------

In run 7 the rx_clk leaves arrived about 0.5 ns after the core_clk leaves in shift mode,
because the scan delay lined up rx_clk and hclk with core_clk but never delayed core_clk's
own scan input. The delay now lines up all three trees with the latest one, and in run 9
their shift-mode windows lie within 0.1 to 0.15 ns of each other at every corner. Run 9
then missed by 0.004 ns at ff on one receiver input, and a run with the extraction below
by up to 0.093 ns at ff and 0.057 ns at tt on twenty. Three causes were found in turn:

- The port budgets in shift count from the register nearest the mean clock arrival. With
  several corners in one session the flow picks one register for all of them, so the
  hold rounds now run one corner to a session (fast, then typical).
- The flow picked that register when the constraints were read, before the layout was
  extracted, and chose one that arrives 0.3 ns later at ff than sign-off's choice. The
  routed steps now read the constraints after an extraction. The shift rounds also aim
  for 0.15 ns of hold slack (``SHIFT_HOLD_MARGIN``).
- The shift rounds mended the receiver inputs by turning their port buffers into delay
  gates, and the functional setup rounds that follow turned them back (``input40181``,
  ``dlygate4sd3_1`` back to ``buf_2``). Those rounds now hold the delay gates.

With all three the flow's own timing of the final layout, with sign-off's extraction
rules and reference, has +0.058 ns of shift hold at ff. Run 10 meets shift hold at ss and tt (+0.290 and +0.049 ns)
and misses it at ff by 0.016 ns on one receiver input, ``rcv_data[385]``.

Slew on nets that scan_mode holds constant
------------------------------------------

Run 7 had 16 pins over 0.75 ns at ss, up to 1.34 ns: a chain of eight inverters that
repair strung from the ``scan_mode`` pin at the south edge to the three clock mux selects,
the reset bypass of ``u_reset`` and the scan output gates, and the net behind the reset
bypass's own inverter, which reached ``u_reset/_27_`` at the north edge. Constant nets get
no transition in the flow's timing, so no repair saw them. The clock step now takes the
repair's inverter pairs off and builds a tree by location from the pin (and from the
bypass inverter): a leaf buffer for at most 60 loads within 300 um, and trunk buffers every
500 um, as for the resets. Run 8 had no pin of these nets over the limit. Its three
remaining pins over 0.75 ns (0.769 at most) were ordinary nets, where the
flow's extraction read the slew up to 14% low, and the scan outputs' gates, which switch
only in shift mode. The routed repair now aims 20% under the limit and runs in the shift
rounds too, and the route extracts as sign-off does (below). Run 10 has no pin of the constant nets over the limit. Its four pins over (up to 0.846 ns)
all lie on the net from ``scan_out_buffer_9`` to the ``scan_out[9]`` pin, 740 um away: the
scan stitch leaves each chain's output buffer near its last flip-flop, and repair keeps port
buffers in place.

DRC: the ct.1_b markers
-----------------------

The four markers of run 7 are not where the two inverters abut. Opening the GDS at the
marker shows two 0.30 x 0.17 um mcon shapes, each a router via (``L1M1_PR``) that overlaps
a contact inside a scan set flop (``sdfstp_1`` and ``sdfstp_2``, ``u_regs/reg_gain[440]``
and ``[488]``) by 0.04 um. The flop's layout has a contact at (6.64, 1.445) to (6.81,
1.615) um under a bare li1 pad of ``SET_B``, and the kit's merged LEF shows the pad but
not the contact, so the router could not see it. Of 459,103 router cuts, exactly these
two overlap a cell cut. The same hidden contact sits in ``sdfsbp_1/2`` and ``dlclkp_2``.

The first fix took the bare li1 pads out of a run-time copy of the cell LEF. Run 8 had no
marker, but run 9 had 14: with the pad gone the router still dropped its ``L1M1_PR`` vias
on the li1 there (for example at (2624.71, 2549.83) um on ``u_cfg/cfg_gain[232]``). An mcon
obstruction over the contact, with the pad kept, left two markers (one via). Each database
keeps the cells as the LEF gave them, and the placement, which did not rerun after a LEF
change, had kept the first copy's cells all along; the cell LEF is now an input of every
layout stage. The copy now takes the pad out of the pin and declares pad and contact, read
from the kit's layouts, as obstructions (``flow/cell_views.py``). A count of the router's
L1M1 vias over the 110 cells with such a contact found none overlapping it, against one
before. Run 10 has no DRC marker.

Recovery of the core reset
--------------------------

Run 8 missed recovery by 0.10 ns at ss, from ``u_reset/u_core_reset``
to a write-pointer synchronizer of port 11. Behind a reset leaf of 60 loads spread across
the band, repair had strung ten buffers (3.9 ns). The reset leaves now keep within 300 um,
and their trunk is shared and built of inverter pairs like the clock's. Run 9 meets
recovery and removal.

Global route overflow
---------------------

============================================================== =========
layout                                                         overflow
============================================================== =========
run 7                                                          2,387
rebuilt clock with a separate chain for every branch           7,939
the same with one trunk for the ways that start alike          3,423
north strip 120 um, south strip 60 um (same die)               21,233
reset leaves of 30 loads                                       6,504
run 9                                                          2,097
run 10 (placement moved with the cell LEF)                     3,493
============================================================== =========

The map of run 9 has its overflow in the north strip, at the hub and at the
register file at its east end, with some in the west half of the centre band and at the
reset synchronizer's root in the west band. A wider north strip at the cost of the south
strip made it ten times worse, since the south strip's cells then spill into the channels.
The die cannot grow, since the outline of the RTL freeze is now a goal. The detailed route
ends with no violations, and the overflow stays listed as open.

Equivalence of the routed netlist
---------------------------------

One job of the flat routed netlist against the whole RTL ended undecided after 586 s: the
banks' leaf clock gates sit behind ``u_gate_commit`` there and found no partner, and the
reads past the end of three 10-entry arrays in ``commit_sched`` showed as x differences.
``make equiv`` now proves the routed netlist against the synthesized one register by
register (about 5 s), and the synthesized netlist against the RTL unit by unit on the kept
hierarchy (38 jobs, about 20 s). Five units whose RTL gives x values (``commit_sched``,
``squeeze``, ``packer`` and both lanes) compare their registers through their outputs.
``make check-equiv-fails`` swaps one NAND of a lane for an AND, and the first step reports
the difference and names the cell. The log lines are in
``tools/log-excerpts/2026-12-26-equivalence.txt``.

Setup and the flow's extraction
-------------------------------

Run 9 missed setup at ss by 0.305 ns on 56 endpoints, from ``u_commit/row_issue_q`` to
``u_packer/idle_count[5]``, where the flow's own extraction had left +0.038 ns. The
flow extracted with the platform's rules and no contact resistance. The route now extracts
with the kit's rules at the slow corner and its contact resistances, as sign-off does, and
the repair aims for 0.1 ns, since the router's extraction with the same rules still reads
about 0.06 ns better than sign-off's. The hand-off views, whose SPEF openroad extracts from
the routed DEF as sign-off does, reproduced run 9's sign-off slacks to the picosecond.
Run 10 misses setup at ss by 0.031 ns on one endpoint (``g_port[3].u_ingress/late_q`` to
``u_commit/late_sum_q[3]``), where the flow's repair left +0.122 ns.

Runs
----

====== ======== ============================================= =============================================
run    commit   verdict                                       misses
====== ======== ============================================= =============================================
8      none     SIGNOFF FAIL, 25 checks passed                recovery -0.10 ns at ss; slew on 3 pins (0.77 ns); clock-pin slew at tt on 77 pins (207 ps); the stale drc row
9      e26c116  SIGNOFF OPEN, 26 checks passed                setup -0.305 ns at ss; shift hold -0.004 ns at ff; slew on 3 pins; 14 ct.1_b markers
10     d5fb4e9  SIGNOFF FAIL, 26 checks passed                setup -0.031 ns at ss; shift hold -0.016 ns at ff; slew on 4 pins of one scan output net; core_clk port-register skew 0.553 ns at ss
====== ======== ============================================= =============================================

Run 10 was made with ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
d5fb4e9, with nothing reused from an earlier build, in 50 minutes. Its check lines are in
``runs/2026-12-26-release-signoff.txt``. Its layout equals that of the
experiment the commit was made from: the same overflow (3,493), the same slacks of the
flow's own rounds and the same clock report. The README's table was taken from this run's
sign-off report, clock report, global route, ``make equiv`` and ``make views``, row by row.
Run 8 was made on a working tree between commits a6977f4 and e26c116 that no commit holds;
its layout is attempt 6.

Not run or unchecked: crosstalk (no sign-off check asks for it); the clock report and the
stage table use the flow's extraction and sign-off's parasitics respectively, so they
differ by up to 0.2 ns on the latest arrivals; the SRAM paths stay estimates on the
typical-only view.
