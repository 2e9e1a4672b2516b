Design review
=============

The plan was reviewed by reviewers who had no part in it, with only the requirements
and the plan in hand. They worked concrete cases through it and reported the faults
they could show. A second review of the plan added the cases S1 to S6, and a third
review of the changed floorplan the cases F1 to F8, a fourth review of the rebuilt clock
structure the cases C1 to C19, and a fifth review of the routed clock balance the cases D1
to D19, and a sixth review of release 1.3's change the cases V1 to V21. The plan and
the specification were then fixed as below. The last column names the bench run
(``+test=NAME``), the protocol model or the layout run that covers each case; "open"
marks a run that has not been made yet or a target that a run still misses.

First review
------------

=== ====================================================================================================================================================================================== ======== ========================================================================================================================================================================== =================================================================================================================================================================================
#   failing case                                                                                                                                                                           severity fix, or reason for none                                                                                                                                                    covered by
=== ====================================================================================================================================================================================== ======== ========================================================================================================================================================================== =================================================================================================================================================================================
R1  Rows were issued on credits of 12 into a buffer of LANES + 12. With about four cycles from issue to merge only one row is in flight, so a slot takes 192 to 240 cycles, not 48 and 72. serious  Each row reserves its exact count from the written maps, and the carry buffer covers the whole counted round trip.                                                         ``workload`` figures ``row_slot_cycles`` and ``full_slot_cycles``
R2  Base 100 retires while port 3 holds firing 110. The base moves to 101, firing 110 gets d = 9, the slot being read, and overwrites rows before they are read.                           serious  The retiring slot stays out of the window until its last row is read (only d <= 8 during a retire). Epoch, maps, close bits and descriptor clear at the end of the retire. Murphi message model; ``window``
R3  A record passes the window check at t, its slot times out at t+1, and the write lands at t+2 with a stale epoch and a map bit for the next firing.                                     serious  Write fence: maps and rows are read no earlier than two cycles after the retire starts. A set map bit with a stale tag gives a point flagged invalid.                      Murphi pipeline model (a fence of one cycle fails); ``timeout``
R4  st_tready low for 2,500 cycles with a firing every 1,000: firings 111 and 112 are dropped but their records written, and their blocks go out with old descriptors.                     serious  A valid bit for each descriptor. A slot without one times out and says so in its header. Forced retires continue until the held firing's slot is free.                     Murphi message model; ``stall``
R5  core_rst_n reached the rx side only through a synchronizer, so up to 36 records were accepted and flushed. hresetn went through a synchronizer, losing the first access.               serious  The reset handshake of the plan: the core enters reset only once every rcv_ready is low. hresetn goes straight to the AHB slave.                                           ``reset_core``, ``reset_rx``, ``reset_ahb``
R6  In shift mode scan_clk drives trees of about 4.5, 2 and 1 ns insertion, and hclk port registers sit 1.8 ns off the mean.                                                               serious  scan_clk reaches the rx_clk and hclk muxes through delay that lines up the three trees.                                                                                    sign-off run 15 in mode ``shift`` at ss, tt and ff: ``clocks`` passes (scan_clk's 2,198 port registers at most 0.390 ns from their mean at ss, against 1.2) and ``slack`` passes, the worst shift hold +0.033 ns at ff
R7  At about 3,000 cells a lane the sizing rule picks 10 lanes, but the stream carries 8 points a beat.                                                                                    serious  No change to the rule. The throughput figures use ``min(LANES, 8)``. The first synthesis gave more cells than planned, and the rule picked 2 lanes.                        first synthesis run record; ``workload`` figures
R8  The SRAM Liberty charges about 3 mW a clocked port, and the limits add 4 mW on top. A grid sized for 4 mW a macro fails.                                                               serious  Grid sized for about 10 mW a macro, fed at the SoC's feed points stated in the integration notes.                                                                          sign-off run 15: ``power`` 225.3 mW and ``ir`` 1.46% (26.3 mV) at the feed points of the integration notes, both estimates
R9  Headers, trailers and padding cost about 3.5 beats a slot back to back, so the packer FIFO fills within two blocks.                                                                    moderate The specification states the commit time and the sustained rate, and the figures are taken on blocks that start with the packer empty.                                     ``workload`` figures and its sustained-rate line
R10 The 576 map bits of a slot would cross the die from twelve ingress writers.                                                                                                            moderate The written maps sit in one block beside the commit.                                                                                                                       global route of sign-off run 15 (3,437 over capacity, usage 54.7%, still open against the flow's own bar) and its detailed route with no violations
R11 A close-only record gives row channel * 3 + 3, which is the next channel's return 0.                                                                                                   moderate Close-only records update the close bits and are never written.                                                                                                            Murphi message model; ``window``
R12 The clock mux and two gate levels take about 1.9 ns, leaving about 2.6 ns of the 4.5 ns insertion for trunk and leaves.                                                                moderate Budgets stated in the plan, derived stage by stage for the rebuilt clock structure.                                                                                        clock report of run 15: core_clk insertion 4.075 to 4.360 ns at ss, met at every corner
=== ====================================================================================================================================================================================== ======== ========================================================================================================================================================================== =================================================================================================================================================================================

Second review
-------------

== ===================================================================================================================================================================================== ======== ================================================================================================================================================================================== ========================================================================================
#  failing case                                                                                                                                                                          severity fix, or reason for none                                                                                                                                                            covered by
== ===================================================================================================================================================================================== ======== ================================================================================================================================================================================== ========================================================================================
S1 Firing pauses for over three TIMEOUT periods after firing 100 retires. The empty slots 101 to 103 time out, the base reaches 104, and firing 101 and its records are dropped as late. serious  A missing sequence starts its timeout only as the oldest, once a later firing or an accepted record of its own shows that it was fired, so the base never runs ahead of the laser. Murphi message model (``RECORD_STARTS_TIMEOUT``); ``timeout``, ``timeout_drop``, ``timeout_pause``
S2 The DMA holds st_tready low for longer than FLUSH_CYCLES while points of the last block are still in the lanes, and the payload is padded in mid-block.                               serious  The flush count runs only when no retire runs, the last block is complete in the payload and nothing is on its way; a beat that waits counts as on its way.                        ``stall``
S3 Each reset asynchronously changes signals that the other, running domain samples: a FIFO read pointer jumps under the core, and rcv_ready falls at any phase of rx_clk.               serious  Each side stops at its own clock edge before either side clears its pointers, and the core enters reset only once every rcv_ready is low.                                          ``reset_rx``, ``reset_core``, ``reset_all``
S4 The release of hresetn is used as synchronous but only bounded by a maximum delay, so recovery and removal are never checked.                                                         serious  hresetn is constrained as an hclk input with the AHB budget, so recovery and removal are checked at both corners.                                                                  sign-off ``slack`` (recovery, removal) in mode ``func``
S5 The payload header gives the offset of the first block header before a flush can put padding there, and padding cannot be told from a header.                                         moderate Every block header begins with the marker 0x50504642 and padding is 0. The offset names the first header or padding word.                                                          ``stall`` (a payload that begins with the tail of a block and is flushed)
S6 A carry buffer of LANES * 5 entries is too small: at 2 lanes a row of 12 never fits, and at 4 and 8 lanes the rate is missed.                                                         serious  The buffer holds LANES times the counted round trip (7 cycles) plus 11, so a full row always fits and one row a cycle is sustained.                                                ``workload`` figures at the set LANES; unit tests of the squeeze at 2, 4, 8 and 10 lanes
== ===================================================================================================================================================================================== ======== ================================================================================================================================================================================== ========================================================================================

Third review: the changed floorplan
-----------------------------------

The floorplan was changed after the first sign-off runs (routing-only halos of 45 um and
column gaps of 90 um, a larger centre band, and the bank-side registers fixed at their
pins), and the changed plan was reviewed in the same way.

== ============================================================================================================================================================================= ======== ============================================================================================================================================================================================================================================================================================ =====================================================================================
#  failing case                                                                                                                                                                  severity fix, or reason for none                                                                                                                                                                                                                                                                      covered by
== ============================================================================================================================================================================= ======== ============================================================================================================================================================================================================================================================================================ =====================================================================================
F1 The 55% starting utilization holds only with the halos (1.28 mm2) left out of the area it is counted over. Over the core less the macros the same cells fill 33.6%.           serious  No change. The specification counts the starting utilization over the area outside the banks and their halos, and the plan now says so. The halos are room for the wires at the banks' edges, and the first floorplan without them overflowed by 102,223. The die stays under 7 mm2 at 6.82. floorplan check (``make check-floorplan``); sign-off ``placement``
F2 The centre band must hold about 0.74 mm2 of cells in 0.83 mm2 of rows, about 90% where the plan counts on 55%.                                                                serious  No change to the bands. The global route of the layout is 3,437 over capacity at 54.7% usage (run 15), and the detailed route ends with no violations.                                                                                                                                                global and detailed route of sign-off run 15; sign-off ``routing``
F3 The register-to-register budget of seven full-adder or mux4 levels leaves no time for clock-to-output, setup or skew.                                                         moderate Budget restated: about five levels, four on paths that cross a bank row.                                                                                                                                                                                                                     sign-off ``slack``
F4 The route from the core_clk pin to the farthest ingress registers is about 3.7 mm, so the trunk, the mux and the gates alone take about 4.1 ns of the 4.5 ns insertion at ss. moderate Corrected by measurement (stage table of run 7): a millimetre of trunk wire took 0.02 to 0.06 ns and the clkbuf_16 driving it 0.5 to 0.63 ns, and delay cells added 0.6 to 2.0 ns to every latest path. The rebuilt trunk reaches the farthest registers in 4.3 to 4.5 ns.                   clock report and stage table of sign-off run 15 (latest core_clk sink 4.360 ns at ss)
F5 The plan gave the block's met5 straps no pitch or offset, on the layer that belongs to the SoC grid.                                                                          moderate The plan now states the straps at the SoC grid's width, pitch and offset, and the integration notes give their heights and feed points.                                                                                                                                                      sign-off ``grid`` and ``ir``
F6 The 10% derate of the SRAM's typical-only view is far below the kit's ss to tt ratio of about 1.9.                                                                            minor    No change. The derate is the specification's, and every result on an SRAM path is marked as an estimate. The half-period read keeps about 2.1 ns even at 1.9 times the access time.                                                                                                          sign-off ``slack`` (estimate)
F7 Some SRAM pins lie off their port's edge (read address bits 7 and 8 on the write edge, the write port's clock, selects and address bits 2 to 8 on a side edge facing a gap).  minor    The plan lists them. Their wires run through the halos.                                                                                                                                                                                                                                      sign-off ``routing``
F8 The band widths add to 2,620.30 um against a core of 2,620.16 um, and the SRAM is 416.54 um high, not 416.5.                                                                  minor    The plan gives the figures after snapping to the grid, and the SRAM's height in full.                                                                                                                                                                                                        none needed
== ============================================================================================================================================================================= ======== ============================================================================================================================================================================================================================================================================================ =====================================================================================

Fourth review: the clock structure
----------------------------------

The clock structure was rebuilt from the stage table of sign-off run 7 (the mux driving the taps,
an inverter trunk shared by ways that start alike, own leaf buffers below each sub-tap, and rx_clk
built the same way), and the changed plan was reviewed in the same way.

=== =================================================================================================================================================== ======== =========================================================================================================================================================================================================================================================================================================== ==================================================
#   failing case                                                                                                                                        severity fix, or reason for none                                                                                                                                                                                                                                                                                     covered by
=== =================================================================================================================================================== ======== =========================================================================================================================================================================================================================================================================================================== ==================================================
C1  The leaf gates that synthesis adds drive trees of their own, so a register behind one can sit a gate and two tree levels later than its neighbours. serious  No change. The balance lines up each leaf gate like a sub-tap, and the clock report measures every register behind them in its region's skew.                                                                                                                                                               clock report of sign-off run 13
C2  The 4.5 ns insertion is not derived, and the farthest way, about 3.6 mm from the hub, needs 8 to 12 cells after the mux and two gates.              serious  The plan now derives it stage by stage from the kit's slow tables (Clock insertion), and the stage table measures it.                                                                                                                                                                                       clock report and stage table of run 13
C3  The delay cells are sized once on placement estimates at ss, and delay cells, inverters and buffers scale differently to ff.                        serious  The sub-taps are lined up on the placement estimate at the clock step and again on the extracted routes at ss after detailed routing (routed balance). A balance on the global route's parasitics was tried and made rx_clk's skew 0.85 ns. Skew is measured at every corner and mode on the routed layout. clock report of run 13 at ss, tt and ff
C4  Hold between the three trees in shift mode rests on delay cells ahead of the rx_clk and hclk muxes.                                                 serious  No chain crosses trees, since each chain stays in one domain. The crossings are timed in shift mode at every corner and repaired for hold in the shift rounds, one corner to a session.                                                                                                                     sign-off slack, shift, run 13
C5  The port budgets assume a clock latency that the plan does not state.                                                                               serious  The budgets count from the mean clock arrival at each clock's port registers, so the block's latency does not eat into them. The integration notes give the latencies at every corner for the SoC's balance point.                                                                                          sign-off clocks and sdc, run 13; integration notes
C6  The plan has a head for every way and also ways that share a repeater.                                                                              moderate Wording fixed: each first repeater, and each branch buffer within a step of the hub, has one head.                                                                                                                                                                                                          none needed
C7  Rise and fall arrivals and the duty cycle are not covered, with a half-period SRAM read on the falling edge.                                        moderate Every way has an even number of inverters. Sign-off checks pulse width on every clock pin at every corner. The SoC's duty cycle is not given in the requirements.                                                                                                                                           sign-off slack (pulse width), run 13
C8  A bank's clk1 and its read capture need not share a leaf, which costs the half-period read about 0.4 ns of OCV.                                     moderate No change. The read is timed by sign-off with the SRAM's derate and is marked an estimate.                                                                                                                                                                                                                  sign-off slack, run 13 (estimate)
C9  Routing tracks and crosstalk along the trunks are not budgeted.                                                                                     moderate The shared trunk carries one trunk for several ways. Crosstalk is not among the sign-off checks and is not analysed.                                                                                                                                                                                        global route of run 13; crosstalk open
C10 The region enable gets less than the plan's figure, since the gate is next to the mux.                                                              moderate The plan's lead is corrected to about 3.5 ns. The enable paths are timed by sign-off.                                                                                                                                                                                                                       sign-off slack, run 13
C11 No clock slew limit is stated.                                                                                                                      moderate Sign-off allows 150 ps at a clock pin at tt and the constraints 0.75 ns everywhere. The leaves drive at most 24 registers within 150 um for this.                                                                                                                                                           sign-off clocks and electrical, run 13
C12 Repair and the tree builder could rework the hand-built nets.                                                                                       moderate The trunk, taps, sub-taps, leaves and delay cells are held from repair, and the builder runs only on the leaf gates' and hclk's nets. The stage table lists each way's cells on the routed layout.                                                                                                          stage table of run 13
C13 The hub in the north strip is crowded.                                                                                                              moderate No change. The north strip holds most of the global route's overflow, and the detailed route ends with no violations.                                                                                                                                                                                       routing of run 13; overflow listed
C14 The gated-flop share is not counted.                                                                                                                minor    The clock report counts it at 88.6%.                                                                                                                                                                                                                                                                        clock report of run 13
C15 The rx_clk pin position and insertion are not derived.                                                                                              minor    The pin is in the middle of the west edge, beside its mux, and the plan gives the budget.                                                                                                                                                                                                                   clock report of run 13
C16 scan_clk enters at the south edge, far from the three muxes.                                                                                        minor    No change. The feed is part of the shift-mode line-up, and shift mode runs at 40 ns.                                                                                                                                                                                                                        clock report of run 13, shift rows
C17 scan_en gets no tree and is untimed, and the mode switch is not glitch-free.                                                                        minor    Both scan controls are constant in each mode. The integration notes say that they change only with the clocks stopped.                                                                                                                                                                                      integration notes
C18 The clock report's measurement is not defined.                                                                                                      minor    The report states it: late arrivals of rising edges at register and macro clock pins, from the clock pin, at three corners in both modes.                                                                                                                                                                   clock report
C19 The reset and scan_mode trees' leaves of 60 loads may break a fanout limit.                                                                         minor    The leaves hold 60 loads within about 300 um. Sign-off's fanout, slew and recovery checks cover them.                                                                                                                                                                                                       sign-off electrical and slack, run 13
=== =================================================================================================================================================== ======== =========================================================================================================================================================================================================================================================================================================== ==================================================

Fifth review: the routed clock balance
--------------------------------------

The trunk's nets were then held to met3 and met4 by name, and a route step was added that
lines up the sub-taps and leaf gates again on the extracted routes at ss. The changed
plan, the layout scripts and run 11's clock report were reviewed in the same way.

=== =========================================================================================================================== ======== =================================================================================================================================================================================================================================== ==========================================================
#   failing case                                                                                                                severity fix, or reason for none                                                                                                                                                                                                             covered by
=== =========================================================================================================================== ======== =================================================================================================================================================================================================================================== ==========================================================
D1  A tap past the target gives back its last cell even where that is a coarse one, which would leave it about 1 ns early.      serious  Only a fine cell is given back now. A tap given only coarse cells keeps them.                                                                                                                                                       clock report of run 13: region skew at most 0.294 ns at ss
D2  rx_clk's latest sink reaches 3.480 ns at ss against 3.5, where the plan expected about 1 ns in hand.                        serious  The latest rx_clk sub-taps were late through the clock step's delay cells. The routed balance now takes those cells off first wherever they make a tap later than the latest tap without any, and the plan gives the routed figure. clock report of run 13 (rx_clk 3.321 ns at ss)
D3  The clock report shows 0.153 ns of clock-pin slew at tt on ingress against the 150 ps of C11, and its verdict ignores slew. serious  No change. The report's slews come from the flow's own extraction. Sign-off judges the clock-pin slew at tt on its own parasitics and passes.                                                                                       sign-off clocks, run 13
D4  A leaf gate below a sub-tap would be counted in both windows and corrected twice.                                           moderate No such nesting exists. The clock step keeps the leaf gates out of the sub-tap groups and hangs them on the branches, so no register is in two windows.                                                                             clock step (sub-tap groups)
D5  Every tap not behind the rx_clk mux counts as core_clk, so a gate behind hclk would be delayed to core_clk's target.        moderate Taps are now classed by the core_clk or rx_clk mux they come through, and any other is left alone. Run 13 balances 284 core_clk taps (260 sub-taps, 24 leaf gates) and 68 rx_clk taps.                                              routed balance log, run 13
D6  The nets of the inserted delay cells may be routed without the layer hold of the trunk.                                     moderate A net behind a new buffer takes over the layer hold of the net it splits, and every later step holds each net of the trunk rule again. The routed trunk has 0.49 mm of met1 and 0.72 mm of met2 in all, none over 50 um on one net. routed DEF of run 13
D7  Giving a cell back leaves the net ahead of the tap open to repair.                                                          moderate Fixed. The net's hold is restored after the cell is taken out.                                                                                                                                                                      routed balance step
D8  Displacement of the inserted cells is neither bounded nor reported, and the step checks no placement.                       moderate The step reports the largest displacement (29.7 um in run 13) and ends with a placement check. Sign-off's DRC and routing checks judge the result.                                                                                  routed balance log and sign-off drc, routing, run 13
D9  In shift mode at ss hclk's tree is about 0.5 ns earlier than the other two, and no shift hold round runs at ss.             moderate No change. Shift-mode hold is timed by sign-off at ss, tt and ff and met.                                                                                                                                                           sign-off slack, run 13
D10 The shift step reads an old shift database if one is left in the folder.                                                    moderate The route rule deletes it before the shift rounds, so every run starts from the ECO step's database.                                                                                                                                Makefile, route rule
D11 The result rests on picosecond thresholds after multithreaded routing, and repeatability is not shown.                      moderate The thread count is fixed at 8. Run 12 from a clean checkout reproduced run 11's balance line by line, its overflow and its slacks.                                                                                                 runs 11 and 12
D12 Moving near taps later is not shown to leave setup, hold, the region enables and the half-period reads intact.              moderate Sign-off times all of them at every corner and mode and passes.                                                                                                                                                                     sign-off slack, run 13
D13 The balance looks at rising edges only, and the delay cells' rise and fall differ.                                          minor    Sign-off checks pulse width at every clock pin at every corner and passes.                                                                                                                                                          sign-off slack, run 13
D14 Rounding down leaves taps up to 0.19 ns short of the target.                                                                minor    No change, since rounding down moves no tap past the latest. The core_clk windows lie within 0.31 ns at ss.                                                                                                                         clock report of run 13
D15 A tap of a few registers gets as many delay cells as a sub-tap of 150.                                                      minor    No change. Such taps are leaf gates with their own registers, and the extra cells are counted in sign-off's power.                                                                                                                  sign-off power, run 13
D16 The ECO and fill steps extract at the slow rules for the fast corner too.                                                   minor    No change. Those rounds repair setup and limits, and the shift hold rounds extract at their own corner's rules. Sign-off extracts each corner on its own.                                                                           sign-off parasitics and slack, run 13
D17 Holding every clock delay buffer in the last setup rounds may cost setup at the receiver and scan inputs.                   minor    Sign-off setup passes at every corner with them held.                                                                                                                                                                               sign-off slack, run 13
D18 The plan, this review and the integration notes do not describe the routed balance.                                         minor    The plan describes it, this review lists its cases, and the integration notes take their latencies from run 13.                                                                                                                     plan, integration notes
D19 The step does not fail when its result misses a target.                                                                     minor    No change. The clock report judges the final layout at every corner and mode and fails on a miss.                                                                                                                                   clock report of run 13
=== =========================================================================================================================== ======== =================================================================================================================================================================================================================================== ==========================================================

Sixth review: release 1.3
-------------------------

Release 1.3 makes the five error counters saturate at 0xFFFF until the core reset, keeps
``BLOCK_COUNT`` and ``PAYLOAD_COUNT`` wrapping, and raises the revision in ``ID`` to 0x02, by a
change in metal only. The specification with its change and the RTL change were reviewed
with nothing else of the design in hand, and the cases below were worked through them
cycle by cycle and value by value. No fault was found in the RTL change. The faults are
a false statement of the specification on the invalid count (V8), a loose row of it
(V14), and weaknesses in the checks that cover the change (V7, V18, V19 and the open
entries below). The fixes made since are in the fourth column.

=== ======================================================================================================================================================================================================================================================================================================================================================================================================================================================= ======== ===================================================================================================================================================================================================================================================================================================================== ==================================================================================================================================================================================================================
#   failing case, or case                                                                                                                                                                                                                                                                                                                                                                                                                                   severity fix, or reason for none                                                                                                                                                                                                                                                                                               covered by
=== ======================================================================================================================================================================================================================================================================================================================================================================================================================================================= ======== ===================================================================================================================================================================================================================================================================================================================== ==================================================================================================================================================================================================================
V1  LATE_COUNT at 0xFFF5 with 12 late records in one core_clk cycle (late_sum_q = 12). Bits 15:4 are already 0xFFF with late_high_full_q set. The low sum is 5 + 12 = 17, its carry forces the nibble to 0xF and the high part is held, so the count is 0xFFFF after one cycle.                                                                                                                                                                             none     This is the example of the specification. The 5-bit low sum reaches at most 15 + 12 = 27, so one cycle never carries more than one into bits 15:4.                                                                                                                                                                    saturate_late, though the run does not check that its 12 records, sent in one rx_clk cycle, are counted in one core_clk cycle. late_count and late_step bound the result to 0xFFF5..0xFFFF without fixing it (V18)
V2  LATE_COUNT from 0xFFF0 to 0xFFFE with sums that stay at or below 0xFFFF. 0xFFF0 + 12 gives 0xFFFC, and 0xFFF3 + 12 lands exactly on 0xFFFF from the sum itself (low sum 15, no carry). 0xFFF4 + 12 and 0xFFFE + 2 carry and are forced to 0xFFFF.                                                                                                                                                                                                       none     Every count from 0xFFF0 to 0xFFFF with every sum from 0 to 12 gives min(0xFFFF, count + sum), so a total below 0xFFFF is exact as the specification requires.                                                                                                                                                         open. No run makes these sums, and the proofs allow any value from the old count to 0xFFFF (V18)
V3  LATE_COUNT at 0xFFEF with one late record. The low sum is 16, so bits 15:4 go from 0xFFE to 0xFFF, late_high_full_q is set at the same edge and the nibble is 0. The count is 0xFFF0, not saturated. 0xFFEF + 12 gives 0xFFFB the same way.                                                                                                                                                                                                             none     From 0xFFE0..0xFFEF a sum of at most 12 ends at or below 0xFFFB, so no forcing is needed in that cycle. Bits 15:4 can reach 0xFFF only by this carry, which is exactly what sets the flag.                                                                                                                            saturate_late (the carry into 0xFFF on its way to 0xFFF5, with whatever sum makes it, is checked by the read at 0xFFF5), flag clause of late_count
V4  LATE_COUNT at 0xFFFF with more late records. Any sum from 1 to 12 carries out of 0xF, the flag holds the high part and the nibble is forced to 0xF. With no record the nibble takes 0xF + 0.                                                                                                                                                                                                                                                            none     The count holds 0xFFFF until the core reset.                                                                                                                                                                                                                                                                          saturate_late (more records at 0xFFFF), late_count (a)
V5  FIRE_DROP_COUNT, TIMEOUT_COUNT and FORCED_COUNT at 0xFFFE with an event. The counter steps to 0xFFFF, and its flag is set at the same edge from the compare with 0xFFFE made in the cycle before.                                                                                                                                                                                                                                                       none     The flag is in place for an event in the very next cycle, which fire_drop_q can give with one dropped firing a cycle.                                                                                                                                                                                                 saturate_drop for FIRE_DROP_COUNT, proofs fire_drop_count, timeout_count and forced_count. No bench run takes TIMEOUT_COUNT or FORCED_COUNT near 0xFFFF
V6  The same three counters at 0xFFFF with an event, including events at 0xFFFE and 0xFFFF in consecutive cycles. The set flag blocks the increment and the count holds 0xFFFF.                                                                                                                                                                                                                                                                             none     The count can reach 0xFFFF only from 0xFFFE with an event, and that event sets the flag, so no path wraps to 0.                                                                                                                                                                                                       saturate_drop (FIRE_DROP_COUNT only), fire_drop_count, timeout_count and forced_count (a)
V7  saturate_drop is described as 16 more drops after 0xFFF0 reaching 0xFFFF and one more counting past it. 0xFFF0 + 15 is already 0xFFFF, so the 16th drop is the first past and the next is the second. No read is made at exactly 0xFFFF before an excess drop.                                                                                                                                                                                          minor    The run now reads the register and checks a payload header at 0xFFF0, at exactly 0xFFFF after 15 more drops and after 8 drops past it, and the verification notes say so.                                                                                                                                             ``saturate_drop``
V8  The specification says that INVALID_COUNT takes up to one invalid point a lane in a cycle, 2 at LANES = 2. invalid_inc is 4 bits and the squeeze counts the invalid entries of a whole row, up to 12 at once, and up to 3 are seen in one cycle at LANES = 2. The statement is false for the RTL. Because the count is taken at the squeeze, it may also run ahead of the points on the stream, while the register is described as invalid points sent. moderate The specification now says that INVALID_COUNT counts the invalid entries of a row as the row enters the lanes, up to 12 at once, as release 1.2 did. No metal change is needed, since the saturation holds for any 4-bit increment. That the count may run ahead of the points on the stream stays as in release 1.2. invalid_lanes (known miss, shows the fault), invalid_step and invalid_count with the limit of 12
V9  INVALID_COUNT at 0xFFF5 with 12 invalid entries, at 0xFFEF with one, and at 0xFFFF with more. The logic is that of LATE_COUNT with invalid_inc in place of late_sum_q, and gives 0xFFFF, 0xFFF0 and 0xFFFF.                                                                                                                                                                                                                                             none     Same working as V1, V3 and V4.                                                                                                                                                                                                                                                                                        invalid_count (a) to (c) and its flag clause. No bench run makes invalid points, so the count at the register and in header word 3 is open
V10 A core reset while an error counter holds 0xFFFF. rst_n (core_rst_int_n for INVALID_COUNT) clears each counter and its flag at once, and counting starts again from 0. A flag left set would freeze the count at 0, or at 0x000F for LATE_COUNT and INVALID_COUNT, whose nibble is forced to 0xF at its first carry.                                                                                                                                    none     Every flag is reset with its counter. Both runs now count again after the core reset and check the register and the next header (20 late records, so that a stuck flag, which leaves bits 3 to 0 counting, reads 0xF and not 0x14).                                                                                   ``saturate_late``, ``saturate_drop``, the proofs from the core reset (flag clause)
V11 hresetn alone while a counter holds 0xFFFF. The counters and flags are on the core reset only, and hresetn clears the hclk copies. The register reads 0 until the first copy arrives, within 8 cycles of hclk, and 0xFFFF from then on.                                                                                                                                                                                                                 none     As the specification states. The change adds nothing on the hclk side.                                                                                                                                                                                                                                                saturate_late and saturate_drop (0 or 0xFFFF in the first 8 hclk cycles, 0xFFFF after), reset_ahb
V12 A copy to the hclk side in transit while a counter saturates, for example LATE_COUNT going from 0xFFF5 to 0xFFFF. The nibble, bits 15:4 and the flag change at the same core_clk edge, so a copy taken in any cycle holds a value the counter had, and never a smaller one later.                                                                                                                                                                       none     The read gives the old value or 0xFFFF, provided the copy takes the whole word in one core_clk cycle as in release 1.2, which the change leaves alone.                                                                                                                                                                open for a read during the copy. late_count and fire_drop_count (b) cover the values a copy can carry
V13 Payload header words 2 and 3 at and after saturation. The header takes the counters as they stand, so word 2 carries 0xFFFF in either half, word 3 carries 0xFFFF in bits 15:0, and bits 31:16 of word 3 stay 0.                                                                                                                                                                                                                                        none     Both runs now check header word 2 at 0xFFFF in its half after saturation and after the excess events. Word 3 at saturation stays open, since no invalid point can be made from the ports.                                                                                                                             ``saturate_late``, ``saturate_drop``; word 3 open
V14 The specification's row for a core reset at 0xFFFF says that the register and header word are 0 after the next copy. The register reads 0 from the core reset on, and the header word does not wait for a copy. It is the counter as it stands when its beat is formed, so it is not 0 if an event is counted before the first header after the reset.                                                                                                  minor    The row now says that the counter is 0 and so is its header word in the next payload, and that the register reads 0.                                                                                                                                                                                                  saturate_late and saturate_drop (next header 0, with no event before it)
V15 BLOCK_COUNT and PAYLOAD_COUNT still wrap at 2^16, and the header counts at 2^32. The change does not touch them.                                                                                                                                                                                                                                                                                                                                        none     Only the five error counters changed.                                                                                                                                                                                                                                                                                 equivalence checks (the logic is as in release 1.2). The wrap itself is open
V16 ID reads 0x50504602. Bits 31:8 are 0x505046 and bits 7:0 the revision 0x02, from ID_VALUE in the package.                                                                                                                                                                                                                                                                                                                                               none     Matches the register table and the revision rule.                                                                                                                                                                                                                                                                     registers, make check-bench-fails (0x50504601 on release 1.2), equivalence checks (the constant in metal)
V17 The five flags after reset and against their counters. Each is 0 after the core reset with its counter at 0, and is set only at the edge at which the counter reaches 0xFFFF (bits 15:4 reach 0xFFF for LATE_COUNT and INVALID_COUNT). These two flags are therefore set from 0xFFF0 on, by design. hresetn and rx_rst_n leave the flags alone. A disagreeing state can only be loaded by scan, and the core reset that must follow scan clears it.     none     The flags equal their conditions in every reachable state.                                                                                                                                                                                                                                                            flag clauses of late_count, fire_drop_count, timeout_count, forced_count and invalid_count
V18 The proofs bound the counters but do not fix their values. (a) to (c) hold for a counter that never counts, one that counts 1 for a sum of 12, or one that jumps to 0xFFFF from any value, since (c) exempts 0xFFFF. V2 and the exact totals below 0xFFFF rest on a few bench points.                                                                                                                                                                   moderate Each counter proof now also asserts the exact next value, min(0xFFFF, count + increment) in 17 bits, at every edge of the counter's clock (check ``counts``). It fails on release 1.2 and on a copy that counts one short.                                                                                            proofs ``late_count``, ``fire_drop_count``, ``timeout_count``, ``forced_count``, ``invalid_count`` (``counts``)
V19 On release 1.2 the flag signals do not exist, so a proof that names them fails to elaborate. make check-proofs-fail then reports a failure that shows nothing about whether (a) to (c) catch a wrapping counter.                                                                                                                                                                                                                                        moderate The release 1.2 tasks bind the counter checks alone, without the flags, and ``make check-proofs-fail`` passes only if each ends in a counterexample to ``held`` or ``rises`` and to ``counts``.                                                                                                                       ``make check-proofs-fail``
V20 The RTL compares with 12'hFFE and 16'hFFFE next to STATUS_W-wide counters. At another STATUS_W the compares no longer mark all ones less one.                                                                                                                                                                                                                                                                                                           minor    Write the constants from STATUS_W. No effect at 16, the width of the registers.                                                                                                                                                                                                                                       proofs at STATUS_W = 16
V21 The flags and the new adder and mux logic are built from spare cells in metal only. Their function is checked, but their timing and whether they sit on a scan chain are not shown by the change.                                                                                                                                                                                                                                                       minor    Release 1.3 is now built in all layers. The flags are ordinary registers of the synthesis, in the scan chains, and sign-off run 18 times the layout (the all-layers record).                                                                                                                                          sign-off run 18 ``slack``, ``electrical``; floorplan check (scan)
=== ======================================================================================================================================================================================================================================================================================================================================================================================================================================================= ======== ===================================================================================================================================================================================================================================================================================================================== ==================================================================================================================================================================================================================

Seventh review: the spare plan of release 1.3
---------------------------------------------

Release 1.3 is built in all layers with a new spare plan: clusters of logic gates beside the
groups of registers where fixes land, sized from the counters' metal-only fix, and a coarser
grid of general clusters. The plan's sections on the spare cells, their budget and release 1.3
were reviewed with only the requirements and the plan in hand. The table keeps the findings
and what was done with each.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The requirements say that every cell serves the function, and the 1,904 spare cells serve
       none. The requirements describe a later change as an ECO on the frozen database.
     - serious
     - None. The rule is the RTL's. The spare cells are asked for by the release itself, so that
       the next small fix can be made in metal, and release 1.3 is a new freeze in all layers,
       not an ECO on release 1.2.
     - README, RTL freeze
   * - S2
     - The budget's areas do not follow from the cluster lists, the count of 70 general clusters
       cannot be rebuilt, and the cell count disagrees with the plan's units.
     - minor
     - The review took cell areas other than the kit's. The areas are the LEF's (``buf_2`` 1.84
       by 2.72 um, ``nand2_2`` 2.30 by 2.72 um and so on). The plan now says that the strips,
       channels and centre band run the core's full width and the side bands only between bank
       rows, which gives the 70 pieces, and the cell counts are release 1.3's.
     - plan, floorplan check
   * - S3
     - The radius is a straight line, but a patch wire runs in x and y, up to 1.41 times as far:
       170 um within 120 um and 212 um within 150 um, at or over the reach of a weak bit.
     - moderate
     - The plan says so. The radii stay; the counters' groups, whose fix is the worked one, keep
       their wires within 113 um.
     - plan
   * - S4
     - Outside the groups, the grid gives a general cluster within 230 um, which a weak bit cannot
       reach within the slew limit, so no gate is guaranteed usable there.
     - moderate
     - The plan says that a fix outside the groups may need a spare buffer on its way, and that a
       fix there beyond that is made in all layers.
     - plan
   * - S5
     - A new configuration bit in the register file needs an hclk flip-flop, and every spare
       flip-flop is on core_clk.
     - serious
     - Open. Such a fix cannot be made in metal on these base layers, and the plan says so.
     - plan (open)
   * - S6
     - The groups' minimums count gates only, so no spare flip-flop is guaranteed beside a group,
       and the tree may move one away. A spare flip-flop on the ungated branch stands for a
       register behind a leaf gate only if its mux takes that register's whole enable.
     - serious
     - Partly. Each group cluster holds an ``sdfrtp_1``, and ``make spare-reach`` lists the group
       clusters within reach of each group. The plan now says that the mux takes the register's
       whole enable. A minimum for flip-flops is open.
     - plan, ``make spare-reach`` (open)
   * - S7
     - A gate counts for every group within reach of it, so two counters side by side pass on the
       same 24 gates, while a fix of both needs 40. The other groups' minimums come from no
       worked fix.
     - moderate
     - The plan now gives the gates within reach of the five counters together against the 100
       that their fix took. The minimums of the other groups are a first sizing, as the plan
       says.
     - plan, ``make spare-reach``
   * - S8
     - The groups are checked on the placed layout, and the clock tree and the routed balance move
       registers later, so a group can miss its minimum on the final layout unseen.
     - moderate
     - ``make signoff`` now runs ``make spare-reach`` on the routed layout, which fails where a
       group misses its minimum. The invalid count sits in the top module, so its registers carry
       no unit's prefix.
     - ``make signoff``
   * - S9
     - The spare flip-flops' clock power and the gated share are not given, and the spares are in
       no scan chain.
     - moderate
     - The budget now gives both, from sign-off run 18 and its clock report. The spares stay out
       of the chains, as in release 1.2, and the plan says so.
     - plan, clock report
   * - S10
     - The section on release 1.3 names no proof, gives no slack for the counters, and leaves out
       the bound on the late and invalid counts' increments that the flag needs.
     - moderate
     - The plan now names the proofs and the bound (at most 12 a cycle, below 16), and the record
       gives the counters' worst slack.
     - plan, all-layers record, ``make proofs``
