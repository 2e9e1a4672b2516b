pastel-ppf plan
===============

pastel-ppf is one hardened level, ``pastel_ppf``, on sky130hd at 108 MHz. Records from
twelve receiver ports cross from ``rx_clk`` into the core through small FIFOs, are
written into twelve 512x32 SRAM reorder banks by slot, channel and return, and are read
back one row of all twelve banks at a time when their firing retires. The squeeze
drops the empty entries, the lanes turn the rest into points, and the packer frames
them into payloads on the stream. What is seen at the ports is specified in the
interface document. This plan describes the units, their interfaces, the clocks and
resets, the floorplan and the budgets.

Units
-----

================================== ========================= =============== ========================================================
instance                           module                    clock           job
================================== ========================= =============== ========================================================
``g_port[k].u_port``               ``port_front``            rx_clk, core    input register, 8-entry asynchronous FIFO, ``rcv_ready``
``g_port[k].u_ingress``            ``ingress_writer``        ingress region  window check, bank write, map set, close
``g_port[k].u_bank``               ``bank_ram``              ingress, commit SRAM, port 0 writes, port 1 reads, read capture
``u_maps``                         ``written_map``           ingress region  48-bit written map for each port and slot
``u_fire``                         ``firing_table``          ungated, commit firing capture, holding register, ten descriptors
``u_commit``                       ``commit_sched``          ungated, commit window, retire, timeouts, fence, row issue, header
``u_squeeze``                      ``squeeze``               commit region   compaction of each row, carry buffer
``g_lane[l].u_lane``               ``point_lane``            commit region   range scale, gain interpolation, reflectivity
``u_packer``                       ``packer``, ``crc32_256`` packer region   word FIFO, beat assembly, headers, CRC, output slice
``u_regs``                         ``ahb_regs``              hclk            AHB-Lite slave and registers
``u_cfg``                          ``cfg_sync``              hclk, ungated   configuration update and status snapshot crossings
``u_reset``                        ``reset_ctrl``            all             reset synchronizers and the FIFO reset handshake
``u_wave``                         ``wave_pipe``             ungated         two stages of the pass-through bus
``u_gate_*``                       ``clock_gate``            core            regional gates
``u_mux_core``, ``_rx``, ``_hclk`` ``clock_mux``                             scan clock selection
================================== ========================= =============== ========================================================

The kit cells sit behind wrappers: ``bank_ram`` holds the SRAM as ``u_sram``,
``clock_gate`` holds ``sky130_fd_sc_hd__sdlclkp_4`` as ``u_cell``, ``clock_mux`` holds
``sky130_fd_sc_hd__mux2_4`` as ``u_cell``. The synchronizers are ``sync_2ff`` (two
flip-flops, named ``stage_1`` and ``stage_2``) and ``reset_sync`` (two flip-flops with
asynchronous clear and a scan bypass).

Sizes live in ``pastel_pkg``: ``LANES`` (2 to 10), ``CARRY_ENTRIES``,
``SQUEEZE_ROUND_TRIP`` and ``LANE_STAGES``. ``LANES`` is 2. The RTL of release 1.2
synthesized to 87,672 cells at 2 lanes (87,684 instances with the twelve SRAMs) and release
1.3's to 87,917 (87,929 with the SRAMs), and the first synthesis
gave 116,729 at the planned 8, about 5,000 cells for each further pair of lanes, so 2
lanes come nearest the planned 83,000 cells, which the requirements make the rule. The
count is still about 4,700 cells over the plan, mostly in the written maps and the packer
(see the first synthesis run record).

Clocks and regions
------------------

``core_clk`` passes ``u_mux_core`` next to its pin at mid north, and the mux drives the
four taps side by side in the north strip just below it: the three regional gates, each a
``sky130_fd_sc_hd__sdlclkp_4`` whose test enable is ``scan_en``, and one ``clkbuf_16``
for the ungated branch. From this hub every register has a way along the bands and
columns that never turns back.

Each region's registers and SRAM clock pins are split by location into groups of at most
150, each within one band or column and about 500 um across, by halving a group across
its longer side until it fits. A sub-tap (``clkbuf_16``) at the middle of each group
drives leaf buffers (``clkbuf_16``), each for at most 24 registers within about 150 um,
so every register is two buffers from its branch. The sub-taps on one leg of the way
from the hub (one band or column, on one side of the turn into it) are taken four at a
time from the hub outwards, and a branch buffer at the nearest of each four drives short
chains to the others.

The ways from the hub to the branch buffers run on met3 and met4 under a rule of double
width and spacing, with a ``clkinv_16`` repeater at most every millimetre. Ways that
start alike share their repeaters, two ways at most to a repeater, so a corridor carries
one trunk for several branches. A branch buffer behind an odd number of inverters is an
inverter too. At the hub each way has a ``clkbuf_16`` head, and fan buffers of at most
six heads each sit between the tap and the heads, since a clock gate cannot drive them
all. Every net of the trunk is held to met3 and met4 by name, because the router took
met1 where met3 was full at the hub and the far ways then came out up to 0.6 ns late.

