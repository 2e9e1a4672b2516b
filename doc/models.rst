Protocol models
===============

The window, slot, epoch and retire rules are the block's main ordering job, so we
checked them with two small Murphi models before trusting the RTL with them. The
message model treats the ports, ingress writers, firing table and commit as agents
that exchange records, write requests and firings in any order. The pipeline model
steps one core_clk edge at a time through the ingress write pipeline and the retire,
with the registers, stalls and latencies that pastel-ppf plan (section Window, retire
and fence) gives. Both follow the rules of pastel-ppf interface (sections The window,
Firing port and Retire).

The models are ``model/murphi/window_messages.m`` and
``model/murphi/ingress_pipeline.m``. ``make model`` builds each with rumur (Debian
package ``rumur``), compiles the verifier with ``-O2 -mcx16`` and runs it on two
threads with a limit of five minutes. A model that finds an error, misses a cover or
runs out of time fails the target. The run is not part of CI.

Sizes
-----

Both models keep the rules of the block and shrink its tables to the smallest size at
which requests still meet.

======================== ============ =============== ==============
quantity                 block        message model   pipeline model
======================== ============ =============== ==============
ports                    12           2               1
slots                    10           3               3
rows per slot            48           1               2
sequence numbers         4096         16              16
late from ``d >=``       2048         8               8
epoch bits               2            2               2
======================== ============ =============== ==============

With three slots, ``d = 2`` plays the part of ``d = 9``. The environment keeps the
newest firing at most four ahead of ``base`` and every port at most two firings behind
the next firing, so no record or firing is ever misread as late or ahead. The block
relies on the same thing with 4096 sequence numbers.

Two reductions keep the state count down without changing what can happen. Every rule
depends only on sequence differences and on slots counted from ``base_slot``, so each
move of the base shifts all sequence numbers and rotates all slot tables to keep
``base`` and ``base_slot`` at zero. Only the difference between a tag and its slot's
epoch matters, so when a slot's epoch steps, the tags of that slot (in flight or in a
bank) step back with it and the epoch stays at zero. Murphi prints the traces in these
relative numbers, and the cases below give them in absolute ones.

Idle fields are undefined (``undefine``), so a value that nothing may read does not
split states, and a read of one is an error.

Message model
-------------

Each port sends its records in firing order: data records of increasing channel, then
a close, either as the end-of-firing bit of its last data record or as a close-only
record. The ingress writer of a port checks the record at its FIFO head against the
window and either drops it (late), keeps it waiting (ahead, or ``d = 2`` during a
retire) or turns it into a write request. The request carries the sequence, slot, row,
epoch and close, and lands in the bank, written map and close bits at some later
step. The sequencer fires the next sequence number, skips one (a gap) or repeats the
last one. The firing table stores, holds or drops each firing as pastel-ppf interface
(section Firing port) says, and a held firing takes its slot at some later step. The
commit starts a retire when the oldest slot is closed, when its timeout may have
expired, or by force. A slot without a descriptor has a timeout once a later firing has
arrived or a return or close of its own has been accepted. The commit then waits until
no write request of the retiring firing is in flight (the write fence), reads the maps
for the header, reads the rows, and ends the retire. Every one of these steps can
happen in any order that its guard allows, and the timeout can expire at any step after
it has started.

A step that the receiving state does not expect is an error: a write that lands in a
slot whose rows are being read or that now belongs to another firing, a descriptor
stored over a valid one, or a held firing that finds its slot occupied.

Pipeline model
--------------

One rule is one core_clk edge. In each cycle the environment chooses the record that
enters the port's FIFO head, a firing (next, gap, repeat or none), whether the oldest
slot's timeout expires, and whether the header register and the credits let the
commit go on. Everything else follows the registered state:

========================= =====================================================================
cycle or edge             action
========================= =====================================================================
cycle ``c``               head record checked against the registered window state
edge ``c+1``              write, map set and close registered
edge ``c+2``              bank write sampled, map bit and close bit set
edge ``e``                firing captured
cycle ``e``               captured firing stored, held or dropped, held firing stored if free
cycle ``T-1``             retire condition seen (closed, timeout or forced)
edge ``T``                ``base`` and ``base_slot`` step, retire starts
cycle ``T+1`` or later    header loads the maps and the first row step is taken, when ``go``
cycle ``w``               last row step, its address registered at edge ``w+1``
edge ``w+2``              the banks sample the last row's address
cycle ``w+2``             a new retire may be decided (back to back)
edge ``w+3``              epoch steps, maps, close bits and descriptor valid bit clear
========================= =====================================================================

