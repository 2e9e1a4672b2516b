pastel-ppf verification
=======================

The top-level testbench ``pastel_tb`` (``tb/pastel_tb.sv``) drives all ports of ``pastel_ppf``
and checks every output against pastel-ppf interface. It knows nothing of the units inside. Its
stimulus and the blocks it expects come from the Python reference model (``model/ppf_model.py``)
through the bench cases in ``tests/cases``, one folder a run, which ``tests/cases/generate.py``
writes. The same folder holds the planted misses of the project's layout checks. The design stands
once in the bench as ``dut``, and the bench reads no signal inside it.

Reference model
---------------

The model holds the window, the retire rules, the lanes and the payload framing as pastel-ppf
interface states them. It takes a run's commands (firings, records of each port, register
transfers, stream back-pressure and resets) and steps them one core_clk cycle at a time. It gives
the blocks in stream order, with header, bitmap and point words, and the value or range of every
register read. ``frame()`` turns blocks into payloads with their headers and CRC for any placement
of flushes, and ``parse_payloads()`` reads them back the way a DMA reader would.

Several things are left open by the interface, for example how long a record takes to cross from
rx_clk, when a timeout fires within its four cycles, how much the packer buffers and when a
configuration update lands. The model takes each of them from a ``Timing`` and runs every case under
ten timings, among them the fastest and the slowest of each. The expected file keeps what all
timings agree on. Where they differ and the interface allows either outcome, the bench is told to
accept exactly those alternatives (a point lists how many words it may take, up to eight, and then
those words):

- a point that may or may not be in its block (a record around an rx_clk reset, or a last close
  that meets the timeout),
- a status that is either a normal close or a timeout,
- a point word computed with the old or the new lane configuration, and after ``hresetn``, until the
  reset values can have reached the core, one whose range scale, gain table and gain shift each
  come from the old configuration or from the reset values, since a point passes several stages of
  the lanes (pastel-ppf plan, section Lanes) while the core's copy changes,
- a counter read that may be up to 32 hclk cycles old, or 0 in the first 8 hclk cycles after
  ``hresetn`` and early in a core reset (where the counter has not changed within the time a copy
  may lag, the bench takes 0 or its value and nothing between),
- ``CFG_STATUS`` after a write that a core reset has overtaken, until the registers sent again have
  arrived.

The model keeps ``CFG_STATUS`` apart from the updates themselves. Only a write sets it, so the reset
values that go out after ``hresetn`` and the registers that go out again after a core reset never
set it. A write during a core reset starts nothing and waits for nothing. The core takes it with the
rest of the registers when it leaves reset. Once a core reset has lasted 80 core_clk cycles, every
counter must read 0. After ``hresetn`` the core keeps the configuration it has. An update on its way
when ``hresetn`` falls still arrives with the values it carried, and the reset values follow it as a
normal update, for which a write after ``hresetn`` waits.

The timeout of the oldest sequence whose firing has not arrived starts once a later firing has
arrived or a return or close of its own has been written. A firing that comes after that start
keeps it, so the bench does not hold such a block to ``TIMEOUT`` cycles after its firing.

The model counts as release 1.3 does. ``LATE_COUNT``, ``FIRE_DROP_COUNT``, ``INVALID_COUNT``,
``TIMEOUT_COUNT`` and ``FORCED_COUNT`` stop at 0xFFFF and only a core reset clears them, while
``BLOCK_COUNT`` and ``PAYLOAD_COUNT`` wrap at 2^16 and the block and payload counts of the headers at
2^32. The model adds the late records of one cycle one at a time, each step held at 0xFFFF, which
gives the same value as a sum in one cycle that is held there. It keeps one value a cycle in a
counter's history, so that a read's range holds only values that the register can show. For every
payload it begins, it notes ``LATE_COUNT``, ``FIRE_DROP_COUNT`` and ``INVALID_COUNT`` as they stand,
which is what words 2 and 3 carry, and a run can ask the bench to check the next payload against
those values (see below).

Where the timings disagree on anything else, for example the order of blocks, the generator stops
and the case has to be given more margin. ``make cases`` writes the cases again and fails when they
differ from the committed ones. The cases follow ``LANES`` from ``pastel_pkg``.

Testbench
---------

Every run starts with all three resets asserted and judges outputs once they have acted. From then
on the bench checks, in every cycle:

=========================== ========================================================================
output                      check
=========================== ========================================================================
stream                      valid, data and last held while not ready, 128 beats a payload with
                            ``st_tlast`` on the last only, payload count, offset (a marker or
                            padding is found there), status words, CRC-32, every block in order
                            against the expected list, padding words 0 and no padding inside a
                            block, no flush before ``FLUSH_CYCLES`` of idle time
``rcv_ready``               changes only at rx_clk edges, low at once with ``rx_rst_n``, low
                            within 3 rx_clk edges of ``core_rst_n``, after the resets low up to the
                            fourth rx_clk edge after both sides of the FIFOs have left reset and
                            high at that edge (see below), high by the 8th edge after the later
                            reset, high every cycle in runs that demand the full port rate
AHB                         OKAY with no wait state for reads and idle cycles, the two-cycle ERROR
                            response with no wait state before it, wait states only for writes to
                            writable registers while an update is on its way and never while the
                            core has been in reset for 24 core_clk cycles, ``ahb_hreadyout`` high
                            while another slave has the data phase, read data against the model
pass-through                data two cycles behind the input in every cycle, valid two cycles
                            behind outside core resets, 0 during a core reset and two cycles after
``scan_out``                0 in functional mode
scan mode                   see below
=========================== ========================================================================

The bench takes the rx side of the FIFOs out of reset at the second rx_clk edge after ``rx_rst_n``
rises, and the core side at the third core_clk edge after the later of ``core_rst_n`` and
``rx_rst_n`` rises. It counts the rx_clk edges that come strictly after both, so that an rx_clk edge
at the same instant as that core_clk edge does not count.

The bench logs every write to a writable register whose address phase comes while ``core_rst_n`` is
low, with the whole hclk cycles from the fall to the start of that address phase, and a wait-state
failure names them. A run can require such writes at each of 1 to 8 cycles after the fall, and fails
if the sweep misses one.

The bus ``ahb_hready`` is this slave's ``ahb_hreadyout``, except during the data phase of a transfer
to another slave (``ahb_hsel`` low), which the bench answers with its own wait states. The address
phase behind such a transfer is held until ``ahb_hready`` rises and must be taken exactly once.

Payload words 2 and 3 are checked in every payload to be no lower than in the one before and no
higher than the model's largest count, and word 3 to be 0, since no invalid point can be sent. After
the command ``expect_status`` the next payload to begin must carry exactly the model's counts, or
lie within the range the timings give. The command is only given while no payload is open, the bench
fails if one is, and a run fails if no payload follows.

