pastel-ppf interface
====================

pastel-ppf takes lidar return records from twelve receiver ports, puts them back
into firing order and sends them to the packet DMA as fixed 4,096-byte payloads of
32-bit points on a 256-bit AXI4-Stream. This document gives everything that can be
seen at the block's ports and registers, so that the block can be verified from it.
Sizes that follow from the sizing parameter ``LANES`` are given for ``LANES`` = 2, the
value set from the first synthesis (see the plan). The internal structure is described
in the plan.

Ports
-----

======================== === ======== =====================================================
port                     dir clock    meaning
======================== === ======== =====================================================
``rcv_data[575:0]``      in  rx_clk   record of port k in bits 48k+47 to 48k
``rcv_valid[11:0]``      in  rx_clk   port k offers a record
``rcv_ready[11:0]``      out rx_clk   port k accepts a record (registered)
``fire_valid``           in  core_clk one firing in this cycle
``fire_seq[11:0]``       in  core_clk firing sequence number
``fire_time[63:0]``      in  core_clk PTP timestamp of the firing
``fire_azimuth[15:0]``   in  core_clk azimuth of the firing
``st_tdata[255:0]``      out core_clk stream data, word 0 of a beat in bits 31 to 0
``st_tvalid``            out core_clk stream beat valid
``st_tlast``             out core_clk last beat of a payload
``st_tready``            in  core_clk DMA accepts a beat
``ahb_hsel``             in  hclk     AHB-Lite slave select
``ahb_haddr[11:0]``      in  hclk     byte address
``ahb_htrans[1:0]``      in  hclk     transfer type
``ahb_hwrite``           in  hclk     write
``ahb_hsize[2:0]``       in  hclk     transfer size
``ahb_hwdata[31:0]``     in  hclk     write data
``ahb_hready``           in  hclk     previous transfer finished on the bus
``ahb_hreadyout``        out hclk     this slave finishes its transfer
``ahb_hrdata[31:0]``     out hclk     read data
``ahb_hresp``            out hclk     error response
``wave_in_data[127:0]``  in  core_clk waveform bus from the receiver
``wave_in_valid``        in  core_clk waveform bus valid
``wave_out_data[127:0]`` out core_clk waveform bus to the DSP
``wave_out_valid``       out core_clk waveform bus valid
``scan_mode``            in  static   1 selects scan_clk and bypasses reset synchronizers
``scan_en``              in  scan_clk scan shift enable
``scan_in[23:0]``        in  scan_clk scan chain inputs
``scan_out[23:0]``       out scan_clk scan chain outputs
``core_clk``             in           108 MHz core clock
``core_rst_n``           in  async    core reset, active low
``rx_clk``               in           80 MHz receiver clock
``rx_rst_n``             in  async    receiver reset, active low
``hclk``                 in           50 MHz AHB clock
``hresetn``              in  hclk     AHB reset, active low, released synchronously to hclk
``scan_clk``             in           25 MHz scan clock
======================== === ======== =====================================================

In functional mode ``scan_mode`` and ``scan_en`` are 0. The three functional clocks are
mutually asynchronous. ``core_clk``, ``rx_clk`` and ``hclk`` must run whenever a reset is
asserted or released.

Receiver ports
--------------

Each port is a valid/ready interface on ``rx_clk``. A record is transferred at a rising
edge of ``rx_clk`` at which ``rcv_valid[k]`` and ``rcv_ready[k]`` are both high. The
receiver must hold the record stable while it offers it, and must not make
``rcv_valid`` depend on ``rcv_ready``. ``rcv_ready`` comes from a register and can fall
while a record is offered. With its FIFO drained, a port accepts one record every
``rx_clk`` cycle.

============== ====== ========================================================
field          bits   meaning
============== ====== ========================================================
sequence       47:36  firing sequence number, modulo 4096
channel        35:32  channel 0 to 15
return         31:30  return index 0 to 2, or 3 for a close-only record
range          29:13  raw range
intensity      12:5   raw intensity
flags          4:1    receiver flags, passed through
end-of-firing  0      the port has sent its last record of this firing
============== ====== ========================================================

