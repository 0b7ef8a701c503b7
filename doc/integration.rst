.. ------------------------------------------------------------------
.. integration.rst    placing and connecting rse_top in its parent
.. ------------------------------------------------------------------

=============================
Afognak-RSE integration notes
=============================

1. Block
========

``rse_top`` is a hard block of 391.5 x 313.2 um with its origin at the
south-west corner. It holds four lanes stacked north to south, lane 0
northmost, the top logic and its two SRAMs in a west column 51.84 um wide, and
a 530-bit pass-through bus from its north edge to its south edge. Flits enter
each lane at the west edge and leave at the east edge, beside the lane, so the
ring ports of lane L lie level with lane L.

The block routes signals on M2 to M7 and its supply on M8 and M9. It connects
to the parent by its pins, its M9 supply straps and the bumps over it. The
ports, their protocols and the registers are specified in the interface
document (Afognak-RSE interface, sections 2 and 3).

The figures in this document come from the current final layouts, the lane
after its ECO (``lane_eco_5``) and the top after its ECO (``top_eco_10``), as
sign-off measured them in runs ``lane_signoff_9`` and ``top_signoff_9``,
except where a row names another run. Clock insertion delays and currents
will change with the next layouts and will then be given again.
The SRAMs have typical timing views only and their power is taken from their
stated figures, so every figure that passes through an SRAM is an estimate.

The hand-off views are written by ``make top-handoff`` to
``build/handoff/rse_top`` and are listed below.

======================= ==========================================================
File                    Contents
======================= ==========================================================
``rse_top.gds``         layout with the four lanes merged, in which every SRAM
                        is an empty cell, because the kit has no SRAM layout
``rse_top.lef``         abstract with pins and obstructions (section 9)
``rse_top_slow.lib``    timing model at SS, written in a session of its own
``rse_top_typical.lib`` timing model at TT
``rse_top_fast.lib``    timing model at FF
``rse_top.v``           final netlist, the lanes as instances of ``rse_lane``
``rse_top.spef``        parasitics of the top's own wires
``rse_top_func.sdc``    constraints of the function mode
``rse_top_shift.sdc``   constraints of the scan shift mode
``manifest.sha256``     checksums of the files above
======================= ==========================================================

2. Pins
=======

2.1 Edges and layers
--------------------

Every signal pin sits on the block's edge. The groups are listed below with
their edge, layer and span along the edge (x for north and south, y for west
and east, in um from the origin).

=========================================== ====== ===== ====================== ==============
Pins                                        Edge   Layer Span um                Spacing
=========================================== ====== ===== ====================== ==============
``clk``                                     west   M4    156.58 to 156.60       single pin
``clk_axi_en``, ``rst_n``, ``axi_rst_n``    north  M5    2.02 to 2.62           0.288
``axi_*`` (except ``axi_rst_n``), ``irq``   north  M5    3.17 to 36.02          0.288
``pass_in[529:0]``                          north  M7    53.06 to 385.57        section 2.2
``pass_out[529:0]``                         south  M7    53.06 to 385.57        section 2.2
``test_mode``, ``scan_enable``,             south  M5    2.02 to 32.40          0.384
``scan_in[77:0]``
``scan_out[9:0]`` (top chains)              south  M5    32.74 to 36.24         0.384
``scan_out[77:10]`` (lane chains)           south  M5    346.75 to 385.39       0.576
``ring_in0_*``, ``fill0_*``                 west   M4    239.23 to 308.09       as lane 0
``ring_in1_*``, ``fill1_*``                 west   M4    161.47 to 230.33       as lane 1
``ring_in2_*``, ``fill2_*``                 west   M4    83.71 to 152.57        as lane 2
``ring_in3_*``, ``fill3_*``                 west   M4    5.95 to 74.81          as lane 3
``ring_out0_*``                             east   M4    238.75 to 306.65       as lane 0
``ring_out1_*``                             east   M4    160.99 to 228.89       as lane 1
``ring_out2_*``                             east   M4    83.23 to 151.13        as lane 2
``ring_out3_*``                             east   M4    5.47 to 73.37          as lane 3
=========================================== ====== ===== ====================== ==============