Tens of thousands of events would make a case file of megabytes, so the bench repeats them itself.
``fire_repeat`` gives one firing once a core_clk cycle, a given number of times. Its descriptor is
random, so the model stops with an error unless every one of them is dropped. ``rec_repeat`` gives
one record a given number of times on one port, fed into the port's queue as fast as the port takes
it. A record queued on that port behind an unfinished burst is a bench failure. With them the case of
``saturate_late`` has 150 commands and that of ``saturate_drop`` 113.

A block with a timeout status must arrive no sooner than ``TIMEOUT`` cycles after its firing. The
workload run fails when a measured block commits slower than the interface states (48 cycles, or
``ceil(576 / min(LANES, 8))`` for 576 points). A run also fails when an expected block never arrives, when a wait for the design runs past its
limit, when the watchdog expires, or when it has not seen what the run is there for (for example a
block across a payload boundary or a forced retire).

Scan mode
~~~~~~~~~

The ``reset_all`` run ends in scan mode, capture only (``scan_en`` = 0). The bench first asserts
``core_rst_n`` and ``rx_rst_n`` in functional mode and holds them for 40 core_clk cycles, so that the
core is in reset. It then raises ``scan_mode`` while scan_clk is low and keeps both resets asserted.
Because the interface bypasses the reset synchronizers in scan mode, the block must run at once
from scan_clk. The bench releases both resets after 12 scan_clk cycles and asserts them again
(``rx_rst_n`` two cycles after ``core_rst_n``) 12 cycles later, and stays 12 more. At every scan_clk
edge it checks:

- ``wave_out_data`` and ``wave_out_valid`` are the inputs of two scan_clk cycles before, from the
  third edge on, with ``wave_in_valid`` held at 1 for the first three cycles,
- every ``rcv_ready`` is high from the third edge on, and it does not fall when ``rx_rst_n`` does,
- ``st_tvalid`` stays 0 and the idle bus shows OKAY.

Holding the resets across the switch is what makes the bypass visible. A synchronizer whose
output is not bypassed keeps the core, or the rx side, in reset for two more scan_clk edges, and the
pass-through valid or ``rcv_ready`` shows it. The interface gives no figure for ``rcv_ready`` here,
so the bench uses the pass-through's two cycles.

To return, ``hresetn`` is asserted as well and ``scan_mode`` falls under all three resets. The
functional checks start again from that point, as if the resets had just been asserted, and a full
reset and one more block follow. ``scan_out`` is only judged in functional mode.

Plusargs and clocks
~~~~~~~~~~~~~~~~~~~

The bench has no parameter of its own to set. It runs from the project root with
``+test=NAME +period_ns=PERIOD`` and reads ``tests/cases/NAME/commands.hex`` and
``tests/cases/NAME/blocks.hex``. rx_clk runs at 12.5 ns, hclk at 20 ns and scan_clk at 40 ns, with
``scan_mode`` and ``scan_en`` at 0 outside the scan phase of ``reset_all``.

Runs
----

============== ============================================================================================
run            what it checks
============== ============================================================================================
workload       Traffic of mixed densities on all ports across the sequence wrap, with AHB transfers and a
               random pass-through bus for the activity. It then measures the commit time of single
               blocks with every row holding ``min(LANES, 8)`` points and with 576 points, and the
               sustained rate of nine blocks back to back of each kind.
window         A full window with port 3 holding firing base + 10 at its head when the retire of the base
               starts, by close or by force (R2), firings into a full window with one or more forced
               retires, some of sequences never fired, a firing while another is held, a held firing
               repeated in each cycle around the end of its forced retire, duplicate, stale and
               consecutive firings, late and ahead-of-window records, repeated returns, and records and
               a firing at ``d`` = 9.
timeout        Timeouts of a firing that one port never closes and of sequences that were never fired,
               the last close swept in one-cycle steps across the timeout (R3), two timeouts back to back,
               a change of ``TIMEOUT``, a pause in firing of more than three ``TIMEOUT`` periods (S1),
               and a firing at ``d`` = 9 swept through a retire by timeout, which must be held and never
               dropped.
stall          ``st_tready`` held low across thirteen firings with a held firing, dropped firings and
               forced retires after it (R4), back-pressure longer than ``FLUSH_CYCLES`` inside a block, a
               block across a payload boundary followed by a payload that begins with its tail and is
               flushed, and a stream that is ready about half the time.
registers      Reset values, read and write of every register with its unused bits, writes to read-only
               registers, ERROR responses for unmapped, unaligned and non-word transfers, transfers not
               taken, wait states and ``CFG_STATUS`` during updates, reads, read-only writes and ERROR
               responses during an update (none may wait), a waiting write followed at once by a read,
               a read-only write or an ERROR transfer, transfers held behind another slave's wait
               states, and every counter after known events.
config         Bit-exact points after changes of ``RANGE_SCALE``, ``GAIN_SHIFT`` and the ``GAIN`` table,
               extremes and falling gains included, close-only records on every channel with and without
               end of firing (R11), and repeated returns that replace earlier ones.
reset_core     ``core_rst_n`` alone at its minimum length after random traffic, asserted in each cycle of
               a record crossing and of a configuration update, then records offered from the release,
               a firing ignored at the second edge and one taken at the third, counters cleared and the
               registers sent to the core again. At the end a long core reset, in which the counters
               read 0, writes get no wait state and ``CFG_STATUS`` reads 1 after them, and a block after
               it with the written configuration.
reset_rx       ``rx_rst_n`` alone at its minimum length in mid-traffic, swept over a record crossing.
               Records already written stay in their blocks, lost ones may be missing, and a firing
               without its closes retires by timeout. A port head waiting ahead of the window is lost.
reset_ahb      ``hresetn`` alone after random register contents, with a block in flight or a
               configuration update on its way, and a transfer in the first hclk cycle after it (R5),
               among them reads of ``CFG_STATUS`` (0) and ``BLOCK_COUNT``. Blocks afterwards use the
               reset configuration.
reset_all      All three resets together after random traffic and register writes, each at its minimum
               length and each of them in turn released last, swept over a record crossing and a
               configuration update. Then scan mode as described above, and back.
saturate_late  Late records (``d`` >= 2048) on all twelve ports at the full port rate take ``LATE_COUNT``
               to 0xFFF5, which the register and word 2 of the next payload must show. One late record on
               each port in the same rx_clk cycle then takes it past 0xFFFF, and twelve more come at
               0xFFFF. After each of the two bursts the register and word 2 of the next payload must
               show 0xFFFF. After ``hresetn`` alone the register reads 0 or 0xFFFF in the first 8 hclk
               cycles and 0xFFFF after them. After a core reset register and header show 0, and then 20
               late records on four ports must show 20 in both (see below).
saturate_drop  Duplicates of a stored firing and stale firings, one a cycle, take ``FIRE_DROP_COUNT`` to
               0xFFF0 (65,520 drops). Fifteen more take it to exactly 0xFFFF, and eight more come at
               0xFFFF. At each of the three steps the register and the high half of word 2 of the next
               payload must show the count. Then ``hresetn`` alone and a core reset as in
               ``saturate_late``, after which five stale firings must show 5 in register and header.
