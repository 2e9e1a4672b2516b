Design review
=============

The plan was reviewed by reviewers who had no part in it, with only the requirements
and the plan in hand. They worked concrete cases through it and reported the faults
they could show. A second review of the plan added the cases S1 to S6. The plan and
the specification were then fixed as below. The last column names the bench run
(``+test=NAME``), model or layout run that covers each case.

First review
------------

==== ============================================================ ========= ================================================================ ===================================
#    failing case                                                 severity  fix, or reason for none                                           covered by
==== ============================================================ ========= ================================================================ ===================================
R1   Rows issued on credits of 12 into a buffer of LANES + 12:    serious   each row reserves its exact count from the written maps, and the  ``workload`` figures
     with about four cycles from issue to merge only one row is             carry buffer covers the whole round trip                          ``row_slot_cycles`` and
     in flight, so a slot takes 192 to 240 cycles, not 48 and 72                                                                               ``full_slot_cycles``
R2   Base 100 retires while port 3 holds firing 110. The base     serious   the retiring slot stays out of the window until its last row is  Murphi message model; ``window``
     moves to 101, firing 110 gets d = 9, the slot being read,              read (only d <= 8 during a retire); epoch, maps, close bits and
     and overwrites rows before they are read                               descriptor clear at the end of the retire
R3   A record passes the window check at t, its slot times out    serious   write fence: rows and maps are read no earlier than two cycles   Murphi pipeline model; ``timeout``
     at t+1, and the write lands at t+2 with a stale epoch and a            after the retire starts; a set map bit with a stale tag gives a
     map bit for the next firing                                            point flagged invalid
R4   st_tready low for 2,500 cycles with a firing every 1,000:    serious   a valid bit for each descriptor; a slot without one times out    ``backpressure``
     firings 111 and 112 are dropped but their records written,             and says so in its header; forced retires continue until the
     and their blocks go out with old descriptors                           held firing's slot is free
R5   core_rst_n reached the rx side only through a synchronizer   serious   the FIFO reset handshake of the plan (Resets): the core enters   ``reset_core``, ``reset_rx``,
     (up to 36 records accepted and flushed); hresetn went                  reset only once every rcv_ready is low; hresetn goes straight    ``reset_ahb``
     through a synchronizer, losing the first access                        to the AHB slave
R6   In shift mode scan_clk drives trees of about 4.5, 2 and 1 ns serious   scan_clk reaches the rx_clk and hclk muxes through delay that    sign-off in mode ``shift`` at both
     insertion; hclk port registers sit 1.8 ns off the mean                 lines up the three trees                                         corners (open, see the README)
R7   At about 3,000 cells a lane the sizing rule picks 10 lanes,  serious   no change to the rule; the throughput figures use               first synthesis run record;
     but the stream carries 8 points a beat                                 ``min(LANES, 8)``                                                 ``workload`` figures
R8   The SRAM Liberty charges about 3 mW a clocked port, and the  serious   grid sized for about 10 mW a macro; sources at the SoC's feed    sign-off ``ir`` and ``power``
     limits add 4 mW on top; a grid for 4 mW a macro fails                  points, stated in the integration notes                          (open, see the README)
R9   Headers, trailers and padding cost about 3.5 beats a slot    moderate  the specification states the commit time and the sustained rate; ``workload`` figures and its
     back to back, so the packer FIFO fills within two blocks               figures are taken on blocks that start with the packer empty      sustained-rate line
R10  The 576 map bits of a slot would cross the die from twelve   moderate  the written maps sit in one block beside the commit               first global route congestion map
     ingress writers                                                                                                                           (open, see the README)
R11  A close-only record gives row channel * 3 + 3, which is the  moderate  close-only records update the close bits and are never written   ``window``
     next channel's return 0
R12  The clock mux and two gate levels take about 1.9 ns, leaving moderate  budgets stated in the plan; the trunk is placed buffers and the   clock report on the routed
     about 2.6 ns of the 4.5 ns insertion for trunk and leaves              regional gates sit high in it                                     database (open, see the README)
==== ============================================================ ========= ================================================================ ===================================

Second review
-------------

==== ============================================================ ========= ================================================================ ===================================
#    failing case                                                 severity  fix, or reason for none                                           covered by
==== ============================================================ ========= ================================================================ ===================================
S1   Firing pauses for over three TIMEOUT periods after firing    serious   a sequence whose firing has not arrived starts its timeout only   ``timeout``; Murphi message model
     100 retires; the empty slots 101 to 103 time out, the base             once it is the oldest and a later firing has arrived, so the
     reaches 104 and firing 101 and its records are dropped as              base never runs ahead of the laser
     late
S2   The DMA holds st_tready low for longer than FLUSH_CYCLES      serious   the flush count runs only when no retire runs, the last block is ``backpressure``
     while points of the last block are still in the lanes; the             complete in the payload and nothing is on its way, and a beat
     payload is padded in mid-block                                         that waits counts as on its way
S3   Each reset asynchronously changes signals that the other     serious   the reset handshake of the plan: each side stops at its own       ``reset_rx``, ``reset_core``,
     running domain samples (a FIFO read pointer jumping under              clock edge before either side clears its pointers, and the core   ``reset_all``
     the core; rcv_ready falling at any phase of rx_clk)                    enters reset only once every rcv_ready is low
S4   The release of hresetn is used as synchronous but only        serious   hresetn is constrained as an hclk input with the AHB budget, so   sign-off ``slack`` (recovery and
     bounded by a maximum delay, so recovery and removal are                recovery and removal are checked at both corners                  removal) in mode ``func``
     never checked
S5   The payload header gives the offset of the first block        moderate  every block header begins with the marker 0x50504642 and        ``payload``
     header before a flush can put padding there, and padding               padding is 0; the offset names the first header or padding word
     cannot be told from a header
S6   The carry buffer of LANES * 5 entries is too small: at 2      serious   the buffer holds LANES times the counted round trip plus 11, so  ``workload`` at the set LANES; unit
     lanes a row of 12 never fits, and at 4 and 8 lanes the rate            a full row always fits and one row a cycle is sustained           tests of the squeeze at 2, 4, 8
     is missed                                                                                                                                 and 10 lanes
==== ============================================================ ========= ================================================================ ===================================