The row walk takes one row a cycle, skips a row without map bits and waits for ``go``
on a row with entries. Each row's address is registered with its map bits and the
slot's epoch, and the check of the bank data uses those, because the epoch may step
before the squeeze sees the row. A held firing counts as a later firing for the
timeout of a slot without a descriptor, as it does in the RTL.

The fence is the model constant ``FENCE``, the number of cycles from the cycle that
decides the retire to the first cycle that may load the header. Its value is 2, as
the plan gives it. ``make model FENCE=1`` runs the model with a fence of one cycle.

Properties
----------

=================================================== ======== ======== =====================================
property                                            message  pipeline kind
=================================================== ======== ======== =====================================
a write lands in the slot its sequence mapped to    yes      yes      assertion at landing
no write lands in a slot whose maps have been read  yes      yes      error at landing
no bank row is read and written at one edge         no       yes      error at landing
a write carries its slot's current epoch            yes      yes      assertion at landing
the header bitmap equals the accepted records       yes      yes      assertion at header load
a read row holds the firing's own entries only      yes      yes      assertion at row read
no set map bit meets a stale tag                    yes      yes      assertion at row read
no row is written twice for one firing              yes      yes      assertion at landing
slots retire in firing order                        yes      yes      assertion at retire start
a descriptor sits in its firing's slot              yes      yes      invariant
``base`` never passes the next firing               no       yes      invariant
``base`` runs at most one past the next firing      yes      no       invariant
a held firing never falls behind the window         yes      yes      invariant
a map bit only for an accepted record               yes      yes      invariant
a new firing is never taken for a duplicate         yes      no       error at firing
a retire can always start again                     yes      yes      liveness
a held firing can always get its slot               yes      no       liveness
every FIFO head can always drain                    yes      no       liveness
no state without a next step                        yes      yes      deadlock check
=================================================== ======== ======== =====================================

A liveness property here means that from every reachable state some path reaches a
state where it holds, with inputs that keep coming. The covers below must each be
reached, or the run fails, so that the properties are not met by a model that never
gets there.

========================================================== ======== ========
cover                                                      message  pipeline
========================================================== ======== ========
R2: a record for the retiring slot waits                   yes      yes
R2: a firing for the retiring slot waits                   yes      yes
R3: a write of the retiring firing in flight as base moves yes      yes
R4: a held firing needs two forced retires                 yes      yes
R4: a slot with records but no descriptor retires          yes      yes
R11: a close-only record in flight                         yes      no
a slot with records retires with no later firing           yes      no
a retire starts on the edge the last one clears            no       yes
a slot with no entries retires                             no       yes
the second row is read after the first is skipped          no       yes
a repeated firing meets the holding register draining      no       yes
========================================================== ======== ========

Results
-------

With the rules as specified, both models pass. Times are for two threads on the
project machine.

================ ============ =========== ======== =========
model            states       rules fired time     result
================ ============ =========== ======== =========
message          8,034,036    45,980,785  236 s    no error
pipeline         723,174      8,661,420   67 s     no error
================ ============ =========== ======== =========

Each rule of the window was also turned off through a model constant, to see that the
models find the fault it prevents. The number of states before the first error changes
a little from run to run, because the two threads share the search.

=========================== =================================== ============================================================ =========
constant set false          rule                                first error                                                  states
=========================== =================================== ============================================================ =========
``HOLD_RETIRING``           ``d = 9`` waits during a retire     write lands in a slot of another firing                      36,810
``WRITE_FENCE``             write fence                         return bitmap differs from the accepted records              283
``FORCE_UNTIL_FREE``        forced retires until the slot frees descriptor sits in another firing's slot                     199,298
``WAIT_FOR_LATER_FIRING``   missing-descriptor timeout start    ``base`` runs more than one past the next firing             688
``CLOSE_ONLY_UNWRITTEN``    close-only records are not written  map bit without an accepted record                           223
``HOLDING_FIRST``           busy holding register drops first   descriptor stored over a valid one                           8,631
``LATER_HELD_ONLY``         only a later held firing counts     held firing falls behind the window                          444,675
``DUPLICATE_IN_WINDOW``     duplicate only inside the window    new firing dropped as a duplicate                            5,618
``RECORD_STARTS_TIMEOUT``   a record of its own starts the      cover "slot with records retires with no later firing" not   7,601,602
                            missing-descriptor timeout          hit