A record with return 0 to 2 is a return. A record whose end-of-firing bit is set
closes its firing for its port. A record with return 3 carries no return. It closes
the firing when its end-of-firing bit is set and closes nothing otherwise. Either way
it goes through the window like any other record. It waits while it is ahead of the
window, and it is dropped and counted in ``LATE_COUNT`` when it is late. Its range,
intensity and flags are ignored.

Records of each port are handled in the order the port delivered them. If a port
sends two returns with the same firing, channel and return index, the later one
replaces the earlier one, and the point appears once. Records of different ports are
independent.

The window
~~~~~~~~~~

The block holds ten firings at a time. The window starts at ``base``, the oldest
firing not yet retired. For a record with sequence ``s`` the block takes
``d = (s - base) mod 4096``.

====================================== ==========================================================
case                                   outcome
====================================== ==========================================================
no firing since core reset             the record waits at the head of its port's FIFO
``d < 9``                              accepted
``d = 9`` and no retire is running     accepted
``d = 9`` while a retire is running    waits until the retire has ended
``10 <= d < 2048``                     waits at the head of its FIFO, ahead of the window
``d >= 2048``                          late: dropped and counted in ``LATE_COUNT``
====================================== ==========================================================

A record that waits blocks the records behind it in the same port. When a port's FIFO
is full, its ``rcv_ready`` is low. The base moves on by one when a retire starts, so a
record for the firing that is being retired is late from that cycle on. A record
accepted before the retire started is always part of that firing's block.

Firing port
-----------

The firing port has no ready. A firing is taken at every rising edge of ``core_clk``
at which ``fire_valid`` is high. Firings are expected with increasing sequence numbers
(gaps are allowed). For a firing with sequence ``f`` the block takes
``d = (f - base) mod 4096``.

The cases are tested in this order, and the first that matches decides:

============================================== ===============================================================
case                                           outcome
============================================== ===============================================================
first firing after core reset                  opens the window with ``base = f``
a firing while one is held                     dropped, counted in ``FIRE_DROP_COUNT``
``d >= 2048``                                  stale firing: dropped, counted in ``FIRE_DROP_COUNT``
``d < 9``, or ``d = 9`` with no retire running stored, or dropped as a duplicate (counted in ``FIRE_DROP_COUNT``) when its slot already holds a firing
``d >= 10``, or ``d = 9`` while a retire runs  held in a one-entry holding register, and the oldest firings are retired at once, one after another, until its slot is free. A firing among them that every port has closed, or whose timeout has expired, retires as such, and the others are retired by force
============================================== ===============================================================

While a retire runs, the slot at ``d = 9`` still holds the descriptor of the firing being
retired, so a firing at ``d = 9`` is held, not taken for a duplicate.

After ``core_rst_n`` rises, the first firing that can be taken is the one at the third
rising edge of ``core_clk`` (the release must meet the setup time of the reset
synchronizer). A firing at an earlier edge is ignored and not counted.

Retire
------

Firings retire strictly in sequence order. The oldest firing retires when one of these
holds:

- its firing has arrived and all twelve ports have closed it,
- its timeout has expired, which happens ``TIMEOUT`` to ``TIMEOUT`` + 4 cycles of
  ``core_clk`` after its start (``TIMEOUT`` values below 2 act as 2). The start is the
  firing's arrival. For a sequence whose firing never arrived, the start is the cycle
  at which it is the oldest and either a later firing has arrived (stored or held) or a
  record of it has been accepted (a return written or a close). A pause in firing
  therefore never retires a sequence of which nothing has arrived,
- a held firing needs its slot (forced retire).

A sequence whose firing never arrived is retired only by its timeout or by force.
Its block says that the descriptor is missing.

With the packer empty and ``st_tready`` high, the first beat of a block's header is
transferred at the 12th rising edge of ``core_clk`` after the edge at which its retire
starts. A retire by force starts at the third edge after the one that takes the forcing
firing.

The block of a firing holds every return accepted for it, once each. A retire by
timeout or by force happens whether or not the ports have closed the firing, and
records for it that arrive later are late.

Stream
------

The stream follows AXI4-Stream. A beat is transferred at a rising edge of ``core_clk``
at which ``st_tvalid`` and ``st_tready`` are high. Once ``st_tvalid`` is high it stays
high, with ``st_tdata`` and ``st_tlast`` unchanged, until the beat is transferred.
``st_tready`` may stay low for any time, and the block then waits without losing a beat.
Firings that come meanwhile are handled as the Firing port section says, so a long stall
can drop descriptors and make returns late, and the counters count them.
Words are 32 bits. Word ``i`` of a beat is ``st_tdata[32i+31:32i]``. Bytes go out in
order of increasing bit index, so byte 0 of a beat is ``st_tdata[7:0]``.

