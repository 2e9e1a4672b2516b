Clock trunk held to its layers, and the clock balanced on the routed layout
===========================================================================

Sign-off run 10 (the release) missed slack, clocks and electrical by small margins, and
its clock report missed the core_clk insertion and skew targets at ss. The clock-closure
record traced the skew to the far ways' trunks, which were routed partly on met1 near the
hub and came out up to 0.6 ns later than the placement estimated. Run 11 is the layout of
the changes below, judged by the clock report and by sign-off's slack, electrical and
clocks checks alone. Runs 12 and 13 are ``make signoff`` runs from clean checkouts, and
both gave SIGNOFF PASS.

The trunk off met1
------------------

On the routed DEF of run 10, the 1,220 nets of the trunk rule carried 19.2 mm of met1 and
13.2 mm of met2, and 67 of them had over 50 um of met1. The worst were the heads that
leave the hub in the north strip::

    clock_branch_ingress_head55185   met1 762 um  met2 54 um  met3 247 um  met4 37 um
    clock_branch_ungated_head55320   met1 658 um  met2 36 um  met3 586 um  met4 36 um
    clock_branch_ungated_head55329   met1 580 um  met2 30 um  met3 397 um  met4 14 um

The global route's guides already had these runs on met1, in pieces of two or three
gcells between pieces of met3, although the trunk nets are clock nets and the clock
layers are met3 and met4. The router takes that layer range as a preference where met3
is full. Every net of the trunk rule is now also held to met3 and met4 by name in every
routing step (``tools/eco.tcl``, ``keep_net_layers``), which the router keeps to but for
the ways into pins. Run 11 has 0.34 mm of met1 and 0.46 mm of met2 on the trunk, none
over 14 um on one net.

======================= ============ ============
at ss, clock report     run 10       run 11, trunk held, no routed balance
======================= ============ ============
core_clk insertion      4.539 ns     4.342 ns
rx_clk insertion        3.569 ns     3.424 ns
ingress skew            0.601 ns     0.626 ns
packer skew             0.853 ns     0.562 ns
ungated skew            0.749 ns     0.711 ns
domain skew             0.914 ns     0.715 ns
rx_clk skew             0.586 ns     0.384 ns
======================= ============ ============

Run 11's placement differs from run 10's, since the scan stitch changed (below).

The balance on the routed layout
--------------------------------

With the trunk on its layers the insertion met its targets, but the skew did not. Timed
sub-tap by sub-tap on the extracted routes at ss, the sub-taps near the hub and in the
middle of the centre band arrived first (3.63 to 3.80 ns) and those at the far corners
last (4.30 to 4.34 ns), where the clock tree step had estimated all of them between 3.44
and 3.69 ns. The routed trunk is 0.2 to 0.65 ns slower than the estimate, and the more so
the longer the way. The estimate prices the double-width wires by their layers, while the
kit's extraction with its contact resistances finds more on the long ways (the
clock-closure record measured 240 to 790 ohm on a 1 mm way that the estimate prices at
157).

A route step now lines up the sub-taps and leaf gates again on the extracted routes at ss
(``flow/clock_balance.tcl``). It takes as its target the middle of the latest window in
each domain, and puts delay cells ahead of every tap whose window's middle is earlier:
as many ``clkdlybuf4s50_2`` as fit, then ``clkbuf_2``. Each round is legalised, routed
and extracted again. Three attempts on run 11's routed layout, at the balance step:

== ================================================================ ================ ================
#  rule                                                             core_clk at ss   rx_clk at ss
== ================================================================ ================ ================
0  none                                                             3.626 to 4.342   3.036 to 3.424
1  other cells held while the new ones are legalised                4.088 to 4.847   3.217 to 4.002
2  all cells legalised together                                     4.081 to 4.509   3.206 to 3.538
3  2, and a tap that a cell took past the target by over 0.05 ns    4.080 to 4.377   3.164 to 3.460
   gives that cell back
4  3, after the clock step's delay cells are taken off every tap     4.082 to 4.381   3.064 to 3.317
   that they make later than the latest tap without any
== ================================================================ ================ ================

With every other cell held, the new cells found room up to 122 um from their taps, and a
``clkbuf_2`` driving that wire added up to 0.36 ns where 0.19 ns was planned. Legalised with
the rest they stay within about 10 um, but one ``clkbuf_2`` still added 0.155 to 0.361 ns
(0.207 on average, over 190 taps), so a tap given two cells by the floor rule could pass
the target by up to 0.1 ns. The third rule gives the cell next to such a tap back in the
next round, and the last round only gives cells back. The repair's own buffer removal
refuses cells on clock nets, so the cell is taken out by hand: its loads go back on its
input's net, which is routed again. Run 11 took 404 cells in, one more in the second
round, and gave 18 back.