timeout_drop   Twelve firings on consecutive edges after the core reset, of which ten fill the window, the
               eleventh is held and forces the first out and the twelfth is dropped. Every port then
               returns and closes the next eleven, but one port leaves the last open. That sequence was
               never stored and must retire on its timeout with status 3 and all its returns.
timeout_pause  Three returns and a close of a sequence on every port, whose firing never comes, must retire
               it on its timeout with status 3. Then a firing that comes after its returns have started
               the timeout keeps that start, close-only records without end-of-firing start nothing, and a
               sequence closed on every port before its firing retires when the firing comes.
reset_write    Once the prologue's update and two writes have arrived and the bus has been idle for 60 hclk
               cycles, ``core_rst_n`` falls and a ``GAIN`` write follows 0 to 18 core_clk cycles later,
               each delay twice after a random wait. No write may wait, the writes must reach 1 to 8 hclk
               cycles after the fall, and a block afterwards takes the written gains.
============== ============================================================================================

Saturation of the error counters
--------------------------------

Each error counter has one kind of evidence that it holds 0xFFFF:

=================== ==================================================================================
counter             evidence
=================== ==================================================================================
``LATE_COUNT``      run ``saturate_late``
``FIRE_DROP_COUNT`` run ``saturate_drop``
``TIMEOUT_COUNT``   proofs (below)
``FORCED_COUNT``    proofs (below)
``INVALID_COUNT``   proofs (below)
=================== ==================================================================================

The two runs are as short as the interface allows. Twelve ports take a record every rx_clk cycle, so
65,536 late records need 68.3 us, and a firing is dropped at most once a core_clk cycle, so 65,536
drops need 606.8 us. ``saturate_late`` lasts 84 us and ``saturate_drop`` 623 us. The twelve records
that take ``LATE_COUNT`` from 0xFFF5 past 0xFFFF are offered in the same rx_clk cycle to ports that
are built alike, but the ports do not show whether the crossing hands them to the core in one
core_clk cycle. Either way the counter must end at 0xFFFF.

A counter that keeps its flag through the core reset reads 0 after it and would pass a run that only
checks for 0, so both runs count again after the reset. A stuck flag stops ``FIRE_DROP_COUNT`` at 0,
and a few drops show it. The flag of ``LATE_COUNT`` holds only bits 15 to 4, and bits 3 to 0 keep
counting up to 0xF, so ``saturate_late`` needs more than 15 late records to show it. It sends 20, which
must read 0x14 where a stuck flag gives 0xF.

For the other three counters a run would not do. Every retire by timeout or by force gives a block
of at least 24 header words, three beats of the stream, so 65,536 of them take at least 1.8 ms of
simulated time, at least four minutes at the gate level for each netlist and start state. An
invalid point needs a corrupt bank word, which the ports cannot make.

Each new run was seen to fail on the release 1.2 RTL, whose counters wrap. ``make
check-bench-fails`` builds the bench on that RTL in ``build/flow/bench_base`` and passes only when
both runs fail with these lines, among others::

    saturate_late  BENCH FAIL cycle 7893: read of 0x040 gives 0x00000001, expected 0x0000ffff to 0x0000ffff
                   BENCH FAIL cycle 7916: payload 1 has LATE_COUNT 1 and FIRE_DROP_COUNT 0, expected 65535 to 65535 and 0 to 0
                   BENCH FAIL cycle 8192: payload 2 has LATE_COUNT 13 and FIRE_DROP_COUNT 0, expected 65535 to 65535 and 0 to 0
    saturate_drop  BENCH FAIL cycle 66338: read of 0x044 gives 0x00000007, expected 0x0000ffff to 0x0000ffff
                   BENCH FAIL cycle 66360: payload 2 has LATE_COUNT 0 and FIRE_DROP_COUNT 7, expected 0 to 0 and 65535 to 65535

Release 1.2 counts correctly up to 0xFFFF and after a core reset, so it passes the checks at exactly
0xFFFF and those after the reset. Those checks were seen to fail on copies of the release 1.3 RTL
instead (see Results).

Proofs
~~~~~~

The five error counters count up to 0xFFFF and hold it until the core reset, and a counter that
adds more than one in a cycle goes to 0xFFFF when its sum would pass it (pastel-ppf interface,
Registers). The bench cannot show this for three of them. ``TIMEOUT_COUNT`` and
``FORCED_COUNT`` would need 65,535 retires by timeout or by force, and ``INVALID_COUNT`` does not
move at all from the ports. We therefore prove the saturation of all five counters formally on the
RTL. The two that the bench could reach cost only a few seconds more.

Since release 1.3, every counter keeps a flag register beside it. The flag of a +1 counter is set
as the count steps from 0xFFFE to 0xFFFF, and from then on the count stops. The late and invalid
counts add up to 12 in a cycle, so their flag follows bits 15 to 4 instead. It is set as those
bits step from 0xFFE to 0xFFF, and from then on bits 15 to 4 are held and bits 3 to 0 go to 0xF
whenever their sum carries. The counter logic therefore never compares the count itself with
0xFFFF, and it is correct only as long as the flag and the count agree.

A small checker is bound into the RTL module that holds each counter, and ``rtl/`` itself contains
no formal code. The checker compares the counter at every solver step with its value one step
before. Whenever the core reset is deasserted at both steps, it asserts:

========== =======================================================================================
check      statement
========== =======================================================================================
``held``   a counter at 0xFFFF stays at 0xFFFF
``rises``  a counter below 0xFFFF never takes a smaller value
``step``   a counter grows by at most its step limit in the cycle before, unless it goes to 0xFFFF
``counts`` at a rising edge of its clock a counter takes min(0xFFFF, count + increment) of the
           step before, and between edges it keeps its value
========== =======================================================================================

The first three only bound the counter, so a counter that never counts, or one that adds 1 for 12
late records, would pass them. ``counts`` fixes every next value. Its sum is taken in 17 bits, and
a carry out of bit 15 means 0xFFFF.

A second checker asserts at every step, in reset or not, that the flag agrees with the count:

=================== ======================= ========================= ===================================
counter             register                flag                      ``flag`` asserts
=================== ======================= ========================= ===================================
``LATE_COUNT``      ``late_count_q``        ``late_high_full_q``      flag == (count[15:4] == 0xFFF)
``FIRE_DROP_COUNT`` ``fire_drop_count_q``   ``fire_drop_full_q``      flag == (count == 0xFFFF)
``TIMEOUT_COUNT``   ``timeout_count_q``     ``timeout_full_q``        flag == (count == 0xFFFF)
``FORCED_COUNT``    ``forced_count_q``      ``forced_full_q``         flag == (count == 0xFFFF)
``INVALID_COUNT``   ``invalid_count``       ``invalid_high_full_q``   flag == (count[15:4] == 0xFFF)
=================== ======================= ========================= ===================================

