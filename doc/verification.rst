pastel-ppf verification
=======================

The top-level testbench ``pastel_tb`` (``tb/pastel_tb.sv``) drives all ports of ``pastel_ppf``
and checks every output against pastel-ppf interface. It knows nothing of the units inside. Its
stimulus and the blocks it expects come from the Python reference model (``model/ppf_model.py``)
through the cases in ``tests/cases``, which ``tests/cases/generate.py`` writes. The design stands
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
accept exactly those alternatives:

- a point that may or may not be in its block (a record around an rx_clk reset, or a last close
  that meets the timeout),
- a status that is either a normal close or a timeout,
- a point word computed with the old or the new lane configuration,
- a counter read that may be up to 32 hclk cycles old.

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
                            within 3 rx_clk edges of ``core_rst_n``, low for 3 edges after the
                            resets end and high by the 8th, high every cycle in runs that demand
                            the full port rate
AHB                         OKAY with no wait state for reads and idle cycles, the two-cycle ERROR
                            response, wait states for writes only while an update is on its way,
                            read data against the model
pass-through                data two cycles behind the input in every cycle, valid two cycles
                            behind outside core resets, 0 during a core reset and two cycles after
``scan_out``                0 in functional mode
=========================== ========================================================================

A block with a timeout status must arrive no sooner than ``TIMEOUT`` cycles after its firing. The
workload run fails when a measured block commits slower than the interface states (48 cycles, or
``ceil(576 / min(LANES, 8))`` for 576 points). A run also fails when an expected block never arrives, when a wait for the design runs past its
limit, when the watchdog expires, or when it has not seen what the run is there for (for example a
block across a payload boundary or a forced retire).

The bench has no parameter of its own to set. It runs from the project root with
``+test=NAME +period_ns=PERIOD`` and reads ``tests/cases/NAME/commands.hex`` and
``tests/cases/NAME/blocks.hex``. rx_clk runs at 12.5 ns, hclk at 20 ns and scan_clk at 40 ns, with
``scan_mode`` and ``scan_en`` at 0.

Runs
----

============ ============================================================================================
run          what it checks
============ ============================================================================================
workload     Traffic of mixed densities on all ports across the sequence wrap, with AHB transfers and a
             random pass-through bus for the activity. It then measures the commit time of single
             blocks with every row holding ``min(LANES, 8)`` points and with 576 points, and the
             sustained rate of nine blocks back to back of each kind.
window       A full window with port 3 holding firing base + 10 at its head when the retire of the base
             starts, by close or by force (R2), firings into a full window with one or more forced
             retires, some of sequences never fired, a firing while another is held, a held firing
             repeated in each cycle around the end of its forced retire, duplicate, stale and
             consecutive firings, late and ahead-of-window records, repeated returns, and records and
             a firing at ``d`` = 9.
timeout      Timeouts of a firing that one port never closes and of sequences that were never fired,
             the last close swept in one-cycle steps across the timeout (R3), two timeouts back to back,
             a change of ``TIMEOUT``, a pause in firing of more than three ``TIMEOUT`` periods (S1),
             and a firing at ``d`` = 9 swept through a retire by timeout, which must be held and never
             dropped.
stall        ``st_tready`` held low across thirteen firings with a held firing, dropped firings and
             forced retires after it (R4), back-pressure longer than ``FLUSH_CYCLES`` inside a block, a
             block across a payload boundary followed by a payload that begins with its tail and is
             flushed, and a stream that is ready about half the time.
registers    Reset values, read and write of every register with its unused bits, writes to read-only
             registers, ERROR responses for unmapped, unaligned and non-word transfers, transfers not
             taken, wait states and ``CFG_STATUS`` during updates, and every counter after known events.
config       Bit-exact points after changes of ``RANGE_SCALE``, ``GAIN_SHIFT`` and the ``GAIN`` table,
             extremes and falling gains included, close-only records on every channel with and without
             end of firing (R11), and repeated returns that replace earlier ones.
reset_core   ``core_rst_n`` alone at its minimum length after random traffic, asserted in each cycle of
             a record crossing and of a configuration update, then records offered from the release,
             a firing ignored at the second edge and one taken at the third, counters cleared and the
             registers sent to the core again.
reset_rx     ``rx_rst_n`` alone at its minimum length in mid-traffic, swept over a record crossing.
             Records already written stay in their blocks, lost ones may be missing, and a firing
             without its closes retires by timeout. A port head waiting ahead of the window is lost.
reset_ahb    ``hresetn`` alone after random register contents, with a block in flight or a
             configuration update on its way, and a transfer in the first hclk cycle after it (R5).
             Blocks afterwards use the reset configuration.
reset_all    All three resets together after random traffic and register writes, each at its minimum
             length and each of them in turn released last, swept over a record crossing and a
             configuration update.
============ ============================================================================================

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

``make bench`` builds the bench in Verilator and runs all ten runs, ``make bench-sim`` runs them in
the four-state simulator, and ``make cases`` writes the cases again from the model. Logs go to
``build/bench``. All ten runs take about 3 s together in Verilator and about 4 s in the
four-state simulator.

Results
-------

All ten runs pass on the current RTL in Verilator and in the four-state simulator, and on the
synthesized netlist from three random start states and from all ones. The sign-off mutant check
caught 29 of 30 random mutants and 19 of 20 control mutants. The one control survivor took a write
to a read-only register for a configuration write, and the ``registers`` run now reads
``CFG_STATUS`` after every such write, which catches it. The other survivor only acts in scan mode.

Open failures
-------------

========================= ============ ======= ==============================================================
netlist or RTL            run          cycle   failure
========================= ============ ======= ==============================================================
placed netlist, scan      every run    13      ``scan_out`` is 0x0000a4, not 0, in functional mode (pastel-ppf
stitched                                       interface, Scan). The chain ends drive ``scan_out`` directly,
                                               so they need gating with ``scan_mode`` to meet the interface.
========================= ============ ======= ==============================================================

No run fails on the RTL.

Not checked
-----------

The bench does not check ``st_tdata`` while ``st_tvalid`` is low or ``ahb_hrdata`` outside a read,
which the interface leaves free. It cannot corrupt a bank word, so invalid points and
``INVALID_COUNT`` are only seen to stay 0. The counters are not run to their wrap at 2^16.