Each ring and fill pin lies at the height of the lane pin on its net, so its
wire crosses the west column or the east margin straight. The lanes occupy
y = 237.60 to 308.88 (lane 0), 159.84 to 231.12, 82.08 to 153.36 and 4.32 to
75.60 um (lane 3), each from x = 51.84 to 386.75 um. The pin order along each
edge follows the lane's own pin placement, so a neighbour takes the exact
positions from the abstract. Note that the lane's pins move from one lane
layout to the next, and the block's west and east pins move with them.

The ``clk`` pin sits on the west edge at the height of the channel between
lanes 1 and 2, midway up the column of lane clock pins. The block's clock
tree starts there: a buffer at the pin drives the lanes' clock spine and the
roots of the top's register trees (section 3.2).

2.2 Pass-through bus
--------------------

Bit i of ``pass_out`` leaves the south edge on the same M7 track on which bit i
of ``pass_in`` enters the north edge, so the bus crosses the block straight
and the parent can route it through on M7 without a jog. The bits are spread
in order from west (bit 0, x = 53.072 um) to east (bit 529, x = 385.552 um)
over the M7 tracks that the block's M7 supply straps leave free.

The block's M7 supply straps repeat every 10.24 um, VDD at x = 3.64 + 10.24k
um and VSS 5.12 um further east, each 0.544 um wide. Tracks within 0.522 um of
a strap centre are not used, which leaves 4,162 of the 5,202 M7 tracks (pitch
0.064 um) over the lanes. Neighbouring bits are 0.448 or 0.512 um apart (7 or
8 tracks), and 1.472 or 1.536 um apart where a strap lies between them. Each
bit is registered twice inside the block (``pass_out`` is ``pass_in`` delayed
by two core cycles) and has no reset.

2.3 Supply pins
---------------

The supply pins are the block's M9 straps, 2.0 um wide and 311.06 um long (y =
1.071 to 312.129 um). There are 39 VDD straps centred at x = 8.25 + 10k um and
38 VSS straps centred at x = 13.25 + 10k um. The M8 mesh under them runs
east-west at the same pitch. The block has one supply domain at 0.7 V.

3. Clocks
=========

3.1 Core and AXI clocks
-----------------------

``clk`` is the only clock pin. It runs at 909 ps in function and at 10 ns in
scan shift. ``clk_axi`` is made inside the block by an ICG on the core root
whose enable is the port ``clk_axi_en`` and whose test enable is
``scan_enable``. The parent's clock controller must drive ``clk_axi_en`` to 1
on alternate core cycles, from one register for every block on the chip and
for the AXI4-Lite master, so that all of them share one AXI edge. The AXI clock
then rises on every second rising edge of ``clk``, the one that ends a cycle
in which ``clk_axi_en`` was 1, and its period is 1,818 ps. No reset of the
block moves this phase. ``clk_axi_en`` has a budget of 455 ps against ``clk``
(section 5), and an assertion in the RTL checks the alternation outside reset
and test mode.

During at-speed capture ``clk_axi_en`` gates the AXI clock as in function, so
the parent keeps driving it. During scan shift the gate is held open by
``scan_enable``, and the AXI registers shift on ``clk``.

3.2 Insertion delay
-------------------

The table below gives the mean clock arrival at the block's registers,
measured from the ``clk`` pin at each corner. Each register's arrival is
taken midway between its early and late arrival, and the SRAMs are left out.
A neighbour that exchanges data with the block balances its own registers
against these figures, because the port budgets count from them (section 5.2).
The figures are the means that ``make handoff`` resolves on the top after
its ECO (``top_eco_10``), with the flow's extraction of that layout, in the way
section 5.2 describes.

============== =============== ============ ============ ============
Clock          Mode            SS ps        TT ps        FF ps
============== =============== ============ ============ ============
``clk``        func            418.9        319.4        264.2
``clk_axi``    func            417.5        312.5        254.3
``clk``        shift           418.9        319.4        264.0
============== =============== ============ ============ ============