=================== ============= ============== ============================ ============================================= ===========================
counter             module (top)  clock          step limit                   increment                                     proofs
=================== ============= ============== ============================ ============================================= ===========================
``LATE_COUNT``      commit_sched  ``clk``        ``late_sum_q``, at most 12   ``late_sum_q``                                late_count, late_step
``FIRE_DROP_COUNT`` commit_sched  ``clk``        1                            ``fire_drop_q``                               fire_drop_count
``TIMEOUT_COUNT``   commit_sched  ``clk``        1                            ``start_pulse_q && retire_status_q[1]``       timeout_count
``FORCED_COUNT``    commit_sched  ``clk``        1                            ``start_pulse_q && retire_status_q[2]``       forced_count
``INVALID_COUNT``   pastel_ppf    ``commit_clk`` ``invalid_inc``, at most 12  ``invalid_inc``                               invalid_count, invalid_step
=================== ============= ============== ============================ ============================================= ===========================

Each counter proof asserts the five checks ``held``, ``rises``, ``step``, ``counts`` and ``flag``
together.

The four counters of the scheduler are proved with ``commit_sched`` as the top. The only
assumption is that ``rst_n`` is asserted in the first step, so the base case starts from the reset
state. After that every input is free at every step, including ``rst_n`` and the two clocks
``clk`` and ``gclk``, which need not keep any relation to each other. ``INVALID_COUNT`` is proved
in ``pastel_ppf`` itself, with all 53 unit instances (clock muxes and gates, reset control, ports,
banks, maps, scheduler, squeeze, lanes, packer, registers) read as black boxes whose outputs are
cut to free values at every step. There the first step asserts ``core_rst_int_n``, the cut output
of the boxed reset control. The proof therefore holds for any ``invalid_inc`` from 0 to 15, any
``commit_clk`` and any later ``core_rst_int_n``, and it covers only the top's own counter logic.

The flag check is what makes the counter checks inductive. The induction step starts from any
state in which every check held for the steps before, including states that no run can reach.
Without ``flag``, such a state can hold ``fire_drop_count_q`` at 0xFFFF with the flag clear, and
the next dropped firing wraps it to 0x0000. The flag check is proved by the same induction, and the
reset in the first step makes it hold in the base case. Each of the two was seen to matter:

============================================================ ========================================
change to the proof or the RTL                               result
============================================================ ========================================
no reset in the first step                                   ``flag`` fails in the base case at step
                                                             0 (fire_drop_count, late_count,
                                                             invalid_count)
``flag`` not asserted                                        induction fails on ``held`` or
                                                             ``rises``, undecided (same three)
flag set one count early in a copy of the RTL (0xFFFD, or    induction fails on ``flag``, undecided
0xFFD for bits 15 to 4)                                      (same three)
============================================================ ========================================

The same reasoning explains why the step limit of ``LATE_COUNT`` and ``INVALID_COUNT`` is taken
from the register that feeds the counter rather than being fixed at 12. With a fixed 12, the
induction step fails from a state in which ``late_sum_q`` holds 14 (0x0000 to 0x000E in one
cycle). Two further proofs start from a reset and show that these registers never exceed 12
(``PORTS``): ``late_step`` in ``commit_sched`` and ``invalid_step`` in ``squeeze``, with all
inputs free. With a bound of 11, ``late_step`` fails on twelve late records in one cycle. The two
proofs together bound the step by 12.

The proofs run in SymbiYosys in prove mode, by k-induction with the smtbmc engine and Yices 2.7.0
at depth 4. Multiclock is on, so every clock edge and every change of an asynchronous reset falls
on a solver step of its own. The RTL is read by Yosys's slang frontend. The checkers are read by
Yosys's own frontend, which accepts ``$global_clock`` without a global clocking block. Each proof
closes with induction over two steps. The harness, the checkers and the SymbiYosys tasks are in
``tests/formal``.

============================ ========== ========
proof                        result     time
============================ ========== ========
late_count                   proved     2.0 s
fire_drop_count              proved     2.1 s
timeout_count                proved     2.0 s
forced_count                 proved     1.8 s
invalid_count                proved     1.2 s
late_step                    proved     2.0 s
invalid_step                 proved     1.2 s
============================ ========== ========

Failures
^^^^^^^^

The five counter proofs were also run on release 1.2's RTL, whose counters wrap. That RTL has no
flags, so these runs assert ``held``, ``rises``, ``step`` and ``counts`` alone. They also start
from a free state instead of a reset, because a wrap lies at least 65,536 counts past a reset, far
beyond the solver's depth. In release 1.2 every count from 0 to 0xFFFF is reached by counting from a reset,
so the start states below are real. Each run failed in the base case with a two-step
counterexample, in which ``counts`` fails together with one of the bounds:

=================== ======================== ===================================================
counter             checks                   counterexample
=================== ======================== ===================================================
``LATE_COUNT``      ``rises``, ``counts``    0xFFFB with 8 late records in the cycle becomes
                                             0x0003
``FIRE_DROP_COUNT`` ``held``, ``counts``     0xFFFF with a dropped firing becomes 0x0000
``TIMEOUT_COUNT``   ``held``, ``counts``     0xFFFF with a retire by timeout becomes 0x0000
``FORCED_COUNT``    ``held``, ``counts``     0xFFFF with a forced retire becomes 0x0000
``INVALID_COUNT``   ``rises``, ``counts``    0xFFFB with 8 invalid points in the cycle becomes
                                             0x0003
=================== ======================== ===================================================

``make check-proofs-fail`` repeats this and passes only when every proof ends in such a
counterexample::

    late_count_base        fails      1982 ms
    failed assertion commit_sched.late_count_props.rises at counter_props.sv:32.9-32.46 step 1
    failed assertion commit_sched.late_next_props.counts at counter_props.sv:74.7-74.41 step 1
    fire_drop_count_base   fails      1887 ms
    failed assertion commit_sched.fire_drop_count_props.held at counter_props.sv:30.9-30.41 step 1
    failed assertion commit_sched.fire_drop_next_props.counts at counter_props.sv:74.7-74.41 step 1
    timeout_count_base     fails      2004 ms
    failed assertion commit_sched.timeout_count_props.held at counter_props.sv:30.9-30.41 step 1
    failed assertion commit_sched.timeout_next_props.counts at counter_props.sv:74.7-74.41 step 1
    forced_count_base      fails      2154 ms
    failed assertion commit_sched.forced_count_props.held at counter_props.sv:30.9-30.41 step 1
    failed assertion commit_sched.forced_next_props.counts at counter_props.sv:74.7-74.41 step 1
    invalid_count_base     fails      1424 ms
    failed assertion pastel_ppf.invalid_count_props.rises at counter_props.sv:32.9-32.46 step 1
    failed assertion pastel_ppf.invalid_next_props.counts at counter_props.sv:74.7-74.41 step 1

``step`` holds there, because it takes the difference modulo 2^16, which keeps a wrap within the
limit. The wrap itself is caught by ``held`` or ``rises``, and by ``counts``.