Rules 1 to 3 ran on run 11's layout and rule 4 on run 12's, which is the same layout. With
rule 3, run 12's latest rx_clk sink came to 3.490 ns at ss on the final layout, 0.010 ns
under its target. The latest rx_clk sub-taps had three or four delay cells of the clock
step ahead of them, put there on the placement's estimate, while the latest rx_clk
sub-tap without any lay at 3.270 ns. Rule 4 takes those cells off first, nearest the tap
first, so that this sub-tap sets the target. It gave 20 cells back on rx_clk and none on
core_clk, whose latest sub-taps have none, and the routed rounds then added 379 cells.
A review of the routed balance (D1 to D19 in the design review) also led to giving back
only fine cells, to classing the taps by the core_clk or rx_clk mux, and to a placement
check after the step.

The clock report of run 11's final layout meets every target at every corner and mode::

    mode   corner   group     sinks  earliest    latest    skew    slew  verdict
    func   slow     ingress    7788     4.112     4.380   0.268   0.239  ok
    func   slow     commit     4919     4.085     4.371   0.286   0.190  ok
    func   slow     packer     2006     4.087     4.341   0.253   0.158  ok
    func   slow     ungated    1886     4.112     4.395   0.284   0.164  ok
    func   slow     rx         5408     3.170     3.480   0.311   0.164  ok
    func   slow     domain              4.085     4.395   0.310          ok
    func   fast     domain              1.435     1.580   0.144          ok
    shift  slow     domain              6.961     7.271   0.310          ok

The balance runs at ss alone. At tt and ff the delay cells scale more than the wires, and
the domain skew there is 0.197 and 0.144 ns. rx_clk's latest sink at ss stays 0.02 ns
under its 3.5 ns, since the balance moves no tap past the latest. Sign-off's clocks check
passed on run 11, with the core_clk port registers within 0.5 ns of their mean.

Shift-mode hold on a receiver input
-----------------------------------

With the balance, sign-off's slack check on run 11 failed only on shift-mode hold at ff,
by 0.014 ns on two receiver inputs::

    fail hold/shift/ff_n40C_1v95: -0.013909 ns (at least 0), rcv_data[406] to
    g_port[8].u_port/in_data[22]$_DFF_P_/D; 2 of 46013 endpoints miss

After the shift rounds the port buffer of ``rcv_data[406]`` was a ``clkdlybuf4s25_1``
(0.345 ns at ff), and the functional setup rounds of the fill step made it a ``buf_2``
(0.160 ns). Those rounds held the delay gates (``dlygate``, ``dlymetal``) but not the clock
delay buffers, which the hold rounds use too. They now hold those as well. On the same
routed layout sign-off's slack check then passed in every mode and corner, with the worst
setup +0.062 ns and the worst hold +0.090 ns.

Scan output slew
----------------

Run 10 had 0.846 ns of slew at ss on the net from ``scan_out_buffer_9`` to the
``scan_out[9]`` pin, 740 um away. The scan stitch now places each chain's output gate and
buffer at its pin, so the long wire is the one from the chain's last flip-flop to the
gate, which is timed in both modes and repaired. Run 11 has no pin over the limit.

Global route overflow
---------------------

Run 11's global route is 3,042 over capacity (met1 2,002, met2 314, met3 694, met4 32),
against 3,493 in run 10, and runs 12 and 13 give the same. The map has most of it at the
east end of the north strip, where the register file meets the corner into the
east band, with short columns in the centre band and a patch at the south-east corner.
Of the congestion report's 3,034 tracks over, 1,977 lie east of x = 2,150 um and north
of y = 2,400 um. Counted by the cells that their nets join, the nets there are mostly the
register file's configuration bus to its copies in ``u_cfg`` and the lanes' reads of
those copies, most of them through the repair's buffers. The clock trunk is a small share
of them, and held to its layers it takes no met1 there any more.