Payload
~~~~~~~

A payload is 128 beats, that is 1,024 words (4,096 bytes), and ``st_tlast`` is high on
its last beat only. Word ``w`` of a payload is word ``w mod 8`` of beat ``w / 8``.

=========== ==================================================================================
words       content
=========== ==================================================================================
0           payload count: 0 for the first payload after core reset, then +1 (wraps at 2^32)
1           bits 15:0, offset: the word index in this payload of the first block header or padding word. Bits 31:16 are 0
2           bits 15:0 ``LATE_COUNT``, bits 31:16 ``FIRE_DROP_COUNT``, as they stand when the beat is formed (saturated, as the registers)
3           bits 15:0 ``INVALID_COUNT`` as it stands when the beat is formed (saturated), bits 31:16 are 0
4 to 7      0
8 to 1022   blocks, then padding
1023        CRC-32 of words 0 to 1022 (bytes 0 to 4091)
=========== ==================================================================================

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final inversion), over the bytes in stream order. Word 1023 holds the CRC
value itself, so its byte 0 is the CRC's least significant byte. Over all 4,096 bytes
of a correct payload the CRC gives the usual residue 0xDEBB20E3 (before the final
inversion, 0x2144DF1C after it).

Blocks follow each other with no gap, and a block that does not fit continues at word
8 of the next payload.

Block
~~~~~

Each retired firing gives one block: a 24-word header followed by its points.

======= ============================================================================
word    content
======= ============================================================================
0       block marker 0x50504642
1       timestamp bits 31:0
2       timestamp bits 63:32
3       bits 11:0 sequence, bits 15:12 are 0, bits 31:16 azimuth
4       bits 9:0 point count, bits 23:10 are 0, bits 31:24 status
5 to 22 return bitmap, 576 bits, bit ``b`` in word ``5 + b / 32`` at bit ``b mod 32``
23      block count: 0 for the first block after core reset, then +1 (wraps at 2^32)
======= ============================================================================

Bit ``48p + r`` of the bitmap is set when port ``p`` has a point in row ``r``, where
``r = channel * 3 + return``. The point count is the number of set bits. The status
bits are:

===== =======================================================================
bit   meaning when set
===== =======================================================================
24    the descriptor is missing: timestamp and azimuth are 0
25    retired by its timeout, because not every port had closed it or its descriptor is missing
26    retired by force, to free a slot for a held firing, before it was closed or timed out
27-31 0
===== =======================================================================

The points follow the header in row order 0 to 47, and within a row in port order 0
to 11, one word for each set bit of the bitmap. A block with no points is its header
alone.

Point word
~~~~~~~~~~

====== ======================================================
bits   content
====== ======================================================
31:16  range in 2 mm units
15:8   reflectivity
7:4    flags of the record
3:2    return index
1      invalid: the bank entry was corrupt
0      0
====== ======================================================

The lanes compute, with ``range``, ``intensity`` and the configuration registers as
unsigned integers::

    range_2mm    = min(65535, (range * RANGE_SCALE) >> 16)
    i            = range_2mm >> 11                      (0 to 31)
    f            = range_2mm & 0x7FF
    g0           = GAIN[i]
    g1           = GAIN[min(i + 1, 31)]
    gain         = g0 + floor((g1 - g0) * f / 2048)     (signed difference)
    reflectivity = min(255, (intensity * gain) >> GAIN_SHIFT)

``gain`` always lies between ``g0`` and ``g1``. For example, with the default
configuration, range 1000 and intensity 77 give range_2mm 500, gain 256 and
reflectivity 77.

An invalid point can only come from a corrupted bank word. Its word is 0 except for
the return index and bit 1, so that the points still match the bitmap.

Padding and flush
~~~~~~~~~~~~~~~~~