On release 1.2 ``counts`` fails only where a bound fails too, so it was also run by hand on a copy
of release 1.3's RTL whose late count adds one less than ``late_sum_q`` whenever that is not 0.
There ``held``, ``rises``, ``step`` and ``flag`` still prove. With ``counts`` the proof is left
undecided at depth 4, which fails ``make proofs``, and at depth 8 the base case shows eight late
records after the reset taking the count from 0 to 7::

    late_count             fails      2890 ms
    failed assertion commit_sched.late_next_props.counts at counter_props.sv:74.7-74.41 step 4

Configuration crossing
^^^^^^^^^^^^^^^^^^^^^^

The core copies the 568 bits of ``TIMEOUT``, ``FLUSH_CYCLES``, ``RANGE_SCALE``, ``GAIN_SHIFT`` and
``GAIN`` from hclk through a toggle handshake. The sign-off takes that crossing as qualified on the
ground that the registers are held in hclk while an update request is open and that the core copies
them only after the synchronized request. A further proof checks that ground on ``ahb_regs`` and
``cfg_sync`` as ``pastel_ppf`` joins them, with every other unit a black box, so that ``hclk``,
``core_clk``, ``hresetn_int``, ``core_rst_int_n`` and every AHB input are free at every solver
step. The two clocks keep no relation to each other. It asserts:

=========== =========================================================================================
check       statement
=========== =========================================================================================
``held``    while the core is out of reset and the request, either stage of the core's synchronizer
            or its output differs from the acknowledge, no register that the core copies changes
            (a step in which the core reset falls is not checked, since the reset clears the copy)
``no_wait`` in the data phase of a word write to a writable register, ``ahb_hreadyout`` is high once
            the core has been in reset, with ``hresetn`` high, for 16 hclk edges (quiet edges)
=========== =========================================================================================

The environment takes only the reset rules of pastel-ppf interface, Resets:

=============================================================== ======
assumption                                                      needed
=============================================================== ======
the run starts in the core reset                                yes
``hresetn`` rises after a rising edge of ``hclk``, not at one   no
``hresetn`` lasts at least 2 hclk edges                         no
the core's reset rises after a ``core_clk`` edge, not at one    no
the core's reset spans at least 3 hclk edges                    yes
=============================================================== ======

The last is the only one that ties the clocks together. The rules give more: ``core_rst_n`` lasts
at least 32 cycles of the 108 MHz ``core_clk`` (296 ns), and the core enters its reset at most
3 ``rx_clk`` and 4 ``core_clk`` cycles after the pin falls, so its reset spans at least 11 edges of
the 50 MHz ``hclk`` (pastel-ppf interface, Ports). With 2 edges ``held`` fails: the core leaves its
reset before the hclk side has lowered the request, sees a request that no update opened, and
copies while a write goes through unheld.

The interface says that no write waits while the core is in reset, but gives the hclk side no time
to see the reset. ``no_wait`` allows the 16 hclk cycles in which an update reaches the core
(pastel-ppf interface, Configuration updates), both for an update that the reset meets and for the
reset values after ``hresetn``. It names no register of the RTL.

Eight invariants of the handshake, proved with the two checks, make them inductive. In the core
reset the hclk side's synchronizer stages clear one an edge and the request and busy flag clear at
the third edge. Out of it the toggle differs between neighbours at one place at most along the
request, the core's two stages, the acknowledge and the hclk side's two stages, all of them are 0
until the hclk side has seen the core run, and a request that differs from the synchronized
acknowledge has the busy flag or the pending reset values behind it. The edge counts come from a
small counter of hclk edges that the checkers share. The proof closes by k-induction at depth 4:

============================ ========== ========
proof                        result     time
============================ ========== ========
config_window                proved     4.4 s
============================ ========== ========

Release 1.3 cleared the registers and the request with ``hresetn`` asynchronously. There the checks
run without the invariants, which name registers that release 1.3 lacks, and ``held`` fails in the
base case. The core reset spans three hclk edges. At the first edge after its release a write to
``TIMEOUT`` is taken, at the second ``TIMEOUT`` takes 0x80A00, and at the third the request toggles.
One step later, with the core still running and no acknowledge, ``hresetn`` falls and clears
``TIMEOUT`` to 0x00A00::

    config_window_release13 fails      6201 ms
    failed assertion pastel_ppf.config_window_props.held at crossing_props.sv:95.7-95.51 step 12

``make check-proofs-fail`` repeats this. The other checks were seen to fail on copies of the job or
of the RTL. No make target repeats these:

=========================================== ==============================================================
change to the proof or the RTL              result
=========================================== ==============================================================
the core's reset spans 2 hclk edges         ``held`` fails at step 5 (without the invariants): the
                                            request, which no reset clears, came up 1 at power-up, and a
                                            write goes through after the core leaves its reset
``no_wait`` from 3 quiet edges              fails at step 5 (depth 24): the reset values, due from
                                            power-up, hold the write; from 4 quiet edges it proves
the request kept through a core reset       ``held`` fails at step 7 (without the invariants); with
                                            ``held`` left out, ``no_wait`` fails at step 31
no start in the core reset                  ``settled`` fails at step 0
=========================================== ==============================================================

The kept request is ``cfg_sync`` without ``core_running_seen`` in the request's next value.

Cover runs of the same job reach a write held in an open window (step 11), a written ``TIMEOUT``
copied to the core (step 16), and a configuration write in the data phase after 16 quiet edges
(step 31), so the assumptions leave the checked cases reachable.

Running
^^^^^^^

========================== ==================================================================================
target                     what it does
========================== ==================================================================================
``make proofs``            The eight proofs on ``rtl/``. It fails unless SymbiYosys reports every one as
                           passed by induction, so a failed, undecided or broken proof fails the target.
``make check-proofs-fail`` The checks of the five counter proofs on release 1.2's RTL from ``make base-rtl``,
                           and those of the crossing on release 1.3's RTL. It passes only if each one fails
                           with a base-case counterexample, and the crossing's on ``held``.
``make proof-misses``      The open miss below, which fails until it is fixed.
========================== ==================================================================================

``make ci`` runs the first two. Results and traces go to ``build/formal``. ``make proofs`` takes about 38 s
and ``make check-proofs-fail`` about 30 s.

Open miss and limits
^^^^^^^^^^^^^^^^^^^^

The interface lets ``INVALID_COUNT`` take at most one invalid point a lane in a cycle, which is 2
at ``LANES`` = 2. The RTL counts invalid entries where the squeeze takes in a row, not where
they leave to the lanes, so one cycle can add up to 12. ``make proof-misses`` runs
``invalid_lanes``, the bound of ``invalid_inc`` by ``LANES``. It fails at step 8 after a reset,
on a row whose ports 9 to 11 hold stale entries (``invalid_inc`` = 3). Saturation is not affected,
because any ``invalid_inc`` up to 15 carries at most once out of bits 3 to 0, and the
``invalid_count`` proof already allows 15. However, the count can run ahead of the invalid points
already sent, and payload header word 3 can include invalid points that have not yet been sent.
Either the interface or the squeeze has to change. Release 1.2 counts in the same place.

