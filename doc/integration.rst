pastel-ppf integration notes
============================

``pastel_ppf`` is one hardened block on sky130hd. Its die is 2,640.40 x 2,581.28 um,
its signals use met1 to met4, and met5 belongs to the SoC grid, which the block joins
through its own met5 straps. These notes give what the SoC needs to place the block,
feed it, clock it, reset it and hook up its ports. What is seen at the ports and
registers is specified in the interface document, and the floorplan and clocking are
described in the plan.

Hand-off views
--------------

``make views`` builds every view from the routed layout into ``build/flow/handoff/`` and
reads each one back with the tool that takes it; it fails if one does not load. The views
for hand-off are those of the mended RTL's layout, signed off by sign-off run 49, a ``make
signoff`` from a clean checkout of commit d282f5e with an empty ``build/``; release 1.3 before
the mends was signed off by run 18, a ``make signoff`` from a clean checkout of commit 27e9342
(see Revision below). The figures of these notes come from run 49 unless they name another
run.

=============================================== ===================================================== ===========================
view                                            file                                                  read back by
=============================================== ===================================================== ===========================
GDS, with the SRAMs merged                      ``pastel_ppf.gds``                                    KLayout
routed database and DEF                         ``pastel_ppf.odb``, ``pastel_ppf.def``                the router
abstract LEF: die, pins, obstructions on met1   ``pastel_ppf.lef``                                    the router
to met4, met5 straps as VDD and VSS pins
netlist with supply pins and physical cells     ``pastel_ppf_lvs.v``                                  the router
netlist for timing                              ``pastel_ppf.v``                                      the router and the timer
SPEF at each corner, named by its extraction    ``pastel_ppf_CORNER.RULES.spef``                      the timer
corner
SDC of each mode, standalone                    ``pastel_ppf_func.sdc``, ``pastel_ppf_shift.sdc``     the timer, at every corner
Liberty model of each mode and corner           ``pastel_ppf_MODE_CORNER.lib``                        the timer, in a top
pin order                                       ``flow/pin_order.tsv``                                ``make check-pins``
spare cells: cluster, area, kind and place      ``pastel_ppf_spares.tsv``                             ``scripts/spare_list.py``
clock report                                    ``runs/clock_report.txt`` (``make clock-report``)
=============================================== ===================================================== ===========================

The SPEF is extracted with the kit's max, nom and min rules and its contact resistances,
as sign-off extracts, at ss, tt and ff (``pastel_ppf_ss_100C_1v60.max.spef`` and so on).
The standalone SDC states each port budget against one register of the layout
(``-reference_pin``), the one nearest the mean clock arrival of that clock's registers at
every corner, so it sources nothing from outside. Sign-off takes the register nearest the
mean at each corner alone, and in run 49 the views read every mode's setup and hold
within 3 ps of sign-off's. Each Liberty model is written in a session of its own corner, without
the SDC's driving cells, so that a fast model does not carry slow clock-to-output figures.

Pins
----

``flow/pin_order.tsv`` lists every signal pin with its edge, its index along the edge,
its layer and its centre in um from the die's lower left corner. It is generated from
the floorplan by ``make pin-order``, and ``make check-pins`` holds the layout to it.
Each edge is listed clockwise: west from south to north, north from west to east, east
from north to south and south from east to west.

===== ===== ===== =====================================================================
edge  pins  layer contents
===== ===== ===== =====================================================================
west  731   met3  receiver ports 0 (north) to 11 (south), ``rx_clk``, ``rx_rst_n``, ``wave_in_*``
north 183   met2  ``ahb_*``, ``hclk``, ``hresetn``, ``core_clk`` at the middle, ``core_rst_n``, ``fire_*``
east  388   met3  ``st_*`` around the centre band, ``wave_out_*`` in it
south 51    met2  24 pairs of ``scan_in`` and ``scan_out``, with ``scan_mode``, ``scan_en``, ``scan_clk`` in the middle
===== ===== ===== =====================================================================

The neighbours should drive the block's inputs with at most the strength of
``sky130_fd_sc_hd__buf_4`` and load its outputs with at most 20 fF, as the constraints
assume. The budgets at the pins are those of the interface document and the
constraints.

Supply
------

The block's supply pins are its met5 straps, 3.2 um wide and laid across the whole die
from west to east. VDD and VSS alternate, each net every 54.4 um, at these heights:

===== ====== ================ ============= ============================
net   straps lowest centre    highest       feed points
===== ====== ================ ============= ============================
VDD   47     y = 51.68 um     y = 2,554.08  x = 1.0 and x = 2,639.40 um
VSS   47     y = 24.48 um     y = 2,526.88  x = 1.0 and x = 2,639.40 um
===== ====== ================ ============= ============================

One more VDD strap, at y = 1,973.70 um, is cut short by the grid generator at both
ends (it runs from x = 172.16 to 2,534.94 um; the west receiver pin ``rcv_data[175]``
lies at its height). It joins the rest of the grid through the met4 straps and is not
a feed point.

The SoC grid continues each strap that reaches both edges past the block's west and
east edges and feeds it there, at both ends and nowhere else, so the block's own met5
drop counts. Sign-off takes exactly these points as the power sources (``[power]`` in the sign-off
configuration, written by ``flow/power_sources.py``). Every SRAM's ``vccd1`` and
``vssd1`` joins the straps through via4, and the grid is sized for 10 mW an SRAM.
Sign-off's power and drop figures count 4 mW for each SRAM, as the specification gives it,
and the rest of the block at the testbench's workload: 226.1 mW in all and a static drop of
1.54% (27.7 mV, on VSS; 1.50% on VDD) in run 49, both estimates.

Estimates
---------

The SRAM has a typical Liberty view only. Every timing figure on a path through an SRAM
uses that view with a 10% derate at every corner, and the power and IR drop take the SRAM
at the specification's 4 mW, so these figures are estimates. The clock latencies and the
register-to-register timing elsewhere use the kit's ss, tt and ff cell models.

Clocks
------

============ ========= ====================================================================
clock        period    notes
============ ========= ====================================================================
``core_clk`` 9.259 ns  enters at the middle of the north edge; trunk, three regional gates, ungated branch
``rx_clk``   12.5 ns   enters in the middle of the west edge, beside its mux
``hclk``     20 ns     enters on the north edge, west of ``core_clk``
``scan_clk`` 40 ns     shift mode only; reaches all three trees through ``u_mux_core``, ``_rx`` and ``_hclk``
============ ========= ====================================================================

The three functional clocks are asynchronous to each other, and every crossing goes
through a synchronizer inside the block. For the SoC's balance point the block's clock
latency is that of its registers, from the clock pin, in ns (run 49, late arrivals with
the 5% derate, from ``runs/clock_report.txt``):

============================== ============== ============== ==============
clock                          ss             tt             ff
============================== ============== ============== ==============
``core_clk``                   3.92 to 4.42   2.14 to 2.46   1.40 to 1.63
``rx_clk``                     3.07 to 3.36   1.68 to 1.90   1.12 to 1.27
``hclk``                       3.19 to 3.40   1.77 to 1.89   1.14 to 1.21
``scan_clk``, all three trees  6.62 to 7.13   3.62 to 4.02   2.37 to 2.65
============================== ============== ============== ==============

The port budgets count from the mean arrival of each clock's registers, so the block's
latency does not eat into them: a neighbour that launches or captures at the mean arrival
sees the budgets below.

``scan_mode`` and ``scan_en`` are static: both are 0 in functional mode, and the SoC
changes them only with the clocks stopped. The clock muxes are not glitch-free.

Port budgets
------------

These are the constraints' budgets at the block's pins, from the mean clock arrival at the
block's registers of that clock. Inputs are driven by at most ``sky130_fd_sc_hd__buf_4`` and
outputs loaded with at most 20 fF.

========================================= ======== ======================== =========================
ports                                     clock    input delay, max and min output delay, max and min
========================================= ======== ======================== =========================
``rcv_data``, ``rcv_valid``               rx_clk   5.0 and 0 ns
``rcv_ready``                             rx_clk                            5.0 and 0 ns
``fire_*``                                core_clk 4.0 and 0 ns
``st_tready``                             core_clk 4.6 and 0 ns
``st_tdata``, ``st_tvalid``, ``st_tlast`` core_clk                          4.6 and 0 ns
``wave_in_*``                             core_clk 4.2 and 0 ns
``wave_out_*``                            core_clk                          4.2 and 0 ns
``ahb_*`` inputs, ``hresetn``             hclk     11.0 and 0 ns
``ahb_*`` outputs                         hclk                              11.0 and 0 ns
every port in shift mode                  scan_clk 10.0 and 0 ns            10.0 and 0 ns
========================================= ======== ======================== =========================