A payload that has begun is closed early when nothing is left to send: no retire is
running, the last block is complete in the payload, and no point is on its way. After
``FLUSH_CYCLES`` cycles of ``core_clk`` in that state, the rest of the payload up to
word 1022 is filled with padding words 0x00000000, and the CRC and ``st_tlast``
follow. With ``st_tready`` high, the first beat that holds padding appears
``FLUSH_CYCLES`` + 5 cycles of core_clk after the beat before it was transferred. The
count restarts whenever the state ends, and it does not run while ``st_tready`` holds
the payload back, because a waiting beat counts as something left to send. A reader finds the blocks from the offset in word 1: the word there is either
a block marker or padding, and each block's length follows from its point count.

A payload has begun once its first beat has been formed. No payload begins while there
is nothing to put into it.

Throughput
~~~~~~~~~~

With ``st_tready`` high, the stream carries one beat a cycle. A block in which no row
holds more than ``min(LANES, 8)`` points is committed at one row a cycle, in 48 cycles.
A block with three returns on every channel of every port (576 points) takes
``ceil(576 / min(LANES, 8))`` cycles, 288 at 2 lanes and 72 at 8. The stream carries
eight points a beat, so more than 8 lanes shorten the commit but not the rate at the
stream. Back to back, each block also costs a few cycles between retires (the write
fence and the header hand-off) and, above 4 lanes, its 24 header words and its share of
the payload headers, CRC words and padding at the stream. The workload run of the
testbench measures the sustained rate.

The default ``TIMEOUT`` of 2,560 cycles is sized from the sustained rate of full
blocks: at 2 lanes ten full blocks take about 2,900 cycles, so a firing that a port
never closes is retired before the window fills at that rate.

The commit time of one block is measured at the stream on a block that starts while
the packer is empty and whose point count is a multiple of 8: take the beats from the
first that holds a point of the block to the last, count their cycles, and subtract
the number of words in those beats that are not points of the block (header, CRC and
payload header words), divided by 8 and rounded down.

Registers
---------

The registers are 32-bit words on AHB-Lite. Only word transfers (``ahb_hsize`` = 2) to
word-aligned addresses are supported. A transfer is taken when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Reads have no wait state. Unused bits
read 0 and ignore writes. Writes to read-only registers are ignored with an OKAY
response.

======= =================== ====== ========== =======================================================
address name                access reset      meaning
======= =================== ====== ========== =======================================================
0x000   ``ID``              RO     0x50504602 block identification; bits 7:0 are the revision
0x004   ``LANES``           RO     LANES      number of lanes
0x010   ``TIMEOUT``         RW     2560        bits 19:0, retire timeout in core_clk cycles, at least 2
0x014   ``FLUSH_CYCLES``    RW     512        bits 15:0, idle cycles before a payload is padded
0x018   ``RANGE_SCALE``     RW     0x8000     bits 15:0, range scale (unsigned, /65536)
0x01C   ``GAIN_SHIFT``      RW     8          bits 3:0, reflectivity shift
0x020   ``CFG_STATUS``      RO     0          bit 0, a configuration update is on its way to the core
0x040   ``LATE_COUNT``      RO     0          bits 15:0, late records dropped (saturates)
0x044   ``FIRE_DROP_COUNT`` RO     0          bits 15:0, firings dropped (saturates)
0x048   ``INVALID_COUNT``   RO     0          bits 15:0, invalid points, counted as they enter the lanes (saturates)
0x04C   ``TIMEOUT_COUNT``   RO     0          bits 15:0, blocks with status bit 25 (saturates)
0x050   ``FORCED_COUNT``    RO     0          bits 15:0, blocks with status bit 26 (saturates)
0x054   ``BLOCK_COUNT``     RO     0          bits 15:0, blocks started (wraps)
0x058   ``PAYLOAD_COUNT``   RO     0          bits 15:0, payloads started (wraps)
0x080   ``GAIN[0]``         RW     0x0100     bits 15:0, gain table entry 0
...     ...
0x0FC   ``GAIN[31]``        RW     0x0100     bits 15:0, gain table entry 31
======= =================== ====== ========== =======================================================

Any other address, any size other than a word, and any unaligned address give the
two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both
high), and the transfer has no effect.