=========================== =================================== ============================================================ =========

Each of these runs but the last fails within seconds. A cover is only known to be missed once the
whole state space has been explored, which takes 129 s for ``RECORD_STARTS_TIMEOUT``.

The pipeline model with ``FENCE = 1`` fails after about a hundred states with "return
bitmap differs from the accepted records". A fence of two cycles is therefore needed and, in
this model, enough.

``make model MURPHI_SET="NAME=false"`` reproduces any of these runs.

Findings and the rules they gave
--------------------------------

The fixes for R2, R3, R4, R11 and S1 of the design review hold, and each is needed,
because without it the models reach the failure the review describes. The models also
showed four places where the wording of a rule decides the outcome.

Precedence of the holding register. A firing that arrives while another is held must
be dropped before any other test. If the free-slot test comes first, a repeat of the
held sequence that arrives once the held firing's slot has been freed, but before the
holding register has drained, is stored there, and the held firing is then stored
over it. The RTL tests the holding register first.

A later firing. The timeout of a slot without a descriptor may start only once the
slot is the oldest and either a later firing has arrived, stored or held, or a record
of its own sequence has been accepted. If any held firing counts, a held firing
that has not yet taken its freed slot can start the timeout of its own slot once that
slot is the oldest, and the slot retires past it. With the timing of the plan the held
firing takes its slot in the cycle after the slot is freed, long before it can become
the oldest, so the pipeline model passes with the RTL's simpler test of the holding
register alone. A message between agents has no such bound, which is why the rule must
say "later".

A record of its own. Release 1.3 started the timeout of a slot without a descriptor only
on a later firing, so a sequence whose returns and closes had been accepted, but whose
firing never came, waited for as long as firing paused, and for ever after its own firing
was dropped. The timeout now also starts once a return or close of the sequence has been
accepted. A firing still in the holding register when its slot is the oldest has arrived,
though, so its records must not start the timeout of its empty slot. Where they did, the
slot retired past its held firing, and the held firing fell behind the window within a
million states. The RTL needs no such test, because its held firing takes its slot in the
cycle after the slot is freed. A sequence that retires on its own records can be the next
one to be fired, so ``base`` may stand one past the next firing, and the invariant allows
that step and no more.

Duplicates. A firing is a duplicate only when its slot is in the window (``d < 9``,
or ``d = 9`` with no retire running) and already holds a descriptor. During a retire
the slot at ``d = 9`` still holds the retiring firing's descriptor, so a test on
``d <= 9`` alone drops a new firing there as a duplicate. The table in pastel-ppf
interface (section Firing port) reads "``d <= 9``, slot already holds a firing" and
needs this narrowing. The RTL already tests the window.

Two decisions of the plan follow from the pipeline model. The squeeze checks each
entry against the epoch registered with its row, not the slot's current epoch, because
the epoch steps two edges after the last row address and may step before the last
row's data is checked. And a map set and a map clear of the same slot never meet,
because no write lands in the retiring slot once its header is loaded.

What the models leave out
-------------------------

- The message model has one row a slot and one write request in flight a port. Row
  order, skipped rows and two requests of one port in flight are in the pipeline
  model only.
- The pipeline model has one port. Ports have their own FIFOs, pipelines, banks and
  maps, so more ports add only their close bits to the retire. Two ports with two
  rows ran past five minutes.
- A bank entry whose map bit is clear is undefined, because the squeeze hides it.
  An old entry whose tag has come round again is therefore never read in the models.
- Timeouts expire at any step after they start, which covers every ``TIMEOUT`` but
  not the age pipeline of the RTL. The header register and the credits are one free
  choice a cycle.
- The RTL decides a held firing from its distance registered one cycle earlier. The
  pipeline model decides it from the registers of the same cycle.