``core_rst_n`` and ``rx_rst_n`` are bounded to one ``core_clk`` period (9.259 ns) from the
pin to the first synchronizer stages.

Resets
------

All resets are active low. ``core_rst_n`` and ``rx_rst_n`` can be asserted at any time
and are released inside the block through reset synchronizers, so they need no timing
at the SoC beyond a bound of one ``core_clk`` period on their wires. ``hresetn`` is
released synchronously to ``hclk``, as AMBA defines, and is timed as an AHB input. The
minimum lengths are 32 ``core_clk`` cycles for ``core_rst_n`` and 16 ``rx_clk`` cycles
for ``rx_rst_n``, and all three clocks must run while a reset is asserted or released.

After ``core_rst_n`` rises, the first firing is taken at the third rising edge of
``core_clk``. A firing at an earlier edge is ignored and not counted, so the sequencer
should hold ``fire_valid`` low for the first two edges.

Scan
----

The block has 24 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``: 17 on
``core_clk``'s registers, 6 on ``rx_clk``'s and one on ``hclk``'s, 22,690 flip-flops in
all. No chain ends on the first stage of a synchronizer. The 259 spare flip-flops are in
no chain. In functional mode
``scan_mode`` and ``scan_en`` must be tied low at the SoC.

============ ============= =========== ==================================================================
mode         ``scan_mode`` ``scan_en`` what happens
============ ============= =========== ==================================================================
functional   0             0           the muxes pass the functional clocks, flip-flops take their data
shift        1             1           ``scan_clk`` drives all three trees, every clock gate is open, the
                                       chains shift, and every reset synchronizer output is held inactive
============ ============= =========== ==================================================================

In shift mode the chains' outputs are valid 10 ns after the mean arrival of ``scan_clk``
at the registers, and ``scan_in`` is sampled with the same budget. ``scan_out`` is held at
0 in functional mode.

Spare cells
-----------

The base layers hold spare cells for a fix in metal only, in two kinds of cluster. 70
general clusters stand one in every piece of the standard-cell areas no larger than 320 um
either way, so that every cell of the block has one within 230 um. Each holds a ``conb_1``
tie cell, two ``inv_2``, two ``buf_2``, two ``nand2_2``, two ``nor2_2``, an ``and2_2``, an
``or2_2``, an ``xor2_2``, a ``mux2_2`` and the flip-flops ``sdfxtp_1``, ``sdfrtp_1`` and
``sdfstp_1``. 46 group clusters stand beside the register file and its copies, the error and
status counters and the control of the commit scheduler and the packer, each with a tie cell,
three ``inv_2``, a ``buf_2``, a ``buf_4``, three ``nand2_2``, two ``nor2_2``, two ``and2_2``, an
``or2_2``, a ``mux2_2`` and an ``sdfrtp_1``. The plan gives the groups, the spare gates that each
register of a group has within reach, and the reasons for the contents and the pitch.

``make views`` writes the list of the spare cells as ``pastel_ppf_spares.tsv``, one line a
cell with its cluster, group (``grid`` for a general cluster), area, instance, kind, lower
left corner and state, and fails if a cluster has lost or changed a cell. A spare cell of a
general cluster is named ``spare_N_K`` and its tie cell ``spare_N_tie``; a cell of a group
cluster is named ``spare_GROUP_N_K``. Every input sits on the cluster's nets ``..._low`` (data,
scan enable and scan input) or ``..._high`` (reset and set), and every output is open. The
flip-flops' clocks come from leaf buffers of the ungated ``core_clk`` branch, so a fix takes a
flip-flop with its clock already balanced. A fix cuts a spare's input from the tie net, wires
it to its new driver and wires the output to its loads, all in metal and vias.

Decoupling
----------

The fill step puts the kit's decap cells (``decap_12`` down to ``decap_3``) into every row
gap of three sites or more, and ``fill_1`` or ``fill_2`` into what is left. The plan
derives what they cover of the switching charge of a clock edge in each area. The
decap cells are in the GDS, the DEF and the netlist for LVS, and the timing netlist leaves
them out with the taps and the other fillers.


Revision
--------

``ID`` reads 0x50504602: bits 7 to 0 are the revision, 0x01 for release 1.2 and 0x02 for
release 1.3, and bits 31 to 8 stay 0x505046. Release 1.3 makes the error counters saturate
and is built in all layers, with the spare plan above in its base layers.