The AXI registers sit within 2 ps of the core registers at SS: the top's
register tree is built a region at a time (the west column, the two channels
and the AXI gate's branch), and delay stages at the region roots bring the
regions' means together. Within each lane the registers sit 368.6 ps (SS),
285.6 ps (TT) and 239.9 ps (FF) after the lane's clock pin at an ideal edge
(``lane_signoff_15``), and the lanes' clock pins hang on a BUFx16f spine from
the block's clock pin.

The clock pin's load and the arcs of the timing models include the whole
tree, since the views were written with propagated clocks. The timer writes a
model without the SDC's derates, which the next level applies to the delay
arcs as to any cell's, but not to the setup and hold checks. Each input's
checks therefore carry what the derates (5% on cells and wires, 10% on the
SRAMs) cost its worst path inside the block, rise and fall apart, and every
pin carries the cell libraries' slew limit of 320 ps. A derate that the next
level sets on checks as well (``set_timing_derate`` without a delay type)
counts that share a second time.

Since commit 5a6a835 the models' checks and clock to output arcs depend on
the transitions at the pins, as the block's paths inside do: each input's
setup check is a table over the clock pin's transition (0 to 100 ps) and
the input's own (0 to 320 ps), each hold check and each clock to output
delay a table over the clock pin's transition, and the clock pin's tree path
arcs likewise. Each entry was taken with those transitions at every pin of
the block, derated. On the lane, a 40 ps edge at a data input costs its
setup check about 13 ps, and a 25 ps edge at the clock pin delays the
lane's registers by 5 to 7 ps.

``write_timing_model`` writes no check or arc for a port timed on the
generated clock ``clk_axi``, so the top's models carry none for the
AXI4-Lite port's inputs and outputs, nor for ``irq``: written from the
layout of ``top_eco_10``, the slow model left 71 timed inputs without a check
and 43 timed outputs without an arc, all of them AXI4-Lite pins but ``irq``
and one scan output. Those ports are timed from the hand-off SDC with the
netlist and its parasitics, not from the models; this is a listed gap of
the hand-off.

4. Resets
=========

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite slave. Both
are active low and asynchronous, and each enters a two-flop synchronizer
without reset in its own clock domain. Their minimum lengths and the wire
bound from pin to synchronizer are listed below.

============== ================ ======================== ==================
Reset          Minimum length   Pin to first stage       In test mode
============== ================ ======================== ==================
``rst_n``      16 core cycles   at most 909 ps           bypassed, timed
                                                         on ``clk``
``axi_rst_n``  16 core cycles   at most 909 ps           bypassed, timed
                                                         on ``clk``
============== ================ ======================== ==================

The two resets need no order between them. The first AXI4-Lite access may be
presented in the first AXI cycle after both have ended. What each reset alone
does, and what each port shows around it, is given in the specification
(Afognak-RSE ring reduce-scatter engine, section 5.2) and the interface
document (Afognak-RSE interface, section 5).

5. Port budgets
===============

5.1 Budgets
-----------

A budget is the share of the clock period left to the outside of the block.
An input may arrive at most that long after the reference edge, and an output
leaves the block at least that long before the next edge. The minimum delay
of every clocked port is 0, so a neighbour's hold check sees the same
reference. The budgets are listed below.

================================= =========== ====== ============ ==========
Ports                             Clock       Edge   Function     Shift
================================= =========== ====== ============ ==========
``ring_inL_*``, ``fillL_*``       ``clk``     west   410 ps       2,000 ps
``ring_outL_*``                   ``clk``     east   410 ps       2,000 ps
``pass_in``                       ``clk``     north  455 ps       2,000 ps
``pass_out``                      ``clk``     south  455 ps       2,000 ps
``clk_axi_en``                    ``clk``     north  455 ps       2,000 ps
``axi_*``, ``irq``                ``clk_axi`` north  900 ps       2,000 ps
``scan_in``, ``scan_out``         ``clk``     south  227 ps       2,000 ps
``rst_n``, ``axi_rst_n``          none        north  909 ps to    2,000 ps
                                                     synchronizer
``test_mode``, ``scan_enable``    static      south  none         none
================================= =========== ====== ============ ==========

In shift both test controls are held at 1 and every functional pin is held
by the tester, so each has 2,000 ps of the 10 ns period.

5.2 Reference
-------------

Every budget counts from the mean register clock arrival of its clock, not
from the ``clk`` pin. The constraints take that reference from the final
layout in the following way. ``rse_top_func.sdc`` and ``rse_top_shift.sdc``
source the sign-off tool's ``sdc.tcl`` and call ``at_mean_arrival`` on each
clock after the clocks, case analysis and loads are set. In a session that has
read ``rse_top.v`` and ``rse_top.spef`` with propagated clocks, the procedure
measures every register's clock arrival at each corner, takes the mean, and
returns the register clock pin whose rising arrival is nearest that mean at
every corner. Each ``set_input_delay`` and ``set_output_delay`` names that pin
as its ``-reference_pin``. The hand-off SDC therefore holds no arrival as a
number. It finds the reference on the database it is read with, and the
figures of section 3.2 are what it finds on the current final layout.

The parent needs ``sdc.tcl`` beside the hand-off SDC to read it. Before a
clock tree exists the procedure returns the bare ``-clock`` option, and the
budgets then count from an ideal clock.

6. Power
========

6.1 Bumps
---------

The block's IR analysis feeds the grid only from package bumps over the block.
They lie on a 50 um grid, 8 columns by 7 rows, at x = 20.75 + 50i um
(i = 0 to 7) and y = 6.60 + 50j um (j = 0 to 6). A bump is VDD where i + j is
even and VSS where it is odd, so the pattern is a checkerboard with VDD at the
south-west corner, 28 bumps of each net. Each bump has a 16 um pad that covers
two M9 straps of its net, one 2.5 um and one 7.5 um from its centre line, and
feeds them at 2 um steps along the pad. ``make top-bumps`` writes these
feed points from the layout for the sign-off configuration. A parent that
places its bumps elsewhere must repeat the top's IR analysis with its own.

6.2 Current
-----------

The block's current on the sustained workload at TT is listed below. It is an
estimate, because the SRAMs count with their stated power figures. The static
IR limit is 3% of 0.7 V at 1.25 times this peak.

=========================== ============ ============ =====================
Part                        Power        Current      Run
=========================== ============ ============ =====================
Block at peak               274.1 mW     392 mA       ``lane_signoff_9``, ``top_signoff_9``
Block at 1.25 times peak    342.6 mW     489 mA       ``lane_signoff_9``, ``top_signoff_9``
One lane at peak            59.3 mW      84.7 mA      ``lane_signoff_9``
Top's own logic and SRAMs   37.0 mW      52.9 mA      ``top_signoff_9``
Each VDD bump, mean at peak              14.0 mA      28 bumps
=========================== ============ ============ =====================

The four lanes (4 x 59.26 mW), the top's instance table (33.85 mW) and its
two SRAMs' stated figures (3.20 mW) add up to 274.09 mW, sign-off's block
total (274.07 mW) within 0.02 mW.

The own combined IR map reads 19.27 mV (2.75%) at 1.25 times peak at the worst
point, in lane 0 on VDD, of which the top's grid takes 14.94 mV (``make
check-ir-map`` on the final layouts, run record of the combined IR drop,
section 6).