- Descriptor contents, the counters, the squeeze, lanes and packer, resets and the
  FIFO flush are not modelled.
- Firings skip at most one sequence number, and a repeat is always of the last one.
- The pipeline model starts the timeout of a slot without a descriptor on a later firing
  only. Records of the slot's own start it in the message model alone.
- The models check the rules, not the RTL. The cases below carry the findings to the
  testbench.

Cases for the testbench
-----------------------

Each case is given at the block's own sizes. "Firings 100 to 109 stored" means ten
firings sent on consecutive cycles with no records, so that the window is full.

Held record during a retire (R2). Firings 100 to 109 stored. Port 3 sends a data
record of firing 110 with its end-of-firing bit set, which waits at the FIFO head
with ``d = 10``. Firing 110 is sent. It is held and forces the retire of 100, and
while that retire runs port 3's record has ``d = 9`` and still waits. Expect block 100
with status forced and no point from port 3, the record in block 110 once, and no
late count.

Write in flight at the retire (R3). Set ``TIMEOUT`` to a small value (for example 16).
Send firing 100, and on port 0 one data record of 100 whose arrival at the FIFO head
is swept over the twelve cycles around the expected timeout, one run for each offset.
In every run the record is either in block 100, with its bitmap bit set and counted in
the header, or counted in ``LATE_COUNT`` and absent. No point may be flagged invalid,
and the first block of the next firing of that slot must not contain it. The model's
counterexample with a one-cycle fence is: edge 1 firing 0 captured, edge 2 window
open and the record at the head, cycle 2 record accepted and timeout expired, edge 3
retire starts and the write is registered, cycle 3 header load, edge 4 the write
lands after the maps were read.

Held firing that needs two forced retires (R4). Send firing 100 and then firing 111.
Firing 111 is held with ``d = 11``, and two forced retires (100, then 101) are needed
before its slot, the one 101 used, is free. Expect block 100 forced, block 101 forced
with status descriptor missing and without the descriptor of 111, then block 111 with
its own descriptor. In the model (three slots) the same case is firing 0, then firing
4, and with a single forced retire firing 4 is stored in the slot of firing 1.

Pause in firing (S1). Send firing 100 and let it retire by timeout. Send nothing for
four ``TIMEOUT`` periods. Then send firing 101 with records on all ports. Expect no
retire during the pause, and block 101 with its descriptor and every record.

Close-only rows (R11). For each channel ``c`` from 0 to 14, port 5 sends a close-only
record on channel ``c`` followed in another firing by a return 0 record on channel
``c + 1``. Expect exactly one point for each return 0 record and none for a close-only
record, with bitmap bits only for the return 0 rows.

Repeat of a held firing. Firings 100 to 109 stored, then firing 110, which is held and
forces the retire of 100. Send firing 110 again, with another timestamp, once in each
run at each cycle from two cycles before to four cycles after the end of that retire.
Expect block 110 with the first timestamp, the repeat counted in ``FIRE_DROP_COUNT``,
and nothing stored twice.

Held firing and missing descriptors. Send firing 100, then firing 110 (a gap of nine),
so that firing 110 is held and forces the retire of 100. Then every port sends records
and closes for 101 to 110. Expect firing 110 stored as soon as the retire of 100 ends,
blocks 101 to 109 retired by timeout with status descriptor missing and with their
records, and block 110 with its descriptor, retired because every port closed it.

Returns of a dropped firing. Firings 100 to 111 on consecutive cycles. 100 to 109 are
stored, 110 is held and forces the retire of 100, and 111 comes while 110 is held and is
dropped. Every port then sends one to three returns for each of 101 to 111 and closes
each, except that one port leaves 111 open. Expect 101 to 110 retired on their closes, and
block 111 retired by its timeout with status descriptor missing and timed out and with
every return.

Returns of a firing that never comes. Firing 100, closed by every port and retired. Every
port then sends three returns and a close of 101, and firing 101 never comes. Expect
block 101 retired by its timeout with status descriptor missing and timed out and with
every return.

New firing at ``d = 9`` during a retire. Firings 100 to 109 stored. Let 100 retire
by timeout, and send firing 110 in one cycle of that retire, one run for each cycle.
Expect firing 110 held and stored after the retire, never dropped, with
``FIRE_DROP_COUNT`` unchanged.