``counts`` takes the increment from the register that the counter adds, so it shows that the
counter counts its increment, not that ``late_sum_q``, ``fire_drop_q`` or the retire status count
the right events. The bench checks every counter after known events at low values, except
``INVALID_COUNT``, which only stays at 0 there. For ``LATE_COUNT`` and ``INVALID_COUNT``, the step
limit of 12 rests on two proofs joined by hand: the counter proof, which takes the increment
register as its limit, and the bound of that register. The runs on release 1.2 start from a free
state, unlike the proofs, so they show that the checks catch a wrap but not the path from a reset
to it. No make target repeats the failures of ``flag`` in the table above or that of ``counts`` on
the copy of release 1.3's RTL. They were run once by hand. The reset
of ``INVALID_COUNT`` is assumed on the boxed reset control's output, so the proof does not show
that the reset control asserts it. The copies that ``cfg_sync`` sends to the hclk side, the
register reads and the payload header words are not part of the proofs. The proofs are on the RTL
only, and the netlists follow it through the equivalence proof.

The crossing proof takes its resets from the boxed reset control's outputs, so it does not show
that the reset control gives the core reset the 3 hclk edges it assumes, and it takes the rules of
``hresetn`` on ``hresetn_int``, which equals ``hresetn`` in functional mode. ``held`` shows that the
registers stay put while a copy can be taken, not that the core takes the value that was written,
nor that an update arrives within 16 hclk cycles. The status snapshot that crosses the other way is
not part of it.

Timeout start and writes in a core reset
----------------------------------------

Release 1.3 started the timeout of a sequence whose firing never arrived only once a later firing
had arrived, so a sequence whose returns had been accepted waited without bound while firing paused.
It also gave a write in a core reset a wait state when the write's address phase came 3 or 4 hclk
cycles after ``core_rst_n`` fell, three updates after ``hresetn``. The runs ``timeout_drop``,
``timeout_pause`` and ``reset_write`` pass on the current RTL and were each seen to fail on release
1.3's RTL. ``make check-bench-fails`` builds the bench on that RTL in ``build/flow/bench_release_1.3``
and passes only when all three fail with these lines, among others::

    timeout_drop   BENCH FAIL cycle 1329: read of 0x04c gives 0x00000000, expected 0x00000001 to 0x00000001
                   BENCH FAIL cycle 1342: read of 0x054 gives 0x0000000b, expected 0x0000000c to 0x0000000c
                   BENCH FAIL cycle 21351: 1 expected blocks never arrived, the next is seq 1011
    timeout_pause  BENCH FAIL cycle 973: read of 0x04c gives 0x00000000, expected 0x00000001 to 0x00000001
                   BENCH FAIL cycle 20982: 4 expected blocks never arrived, the next is seq 2501
    reset_write    BENCH FAIL cycle 1880: write of 0x094 gets a wait state with no update on its way, its address phase 3 hclk cycles after core_rst_n fell
                   BENCH FAIL cycle 2548: write of 0x09c gets a wait state with no update on its way, its address phase 4 hclk cycles after core_rst_n fell

On that RTL the writes of ``reset_write`` at every other offset get no wait state, and the target
fails if a failure names another offset. Which of the two offsets meets the wait state depends on
where the fall lands against hclk. A single sweep of the delays met it at 4 cycles only, so the run
takes each delay twice, after a random wait. The four-state simulator gives the same lines.

On the current RTL ``timeout`` and ``reset_ahb`` failed against cases of the model before these
rules. In ``timeout`` block seq 933, whose returns came long before its firing, now retires on its
timeout with status 3, and its late firing counts as a drop. In ``reset_ahb`` block seq 621 is in
flight when ``hresetn`` falls and keeps the old configuration, and its point 11 takes its range from
the old ``RANGE_SCALE`` and its reflectivity from the reset gains. The interface lets a block in
flight use either value, which the model now allows.

Figures
-------

The workload run prints the figures that the limits read, as pastel-ppf interface defines them
under Throughput. On the current RTL they are:

=================================== ======== ======== =================================================
line                                value    stated   meaning
=================================== ======== ======== =================================================
``FIGURE lanes``                    2                 ``LANES`` of ``pastel_pkg``
``FIGURE row_slot_cycles``          45       48       commit time of a block with ``min(LANES, 8)``
                                                      points a row
``FIGURE full_slot_cycles``         285      288      commit time of a block of 576 points
``FIGURE sustained_row_cycles``     52                cycles a block, nine blocks of 96 points back
                                                      to back
``FIGURE sustained_full_cycles``    292               cycles a block, nine blocks of 576 points back
                                                      to back
=================================== ======== ======== =================================================

The commit times come out below the stated ones because at 2 lanes a beat fills over four
cycles, and the first beat of points is only counted once it is full.
Each measured block goes into a payload of its own, so that its last beat is a whole one and no
flush is counted in its commit time. The sustained rate is taken between the markers of the first
and the last of nine blocks.

Running
-------

``make bench`` builds the bench in Verilator and runs all eighteen runs, ``make bench-sim`` runs them
in the four-state simulator, and ``make cases`` writes the cases again from the model and fails when
they differ from the committed ones. Logs go to ``build/bench``, or to ``BENCH_BUILD`` when it is
given. The last three, ``saturate``, ``timeout_records`` and ``reset_core_write``, play the two
saturation runs, the two timeout runs and ``reset_core`` with ``reset_write`` in turn, each pair
as one case, since sign-off's bench takes twelve runs at most. Sign-off runs ``workload``,
``window``, ``timeout``, ``stall``, ``registers``, ``config``, ``reset_core_write``, ``reset_rx``,
``reset_ahb``, ``reset_all``, ``saturate`` and ``timeout_records``, and the checks on older RTL run
the separate ones. The fifteen separate runs take about 7 s together in Verilator and about 11 s in
the four-state simulator, well inside the 40 s that the design allows the bench. The Verilator build takes about
40 s on 4 threads. Each run's watchdog is three times the cycles of the model's slowest timing plus
20,000, so 221,855 core_clk cycles for ``saturate_drop``.

In the four-state simulator the bench also checks at every edge, once the resets have acted,
that no control output is unknown (``st_tvalid``, ``st_tlast``, ``wave_out_valid``,
``rcv_ready``, ``ahb_hreadyout``, ``ahb_hresp``). In Verilator, which has two states, this
check cannot fire. It was seen to fail on a copy of the port front whose ``rcv_ready`` is
unknown during and after the receiver reset, in run ``reset_rx``::

    BENCH FAIL cycle 13: rcv_ready xxx is unknown

Results
-------

All eighteen runs pass on the current RTL in Verilator and in the four-state simulator. The
three paired runs took 1.3 s, 0.1 s and 0.7 s in Verilator. In
sign-off run 13 the first ten also passed on the synthesized and on the routed netlist from three
random start states and from all ones, the scan phase included (see Open failures). The times below
are wall-clock times on a shared machine and vary by a third from one run to the next.

