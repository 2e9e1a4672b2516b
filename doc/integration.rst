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

``make gds`` builds the layout, and the other views come from the same run:

================================== ===================================================================
view                               where
================================== ===================================================================
GDS, with the SRAMs merged         ``build/flow/gds/pastel_ppf.gds``
routed DEF                         ``build/flow/route/4_3_fill.def``
gate-level netlist                 ``build/flow/route/pastel_ppf.v``
constraints                        ``constraints/pastel_ppf_func.sdc``, ``constraints/pastel_ppf_shift.sdc``
pin order                          ``flow/pin_order.tsv``
clock report                       ``runs/clock_report.txt`` (``make clock-report``)
================================== ===================================================================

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

Clocks
------

============ ========= ====================================================================
clock        period    notes
============ ========= ====================================================================
``core_clk`` 9.259 ns  enters at the middle of the north edge; trunk, three regional gates, ungated branch
``rx_clk``   12.5 ns   enters in the middle of the west edge's centre band
``hclk``     20 ns     enters on the north edge, west of ``core_clk``
``scan_clk`` 40 ns     shift mode only; reaches all three trees through ``u_mux_core``, ``_rx`` and ``_hclk``
============ ========= ====================================================================

The three functional clocks are asynchronous to each other, and every crossing goes
through a synchronizer inside the block. The latencies that the SoC has to balance
against are those of ``runs/clock_report.txt``. On the current routed layout
``core_clk`` reaches its registers 3.8 to 5.1 ns after its pin at the typical corner and
6.7 to 8.9 ns at the slow corner, and ``rx_clk`` 1.8 to 1.9 ns and 3.1 to 3.3 ns. The
route is not clean yet, so these figures will move, and the specification's 4.5 ns
insertion is not met. Port budgets count from the mean arrival of the port registers, so
the block's own latency does not eat into them.

``scan_mode`` is static: it is 0 in every functional mode and selects ``scan_clk``
when 1. In shift mode ``scan_en`` is 1 and the chains shift on ``scan_clk``.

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
``core_clk``'s registers, 6 on ``rx_clk``'s and one on ``hclk``'s, 22,685 flip-flops in
all. No chain ends on the first stage of a synchronizer. In functional mode
``scan_mode`` and ``scan_en`` must be tied low at the SoC.