7. Scan
=======

The block has 78 scan chains, all on ``clk``. Bits 9 to 0 of ``scan_in`` and
``scan_out`` are the top's chains, and bit 10 + 17L + k is chain k of lane L.
Every flop is an SDFH scan flop, and each chain inverts at every flop, because
SDFH has only QN. Lockup latches (DLLx1) hold the bit for half a cycle where a
chain passes from one clock branch to another, 84 in each lane and 2 in the
top. The chains are listed below.

============== ======== ================ ==================================
Chains         Count    Flops a chain    Port bits
============== ======== ================ ==================================
Top            10       409              0 to 9
Lane L         17       659 or 660       10 + 17L to 26 + 17L
============== ======== ================ ==================================

A pattern takes 660 shift cycles. The test controls are static pins at the
south edge.

=============== =============== ================ ===========================
Operation       ``test_mode``   ``scan_enable``  Clock
=============== =============== ================ ===========================
Function        0               0                ``clk`` at 909 ps
Shift           1               1                ``clk`` at 10 ns, AXI gate
                                                 open
Capture         1               0                ``clk`` at 909 ps, AXI
                                                 gate by ``clk_axi_en``
=============== =============== ================ ===========================

In test mode both reset synchronizers are bypassed, so ``rst_n`` and
``axi_rst_n`` act as ordinary inputs on ``clk``. Each chain's order is in the
stitch report of each level's build (``scan_chains.rpt``) and is not part of
the hand-off views.

8. Memory test
==============

The memory test runs March C- on the top's two SRAMs and on all nine SRAMs of
each lane at once. It overwrites every SRAM and clears the descriptor and
arrival-state valid bits and the lanes' staged and parked state, so it is run
with the lanes disabled and the tracker idle. The registers it uses are listed
below (Afognak-RSE interface, section 3).