============= =============== ========= ====== ======== ============ ==============
run           core_clk cycles simulated blocks payloads Verilator ms four-state ms
============= =============== ========= ====== ======== ============ ==============
workload                14850    138 us     60       21          678           2070
window                  13550    125 us    224       20          439            583
timeout                 31554    292 us    156       38          697            815
stall                   11362    105 us     25       11          356            325
registers                7256     67 us     13        4          167            280
config                   8923     83 us     24       21          309            326
reset_core              25150    233 us     67       99          839           1206
reset_rx                 8437     78 us     39       21          295            472
reset_ahb               29156    270 us     45       42          754            612
reset_all               17537    162 us     20       37          539            798
saturate_late            9088     84 us      5        5          227            354
saturate_drop           67259    623 us      5        5         1733           1443
timeout_drop             1545     14 us     12        3           86            361
timeout_pause            3377     31 us      5        5           90            534
reset_write             13353    124 us      1        1          264            711
total                  262397   2429 us    701      333         7473          10890
============= =============== ========= ====== ======== ============ ==============

The times were taken while other jobs loaded the machine, and are about twice those of the runs
before.

The sign-off mutant and coverage checks gave, before and after the scan phase and the register
tests described above, with the release 1.3 RTL and the two saturation runs, and with the current
RTL and sign-off's twelve runs:

==================================== ============ ============ ============ ============
figure                               before       after        release 1.3  current
==================================== ============ ============ ============ ============
random mutants caught                29 of 30     30 of 30     30 of 30     30 of 30
control mutants caught               19 of 20     19 of 20     19 of 20     19 of 20
line coverage                        99.2 %       99.2 %       99.2 %       98.8 %
branch coverage                      98.9 %       98.9 %       98.4 %       97.4 %
==================================== ============ ============ ============ ============

The current column comes from the landing check's sign-off groups (``--only
lock,design,bench,coverage,mutants -j 8``) on commit 8019c25, with sign-off's twelve runs, whose
bench check passed 18 of 18 items. The fifteen separate runs as sign-off's list, with ``-j 4``, gave
the same four figures. Its line coverage falls by the read of the reset values in ``ahb_regs`` while the update of
a write from before ``hresetn`` is still open (lines 172 to 178). That update has always arrived by
the first hclk edge after ``hresetn`` rises, because a transfer ends before ``hresetn`` falls and the
reset lasts two hclk cycles, so no run of the bench reaches those lines.

The last column comes from ``signoff run signoff/pastel_ppf.toml --only bench,coverage,mutants``
(report in ``build/signoff-function/report.json``). Branch coverage falls because the sum of
``INVALID_COUNT`` and its saturation add branches that no run can reach. No mutant of that draw
fell in the saturation of ``LATE_COUNT`` or ``FIRE_DROP_COUNT``, so the mutant figures say nothing
about the two new runs. Their evidence is the failure on the release 1.2 RTL.

The random survivor (``u_core_reset.bypass`` stuck at 0 in ``stage_2 || bypass`` of
``reset_sync``) left a synchronizer's output in reset for two scan_clk edges after ``scan_mode``
rose. The scan phase of ``reset_all`` catches it.

The control survivor holds ``data_config`` of ``ahb_regs`` at 1 whenever ``ahb_hready`` is low and no
ERROR response is under way. ``ahb_hready`` is only low then during this slave's own write wait
states, when ``data_config`` is already 1, or during another slave's data phase, when no transfer of
this slave is in its data phase. No AHB-Lite master can therefore make it show at a port. The
``registers`` run now drives ``ahb_hready`` from another slave's wait states, which reaches that
path, and a copy of the RTL with this change made by hand still passed all ten runs. We leave it as
a survivor. Reading ``CFG_STATUS`` after writes to read-only registers does not reach it either.

The lines and branches that no run reaches are the saturation of the lap counters in
``commit_sched`` (lines 381, 410 and 413), ``sum >= ROWS`` in ``packer_fifo`` and the count of
invalid points in ``pastel_ppf`` with its saturation (lines 527 and 530), for which no bank word can
be corrupted from the ports, and the read of the reset values in ``ahb_regs`` while an update is
open (lines 172 to 178).

Each of the newer checks was seen to fail on a copy of the RTL with a matching fault:

==================================================== ====================================================
fault put into the copy                              first failure
==================================================== ====================================================
core reset synchronizer output not bypassed          ``wave_out_valid is 0 in scan mode at scan_clk
                                                     edge 3``
rx reset synchronizer output not bypassed            ``rcv_ready is 000 in scan mode at scan_clk edge 3``
rx reset synchronizer not bypassed at all            the same, at every edge that follows
rx side sees the core side one core_clk cycle late   ``rcv_ready 000 at the fourth rx_clk edge after both
                                                     sides of the FIFOs left reset``
read-only writes wait for an update                  ``write to read-only register 0x000 gets a wait
                                                     state``
writes wait while the core is in reset               ``write of 0x018 waits while the core is in reset``
counter copies kept during a core reset              ``read of 0x040 gives 0x00000001, expected
                                                     0x00000000``
``CFG_STATUS`` set by the update after ``hresetn``   ``read of 0x020 gives 0x00000001, expected
                                                     0x00000000``
address phase taken while ``ahb_hready`` is low      ``hreadyout 0 hresp 0 while another slave has the
                                                     data phase``
late and drop flags kept through a core reset        ``read of 0x040 gives 0x0000000f, expected
                                                     0x00000014 to 0x00000014`` in ``saturate_late``,
                                                     ``read of 0x044 gives 0x00000000, expected
                                                     0x00000005 to 0x00000005`` in ``saturate_drop``
flag of ``FIRE_DROP_COUNT`` set at 0xFFFD            ``read of 0x044 gives 0x0000fffe, expected
                                                     0x0000ffff to 0x0000ffff``, the read at exactly
                                                     0xFFFF in ``saturate_drop``
==================================================== ====================================================

Before the counts after the core reset were added, both saturation runs passed the copy whose flags
survive the reset.

The two checks that the saturation runs brought in were seen to fail on copies of the
``saturate_late`` case. With the reads after ``hresetn`` set to expect 0 or 0x10000, the bench gave
``read of 0x040 gives 0x0000ffff, expected 0x00000000 or 0x00010000``, which a range would have let
through. With the first payload set to expect 0xFFF4, it gave ``payload 0 has LATE_COUNT 65525 and
FIRE_DROP_COUNT 0, expected 65524 to 65524 and 0 to 0``. On this RTL the read in the first hclk
cycle after ``hresetn`` gave 0 and the reads after it 0xFFFF.

Open failures
-------------

No run fails now. Besides the runs on the RTL, sign-off's ``gatesim`` check runs the bench's runs
in Verilator on two netlists, each from three random start states and from all ones:

================ ========================================================= ==========================
netlist          source                                                    sign-off run 15
================ ========================================================= ==========================
synthesized      ``files.synth``, the netlist of synthesis                 10 of 10 runs pass from
                 (``build/flow/synth/pastel_ppf.v``)                       every start state