The counters are cleared by the core reset, and by nothing else. The five error
counters, ``LATE_COUNT``, ``FIRE_DROP_COUNT``, ``INVALID_COUNT``, ``TIMEOUT_COUNT`` and
``FORCED_COUNT``, count up to 0xFFFF and then hold 0xFFFF until the core reset, so that a
monitor that reads them seldom sees a total since the core reset, or 0xFFFF if there
were more. A counter that can count more than one event in a cycle (``LATE_COUNT``
takes up to 12 late records a cycle, one a port, and ``INVALID_COUNT`` counts the invalid
entries of a row as the row enters the lanes, up to 12 at once) goes to 0xFFFF when its sum
would pass 0xFFFF: ``LATE_COUNT`` at 0xFFF5
with 12 late records in one cycle becomes 0xFFFF. ``BLOCK_COUNT`` and ``PAYLOAD_COUNT``
number blocks and payloads and wrap at 2^16, as the 32-bit block and payload counts of
the headers wrap at 2^32. Their register values are
copies that the core sends to the hclk side continually. A read returns a value that
was current at most 32 cycles of ``hclk`` before the read. The counter registers read
0 while the core is in reset, from at most 5 cycles of ``hclk`` after it has entered
reset, and for up to 8 cycles of ``hclk`` after ``hresetn`` rises, until the first copy
has arrived. ``hresetn`` clears these copies but not the counters.

Bits 7:0 of ``ID`` are the revision of the block: 0x01 for release 1.2 and 0x02 for
release 1.3, which makes the error counters saturate and is built in all layers. Bits 31:8
are 0x505046 in every revision.

Configuration updates
~~~~~~~~~~~~~~~~~~~~~

A write changes the register at once, and a read returns the written value. The core
uses copies of the writable registers, which the hclk side sends as one update. An
update starts after a write and reaches the core within 16 cycles of ``hclk``. A write
to a writable register that comes while an update is on its way gets wait states
(``ahb_hreadyout`` low) until that update has arrived, and is then carried by the next
one. The reset values sent after ``hresetn`` and the registers sent again after a core
reset are updates too, and a write waits while they are on their way. Writes wait at no
other time, and a core reset never makes a write wait. Reads, writes to read-only
registers and ERROR responses never wait. A write while the core is in reset goes to
the core with the whole configuration when the core leaves reset, and a write to a
read-only register starts no update.

``CFG_STATUS`` follows writes only. It reads 1 from the transfer after a write until the
update that carries the write has arrived. The reset values sent after ``hresetn`` and
the registers sent again after a core reset do not set it. After a write during a core
reset it reads 1 until the registers sent when the core leaves reset have arrived.

A record or firing that meets an update in the core may be handled with the old
or the new value: the order is free. To change the lane configuration for exact results,
write it while no block is in flight.

Pass-through bus
----------------

``wave_out_data`` and ``wave_out_valid`` are ``wave_in_data`` and ``wave_in_valid``
delayed by exactly two cycles of ``core_clk``. The data follows the input in every
cycle. ``wave_out_valid`` is 0 while the core is in reset. After ``core_rst_n`` rises,
``wave_out_valid`` stays 0 until the fourth rising edge of ``core_clk``, at which it takes
the ``wave_in_valid`` sampled at the third.

Resets
------

All three resets are active low. ``core_rst_n`` and ``rx_rst_n`` may be asserted at any
time and are released through synchronizers. ``hresetn`` is asserted at any time and
released synchronously to ``hclk``, as AMBA defines.

============== ================ ================================================================
reset          minimum length   effect when asserted alone
============== ================ ================================================================
``core_rst_n`` 32 core_clk      every ``rcv_ready`` falls at an edge of ``rx_clk`` within 3 cycles, and
               cycles (296 ns)  then the core enters reset: the window closes, firings, blocks in
                                flight and counters are lost, all twelve FIFOs are emptied,
                                ``st_tvalid`` falls at an edge of ``core_clk`` and a payload in progress
                                is abandoned without ``st_tlast``. The core takes the default
                                configuration, and the hclk side then sends it the registers again.
                                The AHB registers keep their values.
``rx_rst_n``   16 rx_clk        ``rcv_ready`` falls at once, and all twelve FIFOs are emptied,
               cycles (200 ns)  together with any record that the core has read from a FIFO but not
                                yet written. Firings, the window and records already written are
                                kept. Firings whose records were lost retire by timeout.