One more attempt, judged at the global route from run 13's synthesis and floorplan,
thinned that corner. A placement blockage of at most 40% cell density
over it (x from 2,150 um and y from 2,400 um to the die's edge), held during the first
global placement only, took the corner's share down to about 580 tracks, but the cells
it moved crowded the north strip further west, and the global route came to 3,361 over
capacity in all (met1 1,440, met2 820, met3 972, met4 129). The wider north strip tried
before made it 21,233. The north strip carries the register file, its copies and the
clock hub, and each change tried only moved the overflow along it. The detailed route
ends with no violations, and the overflow stays open.

Sign-off
--------

Run 12 is a ``make signoff`` from a clean checkout of 165b0ff, which holds every change
above but the last balance rules. It gave SIGNOFF PASS with 29 checks passed, and its
clock report met every target, with rx_clk's latest sink at 3.490 ns at ss. Its layout was
run 11's with the delay buffers held: the same balance lines, overflow and slacks.

Run 13 is a ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of b8619c9, which
adds rule 4 and the fixes of the review, in 55 minutes with nothing reused. A first start
of it on 41e33ec was stopped in its route step when rule 4 was made, and decided nothing.
Run 13 gave SIGNOFF PASS with 29 checks passed (the check lines and the worst items are in
``runs/2026-12-26-signoff.txt``), and the clock report, the stage table, the floorplan, pin
and route checks, the equivalence proof and the hand-off views passed after it::

    SIGNOFF PASS pastel_ppf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    slack      setup/func/ss_100C_1v60   0.13031 ns (at least 0), g_lane[1].u_lane/s2_range[14] to g_lane[1].u_lane/s3_g0[13]
    slack      hold/shift/ff_n40C_1v95   0.086929 ns (at least 0), fire_azimuth[10] to u_fire/capture_azimuth_q[10]
    clocks     port_skew/func/ss_100C_1v60/core_clk  0.15248 ns (at most 0.5), 0 of 867 port registers over
    clocks     slew/func/tt_025C_1v80    117.17 ps (at most 150), 0 of 22685 pins over

    mode   corner   group     sinks  earliest    latest    skew    slew  verdict
    func   slow     ingress    7788     4.110     4.375   0.265   0.241  ok
    func   slow     commit     4919     4.086     4.381   0.294   0.190  ok
    func   slow     packer     2006     4.128     4.372   0.244   0.158  ok
    func   slow     ungated    1886     4.115     4.392   0.277   0.165  ok
    func   slow     rx         5408     3.068     3.321   0.253   0.164  ok
    func   slow     domain              4.086     4.392   0.306          ok

============================== ============== ============== ==============
at ss                          run 10         run 12         run 13
============================== ============== ============== ==============
core_clk sinks (clock report)  3.625 to 4.539 4.087 to 4.396 4.086 to 4.392
core_clk domain skew           0.914          0.308          0.306
worst region skew              0.853          0.284          0.294
rx_clk sinks                   2.983 to 3.569 3.170 to 3.490 3.068 to 3.321
setup, func                    -0.031         +0.062         +0.130
hold, shift, ff                -0.016         +0.090         +0.087
core_clk port registers        0.553          0.152          0.152
worst slew, ss                 0.846          0.556          0.556
global route overflow          3,493          3,042          3,042
============================== ============== ============== ==============

The hand-off views of run 13 read the same slacks as sign-off within 7 ps (func setup at
ss 0.130 ns, shift hold at ff 0.086 ns). The log lines of the balance step are in
``tools/log-excerpts/2026-12-26-routed-balance.txt``.

Runs
----

====== ======== ============================================= =============================================
run    commit   verdict                                       misses
====== ======== ============================================= =============================================
11     none     slack, electrical and clocks alone            shift hold -0.014 ns at ff before the delay buffers were held; met after
12     165b0ff  SIGNOFF PASS, 29 checks passed                none; global route overflow 3,042 (the flow's own bar)
13     b8619c9  SIGNOFF PASS, 29 checks passed                none; global route overflow 3,042 (the flow's own bar)
====== ======== ============================================= =============================================

Run 11 was made on a working tree from the layout of run 10's build: synthesis and
floorplan were reused, and placement, clock tree and route were redone. Its fill step
with the delay buffers held was run on its own on run 11's shift-step database, and
sign-off's slack check ran on that layout; the electrical and clocks checks and the clock
report ran on the layout before that change, which differs only in the last setup
rounds' cells. The README's table was taken from run 13's sign-off report, clock report,
global route, ``make equiv`` and ``make views``, row by row.

Not run or unchecked: crosstalk (no sign-off check asks for it); the balance is tuned at
ss only and the other corners are judged by the clock report; the SRAM paths stay
estimates on the typical-only view; the clock report and the stage table use the flow's
extraction and sign-off's parasitics respectively.