routed           written by sign-off from ``files.def``, the routed        10 of 10 runs pass from
                 layout (``build/flow/route/4_3_fill.def``), with the      every start state
                 stitched scan chains, the clock trees and the repair's
                 cells
================ ========================================================= ==========================

``gatesim`` passed 20 of 20 items in sign-off run 15, a ``make signoff`` from a clean checkout
of e66f71d, with the spare cells in the routed netlist, as it had in run 13.

In sign-off run 17 (release 1.3, a ``make signoff`` from a clean checkout of 2528682)
``gatesim`` passed 24 of 24 items: all twelve runs, the two saturation runs among them, passed
on the synthesis of release 1.3's RTL and on the netlist of the metal-only fix, from three
random starts and from all ones. The saturation runs of that commit are the first versions,
without the reads at exactly 0xFFFF and the counting after a core reset that came later.

In sign-off run 18 (release 1.3 built in all layers, a ``make signoff`` from a clean checkout
of 27e9342) ``gatesim`` passed 24 of 24 items: all twelve runs passed on the synthesized and on
the routed netlist, from three random starts and from all ones.

Before the scan outputs were gated, the placed and stitched netlist failed every run at cycle
13, because the chain ends drove ``scan_out`` directly and it read 0x0000a4 in functional mode
(pastel-ppf interface, Scan). The scan stitch now takes each chain out through an AND with
``scan_mode`` and a buffer at its pin, and the routed netlist holds ``scan_out`` at 0 in
functional mode in every run.

The project's bench runs (``make bench`` and ``make bench-sim``) are on the RTL only. The one
netlist run in the four-state simulator is the scan shift below, and every netlist runs with the
kit's functional cell models, the scan shift's with a unit of delay in each flip-flop and none in
the gates.

Scan shift
----------

``make scan-shift`` shifts through all 24 scan chains of the routed netlist at once in the
four-state simulator, with the kit's functional cell models and the SRAM's model
(``tb/scan_shift_tb.sv``, ``tools/scan_sim.mk``). The netlist starts from X. ``scan_mode`` and
``scan_en`` are 1 and ``scan_clk`` runs at 40 ns, as in the shift mode's constraints; the three
functional clocks stay at 0. ``core_rst_n``, ``rx_rst_n`` and ``hresetn`` stay asserted
throughout, since scan mode must hold their effect off (pastel-ppf interface, Scan): a flip-flop
that it did not hold would read as a stuck bit.

The length of each chain comes from the scan stitch's table (``scan_chains.tsv`` of the placement),
not from the netlist, so that a chain which the layout made shorter or longer fails.
``scripts/scan_chains.py`` writes the 24 lengths for the bench once it has found that the chains
hold as many flip-flops as the netlist has scan flip-flops outside the spares, and that the first and
last of each chain are among them.

The bench first shifts zeros for the longest chain's length and 16 shifts more, which takes every
flip-flop out of X. Each chain then takes a pattern of 256 bits, followed by zeros again: the prefix
10110010, then a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1) with a seed of its own for each chain.
``scan_in`` changes and ``scan_out`` is read a quarter of a period before each rising edge. From
the end of the flush until the pattern's last bit, every bit read at ``scan_out[k]`` must equal the
bit that went into ``scan_in[k]`` exactly the chain's length of shifts before: the chain's length in
zeros of the fill first, then the pattern. Where a chain fails, the bench names the first bit that
differs and the shift after which the pattern's first 1 came out.

On the routed netlist of the mended RTL, the flow's own layout of commit 8019c25 (not signed
off, the mends record), all 24 chains passed: 17 of 975 or 976 flip-flops on ``core_clk``, 6 of
901 or 902 on ``rx_clk`` and one of 704 on ``hclk``, 22,702 flip-flops in all, as many as the
netlist's scan flip-flops outside its 259 spares, in 2,224 shifts. The chains pass through the
delay cells that the shift mode's hold repair put into them. The simulation took 4 s. The routed
netlist of release 1.3 before the mends (commit cb95ea4, its layout finished on four threads)
passed as well, with 22,690 flip-flops.

``make check-scan-shift-fails`` runs the same bench on two copies of the routed netlist that
``scripts/scan_chains.py`` makes, and the count on a table with a chain one flip-flop short. In the
first copy the flip-flop at position 450 of chain 7 is taken out, its successor's SCD moved to its
own SCD net; in the second, the SCD after the first flip-flop of chain 19 is left open. Each must
fail with the message below. On the mended RTL's routed netlist it gave:

======================================= ==============================================================
bad input                               failure
======================================= ==============================================================
a flip-flop taken out of chain 7        ``chain 7, 901 flip-flops: FAIL, 128 of 1157 bits differ, the
                                        first at bit 900 (read 1, expected 0); the pattern came out
                                        after 900 shifts``
chain 19 cut after its first flip-flop  ``chain 19, 976 flip-flops: FAIL, 1232 of 1232 bits differ,
                                        the first at bit 0 (read x, expected 0); the pattern came out
                                        after no shifts``
chain 7 one short in the table          ``the chains of ... hold 22701 flip-flops, ... has 22702 scan
                                        flip-flops outside the spares``
======================================= ==============================================================

Outside the target, release 1.3's netlist failed as it should on two more bad inputs. With the first
flip-flops of chains 0 and 1 swapped at their SCD, both chains failed after the prefix (115 of 1,158
and 115 of 1,232 bits), though the pattern came out after the right count of shifts. With chain 7
one flip-flop long in the lengths file, the bench gave ``chain 7, 902 flip-flops: FAIL, 128 of 1158
bits differ, the first at bit 901 (read 1, expected 0); the pattern came out after 901 shifts``.
With the test enable of all 27 clock gates tied low, all 17 chains on ``core_clk`` read X from
the first bit, because the gates' enables start unknown, so the shift rests on ``scan_en``
opening the gates.

Not checked
-----------

Nothing in this list is left out by sign-off: run 49, a ``make signoff`` from a clean checkout of
commit d282f5e with an empty ``build/``, rebuilt the mended RTL's layout and ran every sign-off check,
``gatesim`` (the bench on both netlists), ``rtl``, power, drop, DRC, LVS and antenna among them, and
gave SIGNOFF PASS (the clean sign-off record).

The bench does not check ``st_tdata`` while ``st_tvalid`` is low or ``ahb_hrdata`` outside a read,
which the interface leaves free. It cannot corrupt a bank word, so invalid points and
``INVALID_COUNT`` are only seen to stay 0. ``LATE_COUNT`` and ``FIRE_DROP_COUNT`` are run past
0xFFFF, the other three error counters rest on proofs, and ``BLOCK_COUNT``, ``PAYLOAD_COUNT`` and the
32-bit counts of the headers are not run to their wrap. Scan
mode is seen in capture with an idle core on the RTL and in shift on the routed netlist (Scan
shift, above). No capture after a shift is run, so the paths from the logic into the flip-flops are
not seen in scan mode.