``hresetn``    2 hclk cycles    the registers take their reset values at the first edge of ``hclk`` at
                                which no update is on its way, and read as their reset values from
                                the first transfer after ``hresetn`` rises. ``hresetn`` never starts
                                or cuts short an update, so one on its way when ``hresetn`` falls
                                still arrives with the values it carried. The core keeps the
                                configuration it has until the reset values reach it through a
                                normal update, which starts after ``hresetn`` rises and reaches the
                                core within 16 cycles of ``hclk`` after ``hresetn`` rises. Blocks in
                                flight are not affected, except that they may use the new
                                configuration.
============== ================ ================================================================

The core enters its reset only once every ``rcv_ready`` is low, so no record is
accepted while the logic behind the ports is in reset. Records accepted before that
are lost with the FIFOs. Between ``core_rst_n`` falling and the core's reset (at most
3 cycles of ``rx_clk`` and 4 of ``core_clk``) the core still runs.

After the resets end:

- ``rcv_ready`` rises at the fourth rising edge of ``rx_clk`` after both sides of the
  FIFOs have left reset, and at the latest 8 cycles of ``rx_clk`` after the later of
  ``core_rst_n`` and ``rx_rst_n`` rises. The rx side leaves reset at the second edge of
  ``rx_clk`` after ``rx_rst_n`` rises, the core side at the third edge of ``core_clk``
  after the later of the two resets rises. A record offered from the release on is accepted at the
  first edge at which ``rcv_ready`` is high. Records wait in the FIFOs until the first
  firing.
- The first firing is taken at the third rising edge of ``core_clk`` after
  ``core_rst_n`` rises.
- An AHB transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken and
  completes normally.
- After a core reset the core uses the default configuration until the next update
  has arrived, within 40 cycles of ``hclk`` after ``core_rst_n`` rises.

When resets overlap, the block leaves reset as if the last one alone had been
released. Shorter pulses than the minimum lengths are not supported.

Scan
----

With ``scan_mode`` = 1 the three clocks are taken from ``scan_clk``, every clock gate is
open when ``scan_en`` is 1, and the reset synchronizers are bypassed so that
``core_rst_n`` and ``rx_rst_n`` have no effect. There are 24 scan chains from
``scan_in[k]`` to ``scan_out[k]``, each in one clock domain. In functional mode
``scan_out`` is 0.

Requests that meet
------------------

======================================================================================================= =================================================================================================
case                                                                                                    outcome
======================================================================================================= =================================================================================================
a record for the firing whose retire starts in the same cycle                                           accepted if its check came before the retire started, and then in the block; otherwise late
a record with ``d = 9`` while a retire runs                                                             waits, and is accepted in the first cycle after the retire ends
a firing while the window is full                                                                       held, and the oldest firings retire until its slot is free
a firing of a missing sequence taken at the edge before the one at which that sequence starts to retire stored, and its block carries its descriptor. From that edge on it is stale
a firing whose missing sequence has already started its timeout                                         stored, and the timeout keeps its earlier start
two firings in consecutive cycles                                                                       both handled in order
a firing while another is held                                                                          dropped and counted
the last close and the timeout of a firing in the same cycle                                            one retire, status bit 25 clear
two ports closing the same firing in one cycle                                                          both closes count
two ports setting map bits in one cycle                                                                 both set; every port has its own map
an AHB write to a configuration value the core is using                                                 the core takes the new value at some cycle; blocks in flight may use either value
an AHB read of a counter that changes                                                                   old or new value
an error counter at 0xFFFF that counts again                                                            holds 0xFFFF; the payload header carries 0xFFFF too
an error counter whose sum in one cycle would pass 0xFFFF                                               0xFFFF
a copy to the hclk side in transit while an error counter saturates                                     the read gives the old value or 0xFFFF, never a wrapped one
a core reset while an error counter holds 0xFFFF                                                        the counter is 0, and so is its header word in the next payload; the register reads 0
``hresetn`` alone while an error counter holds 0xFFFF                                                   the register reads 0 until the first copy has arrived, then 0xFFFF
``st_tready`` low when the flush time is reached                                                        no flush while a beat waits
a core reset while a record is offered                                                                  the record is either accepted before ``rcv_ready`` falls, and lost with the FIFO, or not accepted
a retire that could start in the cycle the previous one ends                                            it starts in that cycle
======================================================================================================= =================================================================================================