=========== ======== ============================================================
Register    Offset   Fields used
=========== ======== ============================================================
CTRL        0x0004   [3:0] LANE_EN, [8] BIST_START (write 1, reads 0)
STATUS      0x0008   [4] BIST_BUSY, [5] BIST_DONE, [6] BIST_FAIL, [7] TRK_IDLE
IRQ_STATUS  0x000C   [2] BIST, set when a test ends, cleared by writing 1
IRQ_ENABLE  0x0010   [2] enable of IRQ_STATUS.BIST on ``irq``
BIST_RESULT 0x001C   [3:0] lane L failed, [4] descriptor SRAM failed,
                     [5] arrival-state SRAM failed
=========== ======== ============================================================

A test is started and read in the steps below.

1. Stop the ring and fill traffic and read ``STATUS`` until ``TRK_IDLE`` is 1.
   A chunk that is partly counted when the test starts is lost, also when
   ``TRK_IDLE`` reads 1.
2. Write 0x00000004 to ``IRQ_ENABLE`` to be told of the end on ``irq``, or
   leave it at 0 and poll.
3. Write 0x00000100 to ``CTRL``. This disables all lanes and starts the test
   in one write.
4. Wait for ``STATUS.BIST_DONE`` or ``irq``. ``BIST_DONE`` rises 2,565 core
   cycles after the AXI edge that accepts the write.
5. Read ``BIST_RESULT``. The test passed when it reads 0, and
   ``STATUS.BIST_FAIL`` is then 0 too.
6. Write 0x00000004 to ``IRQ_STATUS`` to clear ``BIST``.
7. Write every descriptor again, then write 0x0000000F to ``CTRL`` to enable
   the lanes.

A start while a test runs is ignored. The test passes on the final netlists of
both levels in sign-off's gate simulation, which also plants an SRAM fault
that the test must find (``lane_signoff_5``, ``top_signoff_2``).

9. Abstract view
================

``rse_top.lef`` is a CLASS BLOCK macro of 391.5 x 313.2 um. Its obstructions
cover the whole outline on every layer that holds a shape of the block, so the
parent routes nothing over the block. They are listed below.

============================================ ================================
Layers                                       Obstruction
============================================ ================================
M1 to M7                                     whole outline
M8                                           whole outline
M9                                           whole outline, with the supply
                                             straps as pins inside it
LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP         whole outline
============================================ ================================

The pass-through bus therefore crosses the block only through the block's own
wires from ``pass_in`` to ``pass_out``, and the parent reaches the M9 supply
straps from the bump layer above them.

10. Open items
==============

The block is not signed off. Both levels' sign-off runs end open, and the
items below stand in the project's pending list with their figures (runs
``lane_signoff_9`` and ``top_signoff_9``). Until they are closed, a neighbour
should allow for them.

- Top timing. Setup, hold, the output budgets, clock slew and the port
  registers' skew pass at the top at every corner in both modes
  (``top_signoff_9``: setup +11.1 ps at SS, hold +1.65 ps at FF, port
  registers within 40.5 ps of the mean). The top's ``levels`` check stays
  open while the lane is not signed off.
- Lane clocks. The lane's port registers lie up to 50.0 ps from the lane's
  mean arrival at TT and 55.4 ps at FF, against 45.5 ps, so a lane port
  register can be clocked up to 10 ps further from its reference than the
  budgets allow for.
- Input checks of the timing views. The views give each input's setup and
  hold check as a scalar, written with an ideal edge at the input. Inside the
  block, flat timing found a lane input reached with a 188 ps slew some
  30 ps worse than the top's timing through the lane's views (closure pass of
  both levels, sections 18.5 and 19.5), so a neighbour that drives a port
  with a slow edge should allow for more delay inside the block than the
  views show.
- Shift-mode SDC and the AXI clock gate. The hand-off shift SDCs free the
  AXI clock gate's SE pin from the case analysis, so that a plain OpenSTA
  session clocks the AXI registers through the open gate. With the
  platform's view of the gate, whose clock arcs carry conditions on ENA and
  SE, that session reads the worst AXI hold in shift mode at SS 2.2 ps above
  sign-off's figure (30.1 against 27.9 ps), which times the gate without those
  conditions.
- IR drop. Sign-off's analysis of the top draws each lane's current at the
  middle of its M6 straps and reads 4.48% on VDD, which the pending list
  records as a limitation of the analysis. The own combined map of section
  6.2 stands in for it.