The sub-taps and leaf gates are lined up twice. At the clock tree step, delay cells
(``clkdlybuf4s50_2`` for about 0.96 ns, ``clkbuf_2`` for about 0.19 ns) ahead of the
earlier ones centre each group's window of arrivals on the latest sub-tap's, as the
placement estimates it. The routed trunk still comes out 0.2 to 0.65 ns later than that
estimate, more for the longer ways, so after detailed routing the same balance runs again
on the extracted routes at ss. It first takes the clock step's delay cells off every tap
that they make later than the latest tap without any, so that this tap sets the target.
The target is the middle of the latest window in each domain, taken once, and a tap that
a fine cell took more than about 0.05 ns past it gives that cell back in the next round. Three rounds, each placed, routed and extracted
again, the last of which only gives cells back, leave every core_clk sink between 4.07
and 4.34 ns at ss and every rx_clk sink between 3.19 and 3.45 ns (run 15). Only the taps behind the core_clk and rx_clk muxes are
balanced, each domain on its own.

The regional gates sit right behind the core_clk mux, so a path from a register on the
ungated branch to one behind a gate shares only the mux and the pin with its capture
clock, and at ss it carries the on-chip variation of a 4 ns insertion on both sides: about
0.4 ns, against 0.04 ns given back for the shared part. The commit scheduler's retire paths
(from ``retire_slot_q`` on the ungated branch to the row counts and the finished marker
behind the commit gate) missed setup there by 0.26 ns at sign-off, with over 1.5 ns in hand
on every path that their end registers launch. After the first functional ECO rounds the
flow therefore gives each core_clk register whose input still misses setup a later clock
(``flow/clock_skew.tcl``): a chain of ``clkbuf_4`` cells, about 0.19 ns each at ss, between
its leaf net and its clock pin, shared by the neighbours on the same leaf that want as many
steps, at most four registers a chain, so that the clock pins' slew stays under sign-off's
limit. A register gets at most what it misses plus
0.1 ns and at most 0.6 ns, and only so much that every path it launches keeps 0.3 ns of
setup, hold into it keeps the hold margin at ff, and its clock stays within 4.4 ns at ss
and within 0.45 ns of its region's earliest sink and 0.55 ns of the domain's, inside the
clock report's targets. The same rounds then run again, and mend the hold that the later
clocks took.

The place-and-route tool's own extraction reads the retire paths later than the extraction
that sign-off runs, and the chains' cells took 0.27 ns on average and up to 0.39 ns, so on
the parasitics that sign-off's rules give, the commit region's latest sink came 0.18 ns past
the region's skew target (run 27). A last ECO stage (``flow/route_final.tcl`` with
``flow/clock_final.tcl``) therefore times the filled layout on parasitics extracted as
sign-off extracts them, in the functional mode as sign-off holds it. Every core_clk sink is
bounded by the clock report's targets, 0.02 ns inside: at most 4.5 ns at ss, 0.5 ns after
its region's earliest sink and 0.6 ns after the domain's. A chain whose registers pass their
bounds is taken out, and each register that then misses 0.03 ns of setup, or missed it
before, gets one ``clkbuf_2`` of its own into its clock pin (taken as 0.24 ns) where its bound,
the paths it launches and its hold allow. A register that launches ten or more ends short of
0.03 ns takes its clock from the net ahead of its leaf cell through a ``clkbuf_2`` of its own,
within the spreads below the latest sinks (the four ``retire_slot_q`` registers come at 3.99
ns rather than 4.08). After routing and a new extraction, a cell that still puts its register
past the bound is taken out; each other skew cell whose registers still miss 0.03 ns takes the
cell of a short list (``clkbuf_1``, ``clkbuf_2``, ``clkdlybuf4s15_2``, ``clkdlybuf4s18_2``,
``clkdlybuf4s25_2``) that serves them best within the bounds, and each register whose output
misses it takes the size of its own family that serves it best (a swap keeps the pins, so the
extracted parasitics stand and every trial is timed in full). Setup is then repaired by sizing
alone (new nets would be timed on estimates of the crowded global routes), a driver that the
sizing made smaller and that breaks a slew limit takes its old cell again, and hold is repaired
by padding. Once that is routed and extracted, the driver of each net over a slew or
capacitance limit takes the smallest larger size that clears it, and the rows are filled
again. In the commit region the binding target is the region's skew: its earliest sink is an
SRAM clock pin at 3.93 ns, so no sink there may come after about 4.41 ns. The clock report
reads the same parasitics (the hand-off's).

rx_clk is built the same way, with its mux in the west band as the tap, halfway up the
column of port fronts. hclk keeps a tree from the tree builder, since its 702 registers
sit together at the north edge. The two reset synchronizers and the ``scan_mode`` net
reach their loads through trees of the same kind, with a leaf buffer for at most 60
loads within about 300 um and repeaters every 500 um, since these nets are timed as
signals.

============================ ======================================================================
branch                       contents
============================ ======================================================================
``u_gate_ingress``           port fronts' read sides, ingress writers, written maps, bank ``clk0``
``u_gate_commit``            descriptor storage, commit row issue and header register, bank ``clk1`` and read capture, squeeze, lanes
``u_gate_packer``            packer, CRC, output slice
ungated branch               region enables, window and retire state, close bits, firing capture and holding register, configuration copies, synchronizers, ``wave_pipe``
============================ ======================================================================

Each region enable is a register on the ungated branch, ``enable_q <= wake``, so the
gate opens for the edge after the one at which ``wake`` was seen. ``wake`` of a region
is the OR of the ``busy`` outputs of its own units and of every event that will reach
it in the next cycle. Two rules keep gating invisible:

- A unit's ``busy`` is high whenever any of its registers can change at the next edge,
  and whenever one of its outputs that another unit samples (a valid, a pulse or a
  request) is high. A unit whose ``busy`` is low keeps every register.
- A request from the ungated branch into a region is launched from a register that the
  region's ``wake`` already included in the cycle before, for example ``retire_active``.

Synthesis adds leaf gates (the same cell) below the regional gates for register groups
that share an enable, and the tree builder gives each its own tree. ``scan_clk`` reaches
the three muxes from the south edge. Delay cells ahead of the earlier muxes line up the
middles of the three trees' windows in shift mode, so that the crossings are paths of one
clock that meet hold.

Resets
------

``u_reset`` holds every reset synchronizer and the FIFO reset handshake.

- ``rx_rst_n`` resets the rx_clk logic at once (``rx_rst_int_n``, asserted
  asynchronously, released after two rx_clk edges). The receiver shares this reset,
  so ``rcv_ready`` may fall asynchronously with it.
- ``hresetn`` goes straight to the reset of the hclk flip-flops, ORed with
  ``scan_mode``. Its release is timed as an hclk input. The configuration registers
  and the update request with its synchronizer in ``u_cfg`` have no reset, so
  ``hresetn`` never starts or cuts short a copy. It sets ``defaults_due`` instead, and
  the registers load their reset values at every hclk edge at which that flag is set
  and no update is open. The flag clears at the first such edge after ``hresetn``
  rises, and the update that sends the reset values starts at the next edge if the
  core is running. While the flag is set, reads of the configuration registers return
  the reset values and writes to them wait.
- ``flush_request = !(core_rst_n && rx_rst_n)`` is synchronized into both clocks. In
  rx_clk it gives ``rx_flush``, which clears every ``rcv_ready`` at the next edge. One
  edge later the rx side reports ``rx_stopped``. In core_clk it gives ``core_flush``,
  which stops FIFO reads and empties the ingress writers' head registers, and the core
  side reports ``core_stopped``. Each side clears its FIFO pointers (``rx_clear``,
  ``core_clear``) only once it has seen, through a synchronizer, that the other side
  has stopped. A pointer never jumps while the other side reads it.
- The core's own reset ``core_rst_int_n`` is asserted at a core_clk edge once
  ``core_rst_n`` is low and ``rx_stopped`` has been seen, so every ``rcv_ready`` is
  already low, and it is released two edges after ``core_rst_n`` rises. While
  ``rx_rst_n`` is low, ``rx_stopped`` is 1 from its reset.
- Both sides leave the flush two edges after ``flush_request`` falls. ``rcv_ready``
  rises only once the rx side has seen that the core side has left the flush.

The handshake takes at most 3 rx_clk and 4 core_clk cycles each way, so the minimum
lengths in the interface (32 core_clk cycles, 16 rx_clk cycles) leave it a factor of
two. In shift mode (``scan_mode`` = 1) every synchronizer output is held inactive.

Internal interfaces
-------------------

All signals are active high unless named ``_n``. "Registered" means the signal is a
flip-flop output. A bus of all ports is flattened with port ``p`` at bits
``[W*p +: W]``.

Port front to ingress writer (ingress region)
  ``fifo_valid`` (head word present, 0 during ``core_flush``), ``fifo_data[47:0]`` (head
  record, qualified by ``fifo_valid``), ``fifo_pop`` (the ingress writer takes the head
  at this edge; only while ``fifo_valid``).

Ingress writer to bank, written map and commit (all registered, in the ingress region)
  ``wr_en``, ``wr_addr[8:0]``, ``wr_data[31:0]`` straight to the SRAM's port 0, which
  samples them at the next edge. ``set_valid``, ``set_slot[3:0]``, ``set_row[5:0]`` to
  ``u_maps``. ``close_valid``, ``close_slot[3:0]`` to ``u_commit`` and ``u_maps``. ``late_drop`` (one
  late record in this cycle). ``busy``.

  A record in the head register is checked in cycle ``c`` against the registered window
  state (``window_open``, ``base``, ``base_slot``, ``retire_active``,
  ``slot_epoch[19:0]``). The write, map set and close are registered at edge ``c+1``
  and land (SRAM input registers, map bits, close bits) at edge ``c+2``. The bank word
  is ``{epoch, flags, intensity, range, 1'b0}`` at address ``slot * 48 + channel * 3 +
  return``.

Commit to written maps
  ``clear_valid``, ``clear_slot[3:0]`` (registered, ungated, clears the twelve maps of a
  slot at the next ingress edge) and ``rd_slot[3:0]``, with ``rd_map[575:0]`` back
  (bit ``48p + r``). A set and a clear of the same bit cannot meet, because a slot is
  out of the window while it is read and cleared.

Firing table
  ``u_fire`` registers the firing port on the ungated branch. ``u_commit`` decides in
  the next cycle whether the captured firing is stored, held or dropped, and tells
  ``u_fire`` which slot to write and from where (capture or holding register). The
  descriptor storage (timestamp, azimuth, sequence for each slot) is read by slot.

Commit to banks and squeeze (registered, commit region)
  ``rd_en``, ``rd_addr[8:0]`` to all twelve banks. With them, to the squeeze:
  ``row_valid``, ``row_mask[11:0]`` (the row's map bits), ``row_epoch[1:0]``,
  ``row_return[1:0]`` (row mod 3), ``row_last`` (last row of the block). The SRAM
  samples the address at the next edge, gives the data after the falling edge, and
  ``bank_ram`` captures it at the edge after that, so the bank data
  (``bank_data[383:0]``) reaches the squeeze two cycles after ``rd_en``. The squeeze
  delays the side band by two cycles to match.

Credits
  The commit holds a credit count of ``CARRY_ENTRIES``. A row is issued only when its
  exact entry count (the popcount of its mask) is at most the credit count, and rows
  with no entry are skipped. The squeeze returns ``credit_return[3:0]``, registered,
  for the entries that left its carry buffer for the lanes. ``CARRY_ENTRIES =
  LANES * SQUEEZE_ROUND_TRIP + 11``, where the round trip is counted from the cycle a
  row is issued to the cycle its credits are usable again, so that one row a cycle is
  sustained and a full row of 12 always fits.

Squeeze to lanes
  ``lane_valid[LANES-1:0]`` (contiguous from lane 0) and ``lane_entry[32*LANES-1:0]``,
  registered, each entry ``{range[16:0], intensity[7:0], flags[3:0], return[1:0],
  invalid}``. The lanes take the group at an edge at which ``advance`` is high. A group
  never holds entries of two blocks. Entries go out in the order they were merged, so
  points leave row by row and within a row in port order.

Lanes
  ``point_lane`` is a pipeline of ``LANE_STAGES`` stages whose stages all move at an
  edge at which ``advance`` is high and all hold otherwise. Its output ``out_valid``,
  ``out_word[31:0]`` is registered.

Lanes to packer
  ``pt_valid[LANES-1:0]``, ``pt_word[32*LANES-1:0]`` from the lanes' outputs, and
  ``advance`` back, computed by the packer from its registered state. While
  ``advance`` is high the packer takes every valid word.

Commit to packer (block header)
  ``hdr_valid`` with ``hdr_time[63:0]``, ``hdr_azimuth[15:0]``, ``hdr_seq[11:0]``,
  ``hdr_count[9:0]``, ``hdr_status[2:0]`` (missing, timeout, forced) and
  ``hdr_bitmap[575:0]``, held in the commit's header register until ``hdr_ack``. The
  packer pulses ``hdr_ack`` once it has copied the 24 header words into its word FIFO.

Packer side band
  ``upstream_idle`` from the top: no retire running, no header waiting, squeeze, lanes
  and credits all empty. The counters for payload words 2 and 3.

Configuration and status (ungated, from ``u_cfg``)
  ``cfg_timeout[19:0]``, ``cfg_flush_cycles[15:0]``, ``cfg_range_scale[15:0]``,
  ``cfg_gain_shift[3:0]``, ``cfg_gain[511:0]`` (entry ``i`` at ``[16i +: 16]``), all
  registered copies. The status counters go the other way as 16-bit buses. On the hclk
  side a write to a configuration register is held while an update that the hclk side
  started is open (``update_busy``) and while ``defaults_due`` is set (see Resets), and
  at no other time. A core reset clears the acknowledge and so parts it from the
  request, but it starts no update and never holds a write.

Window, retire and fence
------------------------

The window state lives on the ungated branch in ``u_commit``: ``window_open``,
``base``, ``base_slot``, ``retire_active``, the retiring slot, ten 2-bit epochs, the
close bits (twelve ports by ten slots) and the descriptor valid bits. The written maps
keep a record flag for each slot (``slot_recorded``), set by a return written into the
slot or a close of it, and cleared with the slot, and the commit scheduler reads the ten
flags. They sit in the maps, which decode each port's set and close for each slot
already, because the ports' lines into the scheduler drew its timestamp logic to the
west band.

Each slot keeps the timeout stamp of its first start until its retire ends. A stored
firing starts its slot with the cycle of its capture. The oldest slot without a
descriptor starts in the first cycle in which a later firing is stored or held, or in
which its record flag is set, because a record accepted for a sequence shows that it
was fired. A firing stored after that start keeps it.

A retire of the oldest slot starts at an edge ``T``: ``base`` and ``base_slot`` step,
``retire_active`` rises and the retiring slot is remembered with its status. The
commit reads the written maps of the slot and issues its first row no earlier than
edge ``T+2``, because a record checked in cycle ``T-1`` with the old base lands at
edge ``T+1`` (the write fence). It builds the header from the maps and the descriptor
and loads the header register when that is free. It then issues the rows with entries
in order, on credits. The retire ends two edges after the last row's address was
registered, when the SRAMs have sampled it: the slot's epoch steps, its maps, close
bits and descriptor valid bit clear, and ``retire_active`` falls. A slot with no
entries ends right after its header is loaded.

The Murphi models check these rules (see the model document).

Floorplan
---------

Two blocks of six SRAMs (683.1 x 416.54 um each) fill the core, three columns wide. The
north block is mirrored (MX) and the south block is not, so every bank's read edge
faces the centre band or the channel between its two rows. Bank k belongs to port k,
and ports 0 to 11 come in along the west edge from north to south. The port fronts sit
in the west band and the output slice in the east band. The centre band holds the
commit, the written maps, the squeeze, the lanes and the packer, with the two
``wave_pipe`` stages at its west and east ends.

Each bank keeps a halo of 45 um on every side that no cell may use, so that the wires
into its pins and along its edges have room; the column gaps are two halos (90 um) wide
and carry wires alone. Each bank's read capture register (``u_bank/rd_data``) and its
ingress writer's output registers (``wr_data_q``, ``wr_addr_q`` bits 0 and 1) are fixed
in the first rows beyond the halo, level with their SRAM pins, before the first global
placement. The capture then keeps its half-period path short, the ingress writer is
drawn to its bank's write corner, and the squeeze to the read edges.

The first global placement starts from a seed: the registers' places in the first global
placement of release 1.3's RTL (the RTL of run 18, before the three mends), which the flow
makes from that RTL in a build of its own (``make place-seed``). Every register of the design
whose name is in the seed starts at its seed place, the other cells start among their placed
neighbours, and the placement goes on incrementally from there. Synthesis numbers its gates anew
in every module with each change of the RTL, unchanged modules included, and without the seed
the global placer put the squeeze, the lanes, the configuration copies and the register file
at the west or the east end of the die from one netlist to the next; with it the units keep
release 1.3's arrangement: the squeeze in the east band beside the south block, the lanes in the
east band, the configuration copies and the register file in the north strip's east end, and the
packer in the centre band's east end.

Not every SRAM pin lies on its port's edge. The read address bits 7 and 8 sit on the
write edge, and the write port's ``clk0``, ``csb0``, ``web0`` and address bits 2 to 8, like
the read port's address bits 2 to 6 and ``csb1``, sit on the side edges, which face the
column gaps and the bands. Their wires run through the halos to the strip or channel at
the nearest corner.

The starting utilization is counted, as the specification counts it, over the area
outside the banks and their halos. The bands are set at their proportions and scaled
together until the cells, counted at their scan twins' area, fill 55% of that area. The
figures below are after the bands are snapped to the row and site grid:

=============================== =========
band                            height or width after scaling (um)
=============================== =========
west band (port fronts)         223.56
east band (output slice)        167.44
north strip (row 0 write edge)  111.52
channels between rows           122.40
centre band                     446.08
south strip (row 3 write edge)  89.76
=============================== =========

The core is 2,620.16 x 2,559.52 um and the die 2,640.40 x 2,581.28 um (6.82 mm2, aspect
1.02), with 1,105,575 um2 of cells at 55.1% of the area outside the banks and halos. The
first floorplan, with 10 um halos, 60 um column gaps that cells could use and a centre
band of 228 um, came out at 5.80 mm2 and left the global route 102,223 over capacity;
the record of the first sign-off runs gives the congestion map and its causes.

=========== ==========================================================
edge        pins
=========== ==========================================================
west        ``rcv_*`` ports 0 (north) to 11 (south), ``rx_clk``, ``rx_rst_n``, ``wave_in_*``
east        ``st_*``, ``wave_out_*``
north       ``ahb_*``, ``hclk``, ``hresetn``, ``fire_*``, ``core_clk`` (middle), ``core_rst_n``
south       ``scan_*``, ``scan_clk``
=========== ==========================================================

Signals use met1 to met4. met5 belongs to the SoC grid. The block's supply straps on it
are laid at the grid's own pitch and width (3.2 um wide, VDD and VSS alternating, each net
every 54.4 um, the first VSS strap 13.6 um above the core's lower edge), so they lie under
the SoC's straps, and they reach each SRAM's ``vccd1`` and ``vssd1`` rings through via4.

Spare cells
-----------

The next change to the block is expected to be a small functional fix in metal only, and
such a fix lands where the block's control and status live: the register file and its core
copies, the error and status counters, and the control of the commit scheduler and the
packer. The base layers therefore carry spare cells in two kinds of cluster. Clusters of
logic gates stand beside each of those groups of registers, and a coarse grid of general
clusters covers the rest of the die.

The groups are sized from release 1.3's saturating counters, which were first made as a fix
in metal only on release 1.2's spare grid and did not close there (the metal-fix record). A
new load on a weak counter bit reaches only 150 to 250 um within the slew limit at ss, and
that fix needed about 20 logic gates within 80 um of each of the late, fire drop and invalid
counts and about 14 inputs of AND-capable gates beside each of the timeout and forced counts.
Release 1.2's grid held two clusters of ten logic gates within 110 um of those counts.
``flow/spare_groups.tsv`` names the groups by their registers and gives, for every register
of a group, the spare gates that must stand within the group's radius:

=============================== ================================================== ====== ==========================================
group                           registers                                          radius minimum within the radius
=============================== ================================================== ====== ==========================================
``late`` to ``forced``          each error counter with its flag, a group each:    80 um  20 logic gates, 6 of them inverters, 4 or2
                                ``late``, ``drop``, ``invalid``, ``timeout`` and          or mux2, and 7 and2 or nand2
                                ``forced``
``status``                      the status snapshot in ``u_cfg``, the block and    120 um 12 logic gates, 3 inverters, 4 and2 or
                                payload counts                                            nand2, 2 or2 or nor2, 1 mux2
``registers``                   ``u_regs`` and the configuration copies in         150 um as ``status``
                                ``u_cfg``
``commit``                      the commit scheduler's retire, row, hold, store    120 um as ``status``
                                and header control
``packer``                      the packer's beat, block, CRC, FIFO pointer and    120 um as ``status``
                                output slice control
=============================== ================================================== ====== ==========================================

Logic gates are all spare gates but the buffers. The radius is a straight line from the
register's centre, and a patch wire runs in x and y, so it can be up to 1.41 times as long:
113 um within 80 um, which keeps the counters' fix within the weak bits' reach, and up to
212 um within 150 um. The register file spreads over some 600 um, so its radius is larger.
The minimums of the groups other than the counters are a first sizing, for a fix of a few
gates, and no fix there has been worked through them. Every spare flip-flop is on
``core_clk``, so a change in the register file that needs a new ``hclk`` register cannot be
made in metal on these base layers. A cluster beside a group takes what the counters' fix
used, with a stronger buffer for a longer wire and a reset flip-flop for a flag:

=================== ===== =================== =====
cell                count cell                count
=================== ===== =================== =====
``conb_1``          1     ``nor2_2``          2
``inv_2``           3     ``and2_2``          2
``buf_2``           1     ``or2_2``           1
``buf_4``           1     ``mux2_2``          1
``nand2_2``         3     ``sdfrtp_1``        1
=================== ===== =================== =====

A group cluster takes 16 cells and 122.6 um2. A general cluster holds what a fix of a few
gates and a register needs:

=================== ===== ============================================================
cell                count use
=================== ===== ============================================================
``conb_1``          1     tie cell, its ``LO`` on every data input, ``HI`` on reset and set
``inv_2``           2     inverters
``buf_2``           2     buffers, also for a longer patch wire
``nand2_2``         2
``nor2_2``          2
``and2_2``          1
``or2_2``           1
``xor2_2``          1
``mux2_2``          1     also the hold loop of a spare flip-flop
``sdfxtp_1``        1     flip-flop with scan, as most of the design's registers
``sdfrtp_1``        1     flip-flop with scan and reset
``sdfstp_1``        1     flip-flop with scan and set
=================== ===== ============================================================

A general cluster takes 16 cells and 178.9 um2. The clusters are placed after the global
placement, as the flow's notes on engineering changes advise. ``flow/spares.tcl`` finds the
standard-cell areas from the rows and the bank boxes (the north and south strips, the two
channels and the centre band across the core's whole width, and the west and east bands
between the bank rows) and cuts each into equal pieces no larger than 320 um either way, with a general cluster at the middle of each piece, so that no point
of an area is more than 230 um from one. A fix outside the groups may need a spare buffer
on its way, and one that needs more than that is made in all layers. The script then takes
the groups in turn. While a register
of a group has fewer spare gates of a kind within the group's radius, less 20 um for
legalisation, than the minimum asks, a group cluster goes to the middle of the registers
near it that lack them. Registers that the global placement left over a bank's blockage
count at the nearest point of a standard-cell area, where legalisation puts them.

Every input is tied to the cluster's own tie cell and every output is left open. The
gates and tie cells are held from repair from the start, and every cell of a cluster is
fixed where the first legalisation puts it, so that the later ones move the logic around
the clusters and not the spares out of them. The flip-flops are left free
until the tree is built, since the tree builder cannot move a held cell, and are held
after it. Their clock pins hang on the ungated ``core_clk`` branch, so they are balanced
like every other register and a fix can use them in any region; a fix inside a gated
region takes the register's whole enable (the region's and any leaf gate's) into the mux
ahead of ``D``. ``SCE`` and ``SCD`` are tied low and
the spares are in no scan chain, so a spare flip-flop that a fix puts to use is not
scan-tested unless the fix also stitches it in.

The floorplan check fails where a cluster lacks a cell, an input is not tied to its own
cluster, an output drives a net, a cell has no cluster within 230 um or a register of a
group has fewer spare gates within its radius than the table asks. ``make spare-reach``
writes the spare gates within reach of each group by kind on the routed layout
(``runs/spare_reach.txt``) and fails where a group misses its minimum, and ``make signoff``
runs it. A gate counts for every group within reach of it, so the minimums of neighbouring
groups are not added up. On sign-off run 18's layout, 219 logic gates (52 inverters, 51
``nand2``, 34 ``and2``, 38 ``nor2``, 20 ``or2``, 20 ``mux2`` and 4 ``xor2``) and 36 buffers stand
within 80 um of one or more of the five counters' 85 registers, against the 100 logic gates
that their metal-only fix took from release 1.2's grid.

Spare budget
~~~~~~~~~~~~

=================================== ===================================================
item                                release 1.3
=================================== ===================================================
general clusters                    70, 1,120 cells, 12,525 um2
group clusters                      49, 784 cells, 6,008 um2
all spare cells                     1,904 cells (2.2% of the 87,917 synthesized), 18,533 um2
                                    (1.7% of the cell area with scan)
utilization                         0.9 points of the area outside the banks and halos
spare flip-flops                    259 on the ungated ``core_clk`` branch (270 in release 1.2)
=================================== ===================================================

The spare flip-flops hang on the ungated branch, which has 2,149 sinks in run 18 (2,156 in
run 15), and 87.2% of the core_clk flip-flops stay behind the regional gates, as in run 15
(at least 85%). Their clock power was not measured apart in this release; release 1.2's 270
spare flip-flops cost about 7 mW (the spare cell record), and there are 11 fewer now.

Release 1.3
-----------

Release 1.3 makes the five error counters saturate and raises the revision in ``ID``.
It was first made as a change in metal only on the spare cells of release 1.2's base
layers, and five versions of that fix missed setup at ss or the slew limit, for want of
spare gates within reach of the counters (the metal-fix record). Release 1.3 is therefore
built in all layers from ``rtl/``, with the spare plan above.

Each counter keeps a flag register that is set as it reaches all ones (for the late and
invalid counts, as bits 15 to 4 do), so that the wide compare runs a cycle ahead of its use
and off the adder's path. The late count adds at most 12 a cycle (one a port) and the invalid
count at most 12 (the entries of a row), below 16, so bits 15 to 4 step by at most one:

=================================== ==========================================================================
counter                             saturation
=================================== ==========================================================================
the three counters that add one     the flag is set as the count steps from 0xFFFE to 0xFFFF (a compare of 16
                                    bits with the enable), and the enable is stopped while the flag is set
``LATE_COUNT``, ``INVALID_COUNT``   the flag is set as bits 15 to 4 step from 0xFFE to 0xFFF; while it is
                                    set, bits 15 to 4 hold, and bits 3 to 0 are set when the carry out of
                                    bit 3 comes
``ID``                              bits 7 to 0 read 0x02
=================================== ==========================================================================

The flags are ordinary registers of the synthesis, in the scan chains. The record's attempt
B held, a cycle late, whether the upper bits were all ones, which takes the wide compare off
every path that the metal fix had to build far from its loads. Synthesized in place, the
flag structure already keeps the compare one register ahead of the adder, and the counters'
paths are not among the worst at any stage (the all-layers record), so the flag structure
was kept, with its proofs (``make proofs``: the bounds, the flags and the exact next value of
each counter, by k-induction from the core reset).

Budgets
-------

=================================== ==================================================================
path                                budget at ss, 1.60 V, 100 C, 5% OCV
=================================== ==================================================================
register to register, core_clk      9.259 - 0.28 = 8.98 ns, less clock-to-output, setup and skew: about five full-adder or mux4 levels of 1.2 ns, four on paths that cross a bank row
bank read                           half a period from the falling edge, less the SRAM's access time with its 10% derate
region enable                       one period less the gate's lead over its leaves (about 3.5 ns, the gate being next to the mux)
``wave_in`` to stage 1              9.259 - 4.2 - 0.28 = 4.78 ns, so stage 1 sits at the west edge
stage 1 to stage 2                  a full period across the core
``st_*`` in and out                 9.259 - 4.6 - 0.28 = 4.38 ns, so the output slice sits at the east edge
``rcv_*`` in and out                12.5 - 5.0 - 0.38 = 7.12 ns
``fire_*`` in                       9.259 - 4.0 - 0.28 = 4.98 ns to the capture register
``ahb_*`` in and out                20 - 11 - 0.6 = 8.4 ns
core_clk insertion                  4.5 ns from the pin to the farthest leaf, derived below
=================================== ==================================================================

Clock insertion
~~~~~~~~~~~~~~~

The farthest ``core_clk`` registers lie about 3.7 mm of trunk from the hub, at the
south-west and south-east corners. The budget below follows that way stage by stage at ss,
from the kit's slow tables for each cell at the load it drives. One millimetre of the
trunk's double-width met3 and met4 has about 0.2 pF and, with its vias, 200 to 400 ohm in
the extraction, so the wire itself adds only 0.02 to 0.06 ns a step. The time goes into
the cells, and a ``clkinv_16`` drives a step in about 0.37 ns where a ``clkbuf_16`` takes
0.55 to 0.6 ns at the slew it sees there.

================================= ============================ ============ ==========
stage                             cell and load                kit ss (ns)  budget (ns)
================================= ============================ ============ ==========
pin and clock mux                 ``mux2_4``, four taps        0.44 to 0.62 0.50
regional gate                     ``sdlclkp_4``, its fans      0.49 to 0.54 0.55
fan                               ``clkbuf_16``, six heads     0.38 to 0.41 0.40
head and first millimetre         ``clkbuf_16``, 0.26 pF       0.48 to 0.52 0.50
three repeaters                   ``clkinv_16``, 0.25 pF each  0.37         1.15
branch buffer                     ``clkbuf_16``, 0.1 pF        0.42 to 0.44 0.45
wires between the stages                                                    0.25
sub-tap                           ``clkbuf_16``, its leaves    0.33 to 0.35 0.35
leaf                              ``clkbuf_16``, 24 registers  0.34 to 0.36 0.35
================================= ============================ ============ ==========

This adds up to 4.5 ns for the farthest way, with no delay cell on it, so the delay
cells that balance the nearer sub-taps must stay below the latest one's arrival. Run 15
reaches 4.36 ns on this way at ss, and the routed balance puts no cell on it. rx_clk
has no regional gate and at most 1.3 mm from its mux in the west band to the ports at the
corners, so its budget was expected to leave about 1 ns of its 3.5 ns. The routed rx_clk
reaches 3.46 ns at ss (run 15, 3.32 ns in run 13), so only 0.04 ns of that margin is
left. At tt the same ways take about
60% of these figures and at ff about 40%; the inverters scale less than the buffers and
delay cells, so the skew at every corner is measured on the routed layout.


Decoupling
~~~~~~~~~~

After detailed routing the fill step puts the kit's decap cells into every row gap that
can take one, largest first (``decap_12``, ``decap_8``, ``decap_6``, ``decap_4``,
``decap_3``), and plain fill only where none fits. A gap of 5 sites, for example, takes a
``decap_4`` and a ``fill_1``. The site kept free beside each tie cell takes a ``fill_1``,
since a decap cell there would break npc.2 as the tie cell's other neighbours do. The taps
stay where the tap rule puts them.

A decap cell is one n-channel and one p-channel transistor, each with its gate on one rail
and its source and drain on the other, so its capacitance is the gate area times the
oxide capacitance. The gate areas come from the kit's cell netlist and the oxide from the
kit's tt device models (``toxe`` of 4.148 nm for ``nfet_01v8`` and 4.230 nm for
``pfet_01v8_hvt``, ``epsrox`` 3.9), which gives 8.33 and 8.16 fF/um2. An AC simulation of
the same netlists in ngspice at 108 MHz and 1.8 V reads 2 to 6% lower. The budget uses
the oxide figures.

========== ===== =============== ========== ============
cell       sites gate area (um2) oxide (fF) ngspice (fF)
========== ===== =============== ========== ============
decap_12   12    6.717           55.3       51.7
decap_8    8     4.104           33.8       31.7
decap_6    6     2.797           23.0       21.7
decap_4    4     1.491           12.3       11.8
decap_3    3     0.838           6.9        6.8
========== ===== =============== ========== ============

The switching charge of an edge is counted as Q = C x VDD at 1.8 V in each floorplan
area. Every net of the ``core_clk``, ``rx_clk`` and ``hclk`` trees switches at each edge,
gated or not and as if the three clocks' edges came together. The data nets switch at the
workload's activity from sign-off's power check, and all of a ``core_clk`` cycle's
transitions are taken at its active edge. Pin capacitance is the tt Liberty's, and wire
capacitance, coupling included, comes from the tt hand-off SPEF. A net draws its charge
through its driver, so its wire counts in the driver's area and each load pin in the area
of its cell. The clock pins are the 22,709 register and bank clock pins, and the clock
network is the rest of the clock nets, the buffers', inverters', muxes' and gates' inputs
and all the wire.

The areas are those of the floorplan, found from the bank boxes. The channels lie between
the two bank rows of each block, and the column gaps have no rows. The share is the
charge that the decap gives at a droop of 5% of VDD (90 mV) divided by the charge of one
edge. The droop is that charge over the decap and the capacitance that the data nets which
do not switch in a cycle keep between the rails through their drivers (2.6 nF in all,
0.67 nF in the west band). The figures below are estimates from sign-off run 15, whose
fill step placed the decap, and the second table gives its gaps and the decap that they
take largest first.

============= =============== ================== ========= ========== ===== ==========
area          clock pins (pC) clock network (pC) data (pC) decap (nF) share droop (mV)
============= =============== ================== ========= ========== ===== ==========
west band                30.2               56.1      48.5       0.06  0.04        186
north strip               6.8               50.3       9.5       0.05  0.07        253
north channel             3.9               20.7       8.5       0.03  0.07        171
centre band              25.8               50.5     129.9       0.91  0.40        112
south channel             2.8                9.8       9.0       0.02  0.09        150
south strip               3.9                9.7      15.2       0.05  0.17        143
east band                 9.9               19.7      43.9       0.35  0.43         99
all                      83.4              216.9     264.4       1.47  0.23        138
============= =============== ================== ========= ========== ===== ==========

============= ================== ========== ======== ======= ======= ======= ======= ===========
area          gaps under 3 sites other gaps decap_12 decap_8 decap_6 decap_4 decap_3 decap (um2)
============= ================== ========== ======== ======= ======= ======= ======= ===========
west band                  4,224      2,676      317     377     426     799   1,010      19,521
north strip                1,542      1,772      376     392     321     465     518      16,251
north channel                936        859      212     166     139     243     250       8,043
centre band                8,878     23,121    8,973   6,026   4,309   5,916   5,202     276,525
south channel                628        657      190     141     116     196     185       6,810
south strip                1,282      1,707      454     392     309     495     455      17,245
east band                  3,636      7,576    3,952   1,854   1,426   1,923   1,768     104,861
all                       21,126     38,368   14,474   9,348   7,046  10,037   9,388     449,256
============= ================== ========== ======== ======= ======= ======= ======= ===========

The decap comes to 1.465 nF in all, 62% of it in the centre band, and covers 23% of an
edge's charge at 5% droop. The west band and the north strip cover only 4 to 7%, because
their rows are 93% and 85% full and they hold the port fronts' ``rx_clk`` registers and
the clock hub with its trunk heads. With the idle nets' capacitance an edge drops them by
186 and 253 mV, against 112 mV in the centre band and 138 mV over the block.

The figures err both ways. Counting every clock net at every edge overstates what an
edge takes, but the count leaves out the cells' internal charge, which sign-off's power
puts at about twice the switching charge (116.9 mW of internal power against 60.1 mW of
switching power in run 15), and the SRAMs' own charge. It also leaves out the
capacitance of the diffusions, the wells and the grid, which is not derived here.

``make decap-budget`` regenerates both tables from the routed database, the tt hand-off
SPEF and sign-off's activity in about 20 s, and keeps the full report in
``runs/decap_budget.txt`` with the decap cells placed in each area.
