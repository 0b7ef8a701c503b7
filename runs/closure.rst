.. ------------------------------------------------------------------
.. closure.rst    closure pass of both levels, cause by cause
.. ------------------------------------------------------------------

===========================
Closure pass of both levels
===========================

1. Runs
=======

The closure pass rebuilds the lane in ``build/rse_lane/pass3`` and the top in
``build/rse_top/pass4`` on that lane's views. Each cause below was confirmed
on the second-pass lane (``lane_route_2``, sign-off ``lane_signoff_5``) or the
third-pass top (``top_route_3``, sign-off ``top_signoff_2``), and its fix went
into the flow before the pass was started. Timing is at SS in the function
mode unless stated. The SRAM views are typical only, so every figure that
passes through an SRAM is an estimate.

The second-pass lane's folder was later overwritten by a rebuild from an
uncommitted working tree, so its layout no longer exists. Its figures below
come from the reports and sign-off runs that were taken from it before.

2. Clock insertion and derates
==============================

2.1 Derate share
----------------

``flow/common/ocv_share.tcl`` times the 20 worst setup paths of every class
again with the derates taken off the clock paths, and with no derate at all
(``runs/ocv_share.rst``). On every path that reconverges, the clock share
equals 5% of the non-common insertion to 0.1 ps, about 5 ps for each 100 ps
of non-common insertion on launch and capture together. The tree was split at
the block's root, so a tracker request from a lane shared only 52 ps of tree
with the tracker, and its derates cost 51 ps of clock and 54 ps of data.

2.2 Trees as built
------------------

The tables below give the clock arrivals at SS of the second-pass lane and
the third-pass top.

========================= ============================ ==================================
Figure                    Placement estimate           Sign-off extraction
========================= ============================ ==================================
Lane, all registers       386 ps mean, 323 to 432      433 ps mean, 355 to 500
Lane, gated registers     379 ps mean                  421 ps mean
Lane, free registers      398 ps mean                  453 ps mean
Lane, port registers      384 to 430 (23 ps from mean) 64.7 ps from mean (123 of 792 over)
Lane, hold buffers        803                          
========================= ============================ ==================================

Extraction added 55 ps to the free registers and 43 ps to the gated ones, so
the gap that the tree builder left between its gate tree and its register
tree (19 ps) grew to 32 ps once routed, and that gap alone broke the port
skew. The leaves were BUFx8 cells, and nine sinks had 80 ps of slew at TT.

The top's registers sat 829 ps after the clock port at SS. A trace of the
paths showed three causes.

- The clock pin was at the north-west corner, about 200 ps of wire at SS from
  both the lanes and the register tree's root at the middle of the block.
- The tree builder treated the lanes as macro sinks and delayed the whole
  register tree by eleven BUFx8 cells (290 ps) to meet their late insertion.
- ``cts_post.tcl`` then put three to eight BUFx4 cells in front of each lane
  pin to meet the delayed registers. The lane pin carries 44 fF, so the last
  of them gave up to 99.3 ps of slew at the pin.

2.3 Changes
-----------

- Lane tree. BUFx12 and BUFx16f replace BUFx4 and BUFx8 (a BUFx16f root).
  On the second-pass placement this took the mean insertion from 386 to
  359 ps, the worst sink slew from 85 to 58 ps at SS and the hold buffers
  from 803 to 419.
- Lane gate tree. ``cts_post.tcl`` adds BUFx12 stages at the root of the gate
  tree until the gated mean meets the free mean (within 5 ps at placement).
- Clock port buffers. A BUFx16f at the clock port takes every load of the
  port net at both levels, so the SDC's BUFx4 drives one gate and the lane's
  clock pin carries a few femtofarads.
- Top lane pins. The lane pins leave the tree before it is built and are
  driven by a spine of three BUFx16f cells (one halfway up the lane column,
  one for each pair of lanes) from the port buffer. The earlier of the two
  sides, spine or register tree, gets BUFx12 stages at its root until the
  lanes' mean register arrival (pin arrival plus the midpoint of the view's
  insertion) meets the top's within 12 ps.
- Top clock pin. The clock enters at the west edge level with the channel
  between lanes 1 and 2, beside the spine and the register root.

A trial of the top's tree on the third-pass placement with the clock pin
moved gave the arrivals below at SS with placement parasitics.

================================== ======== ========
Figure                             Before   After
================================== ======== ========
Lane clock pins                    444 ps   199 ps
Top registers, mean                806 ps   524 ps
Lanes' registers, mean             814 ps   533 ps
Delay cells of the tree builder    27       16
Delay cells of cts_post.tcl        24       3
================================== ======== ========

The tree builder's 16 delay cells now stand in front of the AXI clock gate,
whose short branch they bring up to the register tree. The three of
``cts_post.tcl`` are BUFx12 cells at the register tree's root.

3. Estimate and extraction
==========================

``make check-rc`` compares the global-route estimate of every net with
sign-off's extraction of the same net and fits the layer RC
(``runs/rc_compare.rst``). With the platform's values the estimate read 16%
more resistance than extraction at the lane and 16% more capacitance at the
top. The fitted values, in ``flow/rse_lane/layer_rc.tcl`` and
``flow/rse_top/layer_rc.tcl``, agree with extraction within 1% in total and
within 6% on every layer class of more than 1,000 nets. The flow reads them
from placement on (``LAYER_PARASITICS_FILE``).

The per-layer values were not what made the estimate kind. The lane's
global-routed netlist with sign-off's parasitics reads -63.6 ps, as at
sign-off, and its flow report had read -41.8 ps, not the +18 ps that repair
printed before power recovery and the incremental route. The clock tree is
most of the rest: extraction adds 43 to 55 ps to the lane's clock arrivals
(section 2.2), which the tree builder and the repair at placement do not see.
The remaining misses are for the ECO on the extracted database (section 6).

4. Lane straps
==============

The M5 straps had gone from 5.4 to 2.7 um to cure one spot, a row end beside
an SRAM halo 4.8 um from its nearest M5 via. They are back at 5.4 um, and
``flow/rse_lane/pdn_slots.tcl`` draws a short M5 pair at every row end with
no strap of its net within 1.08 um, with pdngen's own via stacks at every
followpin and M6 strap it crosses (37 segments on the closure lane). Drops
below come from an own static analysis with sign-off's layer resistances,
feed points and per-cell power, on one placement (the second pass) with each
grid rebuilt on it. The same analysis reads the second-pass grid at 0.42%, as
sign-off did.

================================ ========= ============= =========== ===========
Grid                             M5 pitch  M5 tracks     Worst VDD   Worst VSS
================================ ========= ============= =========== ===========
First pass                       5.4 um    434 blocked   0.70%       0.47%
Second pass                      2.7 um    930 blocked   0.42%       0.29%
Closure                          5.4 um    490 blocked   0.48%       0.47%
================================ ========= ============= =========== ===========

About 440 M5 tracks (6.3% of the layer) are free again. The worst point of
the closure grid is now an SRAM's supply pin, not a cell, so the margin to
the lane's 0.6% (0.12%) rests on the SRAMs' stated power.

5. Lane scan outputs
====================

The stitch had put each scan-out buffer (a BUFx4) beside its chain's last
flop, so the port net ran across the lane, 5.3 kohm and 66.8 fF, and the
top's route added its own load behind it. The buffer is now a BUFx8 placed
at the pin, and the chain's last net is the lane's own, which repair buffers.
On the closure lane all 17 buffers stand within 3.3 um of their pins.

6. Staging fill queue
=====================

The formal check ``tests/formal/staging_queue`` had proven that the staging
fill queue never held two beats, so its second entry was dead logic. The
queue is now one beat register and a valid bit. A beat that is held is
written in the cycle the next beat is taken, because ``fill_ready`` had shown
its bank free, so the entry is always empty when a beat arrives. The ready
term that counted a held beat against ``fill_ready`` was dead as well and is
gone. ``make formal`` proves three properties of the queue as it is now.

========== ============================================================ =======
Task       Property                                                     Result
========== ============================================================ =======
no_drop    no beat arrives while one is held                            pass
equiv      outputs and SRAM writes equal those of the two-entry queue   pass
cover      a held beat is written                                       reached
========== ============================================================ =======

A copy of the RTL with the bank check taken out of ``fill_ready`` fails both
proofs, and one that keeps a held beat for one cycle only fails ``equiv``.
The bench's twelve runs pass with the same figures (281.63 Gb/s, 8 cycles),
and the lane synthesizes to 48,651 cells, 376 fewer than before.

7. Shift-mode hold
==================

In the shift mode the tester drives and strobes against the same reference as
the function budgets, the mean register clock arrival, which the integration
notes publish for each corner. Against the clock pin instead, an input that
changes at the tester's clock edge would race every register by the whole
insertion delay. ``flow/rse_top/shift.sdc`` gives this reason. The misses that
remain (``rst_n`` into the core reset synchronizer's first stage and 42
outputs whose registers sit well ahead of the mean) are repaired by hold
buffers in the top's ECO, which repairs the shift mode after the function
mode.

8. Scan stitch and synchronizers
================================

The stitch had kept a synchronizer's first stage from ending a chain, but not
from ending a piece of chain that a lockup latch follows, and the core reset
synchronizer's first stage drove such a latch. ``scan_stitch.tcl`` now applies
the rule at every piece's end and stops with FLW-0919 if it cannot. A first
stage still drives its second stage and, through its scan output, the next
flop's scan input, which sign-off's crossing check accepts.

9. Lane
=======

The closure lane was built by ``make lane-final LANE_WORK=pass3`` (flow of
commit 16ef519, 4 threads to the tree, 8 from global route on) and repaired
by ``make lane-eco`` with the ECO of that commit. The tables below compare it
with the second-pass lane.

============================== ================= ================= =================
Stage                          Second pass       Closure           Closure, ECO
============================== ================= ================= =================
Synthesized cells              49,027            48,651            48,651
Placed cells (before tree)     52,351            51,680
Hold buffers at the tree       803               4
Global route, flow's slack     -41.8 ps          -5.5 ps
Global route wire length       672,671 um        677,427 um
Detailed route                 0 markers, 38 min 0 markers, 26 min 0 markers, 22 min
============================== ================= ================= =================

The ECO added or resized 464 cells, moved 318 and routed 5,639 nets again:
the nets of every cell that was free to move are routed again since the
second-pass ECO stopped on DRT-1231 (section 10). Its own estimate read
+12.7 ps of setup and +0.3 ps of hold after the repairs.

Sign-off's figures follow, at SS unless stated (``lane_p3_base`` and
``lane_p3_eco`` are runs with ``--only``).

================================= ================= ================= =================
Figure                            lane_signoff_5    lane_p3_base      lane_p3_eco
================================= ================= ================= =================
Setup                             -63.6 ps (373)    -34.8 ps (42)     +2.1 ps
Hold at FF                        -12.4 ps (8)      -11.6 ps (36)     -0.8 ps (1)
Slew over the limit               112 pins, 0.54 ns 16 pins, 0.37 ns  none
Mean port-register arrival        406.5 ps          337.6 ps
Port skew, worst corner           64.7 ps           55.1 ps (FF)
Clock skew                        138.4 ps          97.4 ps
Clock slew at TT                  80.0 ps           59.1 ps
IR drop, VDD and VSS              0.42%, 0.29%      0.48%, 0.48%
Power at TT on the workload       57.6 mW           59.2 mW
================================= ================= ================= =================

Port skew passes at SS (at most 45.5 ps) and misses at TT (49.7 ps) and FF
(55.1 ps). The ingress input registers at the lane's west end hang on leaf
buffers about 50 um from their parent, and extraction makes them 38 ps later
than the mean at FF. A trace of ``u_ingress/in_data_q[144]``::

    clkbuf_5_8_0_clk_regs  BUFx16f  (56.5, 48.9)  out 213.1 ps  (FF)
    clkbuf_leaf_12_clk_regs BUFx16f (7.9, 34.6)   out 293.2 ps
    u_ingress/in_data_q[144] CLK                      296.6 ps

The tree builder splits no long branch unless ``CTS_BUF_DISTANCE`` asks it to,
which the next pass sets. The one hold miss is an input path that the ECO's
estimate read at +0.3 ps. The ECO now gives every endpoint within 5 ps of a
hold miss a delay cell where its setup slack can carry one. That version
aborted twice (a path end used after an insertion, and ``get_property
slack_max``) before commit 4c2114f. Its run on the same closure lane, written
to the variant ``eco2`` with the steps of ``make lane-eco-run``, added 42
delay cells by hand, changed 485 cells and routed to 0 markers. Sign-off's
slack and electrical checks (``lane_p3_eco2``, ``--only``) then pass at every
corner: setup +0.02 ps at SS and hold +0.8 ps at FF.

Its full run, ``lane_signoff_7`` (configuration of commit f4c8562, recorded in
``runs/signoff.csv``), reads SIGNOFF OPEN with 27 checks passed and clocks
open: setup +0.018 ps at SS, hold +0.84 ps at FF, IR 0.48% on VDD and VSS,
59.26 mW, clock slew 59.0 ps at TT, and port skew 43.3 ps at SS, 50.0 ps at
TT and 55.4 ps at FF (at most 45.5). The own checks on the same layout
(``make check-scan-lane check-clock-slew-lane check-layout-lane`` and
``check-reset-lane`` with ``CHECK_RESET_SOURCE=netlist``) passed: 17 chains
shift 11,216 flops in 956 cycles, clock slew 12 of 12 (worst 59.3 ps, shift
mode at TT), layout 16 of 16, and the netlist reset simulation 2 of 2. The
closure top of section 12 holds this lane's views (written from its layout,
one corner a session) and its GDS.

10. Top
=======

The closure top is built by ``make top-final TOP_WORK=pass4 LANE_WORK=pass3``
on the closure lane's views, written from its routed layout before the ECO
(``build/rse_top/lane_p3``, clock pin 2.5 fF, insertion 276 to 389 ps at SS),
and with the ECO'd lane's GDS merged. The tables below compare the stages with
the third-pass top, from the flow's own reports at SS and FF with placement or
global-route parasitics.

=================================== ================= =================
Figure                              Third pass        Closure
=================================== ================= =================
Top registers, mean at SS           829 ps            488 ps
Lane clock pins at SS               430 to 444 ps     140 ps
Hold buffers at the tree            1,542             32
Global route, setup at SS           -230.3 ps         -9.2 ps (3)
Global route, hold at FF            -41.7 ps          -124.6 ps (58)
Global route wire length            531,690 um        542,644 um
=================================== ================= =================

The flow times both corners in one session, and the AXI clock, generated
behind the clock gate, then gets the slow corner's latency up to its gate at
the fast corner as well. The hold misses that the flow reports on the AXI
registers (-124.6 ps) are of that kind: the same database timed at FF alone
reads +8.9 ps on them. Timed alone, FF shows -40.0 ps on the pass-through
input registers (``pass_in`` into ``u_pass_stage0``), which the flow's hold
repair had left while it worked on the AXI endpoints.

Sign-off's checks of the closure top before its ECO (``top_p4``, with
``--only``, configuration of commit a06137a, the ECO'd lane's views and GDS)
are compared below with the third-pass top's full run.

=================================== ====================== ======================
Figure at SS unless stated          top_signoff_2          top_p4
=================================== ====================== ======================
Mean port-register arrival          829 ps (flow, GRT)     406.4 ps
AXI registers' mean arrival         n/a                    536.6 ps
Clock skew                          n/a                    226.1 ps
Port skew                           59.7 ps                60.6 ps
Clock slew at TT                    61.5 ps (1 pin)        303.7 ps (2 pins)
Setup                               -68.9 ps (268)         -105.9 ps (1,260)
Output setup                        -27.5 ps               -62.5 ps (7)
Hold at FF                          -4.2 ps                -0.1 ps (2)
Shift hold                          -85.7 ps (rst_n)       -186.2 ps (axi_rst_n)
Slew over the limit                 146 pins, 0.41 ns      381 pins, 0.51 ns
Crossings                           lockup latch after     pass
                                    a synchronizer stage
Routing                             0 markers              0 markers, 48 min
=================================== ====================== ======================

The spine and the root balance did what they were for: the lanes' clock pins
arrive at 140 ps and the top's mean at 406 ps instead of 829 ps, and the
stitch no longer ends a piece of chain on a synchronizer. The top's own
register tree, however, spreads over 226 ps, and that spread now sets the
worst paths. The worst setup path ends at a tracker register clocked 363 ps
after the clock port, 43 ps ahead of the mean, behind a lane whose request
leaves its pin 504 ps after the lane's clock pin. The AXI registers, behind
the tree builder's 16 delay cells, sit 130 ps after the core registers, and
two scheduler registers see 303.7 ps of clock slew. None of these was visible
at global route, where the flow read -9.2 ps. The ECO was not run on this
layout, so the slew and the shift-mode hold misses are as routed.

11. Top IR analysis
===================

Sign-off's IR analysis of the top was run again under version 1.6d
(``top_ir_retry``, third-pass top) and reads as before: 4.36% on VDD and 6.10%
on VSS. Its own current file (``VDD.current.csv``) shows where it draws each
lane's current. The eight M6 segments that carry most current (7.5 to 11.4 mA)
all lie between x = 218.68 and 219.29 um, the middle of the lanes' M6 straps,
one at each strap. In lane 0's band the M6 segments between x = 200 and
220 um carry 93.6 mA in all, against at most 8.0 mA in any other 20 um of the
band. The tool therefore hangs each lane's current on one point of each strap,
and the own combined map, which spreads it over the lane's supply vias, stands
in for it (``runs/ir_map.rst``).

12. Top register tree by region
===============================

12.1 Cause
----------

Timed with sign-off's extraction of the closure top (``top_p4``) by a script
that walks each register's clock path, the register tree had a clean H-tree
down to sixteen last branch points (336 to 359 ps at SS), and then leaf
buffers whose outputs spread from 371 to 507 ps. The builder spreads the last
branch points evenly over the bounding box of all top registers, which is the
whole block, and gives each an equal share of leaf clusters (14, the log's
"Sinks per sub-region"). The registers sit in the west column and in the two
channels that run east between lanes 0 and 1 and lanes 2 and 3, so branch
points over the lanes drove leaves up to 210 um away: ``clkbuf_4_10`` at
(243.9, 154.4) drove 13 leaves along the channel at y = 79.9 from x = 187 to
380 um, whose inputs arrived 91 to 131 ps after its output. The AXI registers
sat behind eleven delay buffers that the builder's own latency balance put
ahead of the AXI gate, 130 ps after the core registers.

12.2 Trees tried at placement
-----------------------------

The clock tree alone was built on the closure top's placement, with placement
parasitics and no repair, and each region's arrivals read at SS.

============================================ ========= ========= ========= =========
Tree                                         West sd   North sd  South sd  All
============================================ ========= ========= ========= =========
One tree, clusters of 20 within 25 um         26.0 ps   37.8 ps   34.0 ps  442 to 586 ps
A tree a region, clusters of 20 within 25 um   6.9 ps   19.6 ps   10.2 ps  191 to 428 ps
A tree a region, clusters of 10 within 15 um   6.2 ps    6.9 ps   10.0 ps  191 to 410 ps
============================================ ========= ========= ========= =========

``flow/rse_top/cts_pre.tcl`` now gives the west column and each channel a
root buffer and a net of their own, and the builder makes a tree for those
nets and the AXI gate's output only (``-clk_nets``), with clusters of 10
within 15 um and its latency balance off (``-delay_buffer_derate 0``).
``flow/rse_top/cts_post.tcl`` then puts BUFx12 stages ahead of the earlier
regions' roots and of the AXI gate until each region's mean at SS lies within
half a stage of the latest region's mean as built, before the lanes and the
top are balanced at the common root as before.

12.3 Two passes to global route
-------------------------------

``build/rse_top/pass5`` (commit 72d6fc6 with the region balance of ddc9064)
split the regions at the lanes' west edge. Its north channel's first leaves,
which drive the pass-through stage 0 registers at x = 52 to 77 um, hung 60 to
90 um from their branch point and came out 25 to 46 ps after that region's
mean. ``build/rse_top/pass6`` (commit ddc9064) starts from the same placement
and gives the channels' first 30 um to the west column's tree. Both passes
take the flow's repairs off the paths between ``clk`` and ``clk_axi`` after
the tree (``flow/rse_top/tree.sdc``): with both corners in one session the
flow had read hold misses on 1,496 endpoints there, at -93.6 ps, and set out
to buffer them.

=================================== ================= ================= =================
Figure at SS (flow, two corners)    Closure (pass4)   pass5             pass6
=================================== ================= ================= =================
Top registers after the tree        n/a               418.9 to 520.9    442.3 to 487.9
Top registers at global route       n/a               429.9 to 509.8    430.7 to 484.3
Mean, lane clock pins at GRT        n/a               126.3 ps          128.5 ps
Hold buffers, tree and GRT          32 and n/a        5 and 208         1,657 and 78
Global route, setup                 -9.2 ps (3)       -0.1 ps (1)       -13.3 ps (1)
Global route, hold at FF            -124.6 ps (58)    -16.5 ps (1)      +10.0 ps
Global route wire length            542,644 um        548,208 um        536,143 um
Global route overflow               0                 0                 0
=================================== ================= ================= =================

The 1,657 hold buffers of pass6 sit on ``pass_in`` into the stage 0
registers. Timed at FF alone after the tree, the channels' trees arrive 25 to
30 ps after the west column's (north 308.5 ps, south 312.6 ps, west 283.5
ps), whose registers hold the reference of the port budgets: the delay stages
that balance the regions at SS are cells, and the channels' own insertion is
mostly wire from the clock pin to the channel's root (one repeater there
takes 74 ps), which shrinks less than cells do at FF. At SS the regions agree.
pass6 was taken on to detailed routing, and pass5's detailed route was
stopped to keep the memory for one.

13. Rebuild from an empty build folder
======================================

The machine that held every build folder was replaced, so both levels were
built again from the committed flow (commit 0d9e950) in an empty
``build/``, with the targets that ``make signoff`` runs and their default work
folders (``build/rse_lane/main``, ``build/rse_top/main``). Each stage keeps
its thread count, so the rebuild should repeat the closure runs exactly.

``make lane-eco`` took 85 min 48 s from synthesis to the ECO's GDS. Its
figures match the closure lane's at each stage:

=================================== ========================= =========================
Figure                              Closure lane (pass3)      Rebuild (main)
=================================== ========================= =========================
Cells after placement               51,680                    51,680
Global route hold buffers           3                         3
Detailed route markers              0                         0
ECO: new or resized cells           485                       485
ECO: delay cells added by hand      42                        42
Port skew before the ECO, TT / FF   49.8 / 55.2 ps            49.7 / 55.1 ps
=================================== ========================= =========================

The port skew of the rebuild comes from ``signoff --only clocks`` on its base
variant (``lane_main_clocks``); the closure lane's from ``lane_signoff_6``,
which judged the same tree.

The rebuilt lane after its ECO had two full runs with ``--record``. Both wrote
the same 14 figures as ``lane_signoff_7``, so ``runs/signoff.csv`` did not
change: setup +0.018 ps at SS, hold +0.84 ps at FF, 48,660 synthesized cells,
569,029 um of wire and 59.26 mW. Both read port skew 43.4 ps at SS, 50.0 ps at
TT and 55.4 ps at FF, clock slew 59.3 ps at TT, IR drop 0.48% on VDD and VSS,
mutants 29 of 30 and 19 of 20, and coverage 100% of lines and branches.

=================== ================================ ==================================
Run                 Verdict                          Open or failed
=================== ================================ ==================================
``lane_signoff_8``  SIGNOFF FAIL, 26 passed          clocks open; rtl failed
``lane_signoff_9``  SIGNOFF OPEN, 27 passed          clocks open
=================== ================================ ==================================

In ``lane_signoff_8`` the rtl check's random comparison reported 541
differences from the RTL, the first on ``u_egress.tx_data_q[100]`` in cycle 0,
over 34,812 compare points, of which the proof left 6
(``u_parking.released_count[0]`` to ``[5]``) to the random runs. The same check
alone on the same netlist and RTL (``lane_rtl_2``, ``--only rtl``) and in the
full run ``lane_signoff_9`` counted 34,950 compare points, left the same 6 to
the random runs, and passed, as it did in ``lane_signoff_7`` on the same
layout. ``lane_signoff_8`` ran beside the top's detailed route and the lane's
own checks; what made its count of compare points differ was not found, and
the failure is listed as a miss of that run.

14. Lane port registers: a third tree
=====================================

The lane's port skew has missed in three trees. The last two meet it at SS
and miss it at TT and FF:

================================================ ============================ =====================
Tree                                             Port skew (at most 45.5 ps)  Run
================================================ ============================ =====================
BUFx4 and BUFx8 (second pass)                    64.7 ps at the worst corner  ``lane_signoff_5``
BUFx12 and BUFx16f, clusters of 14 within 18 um  50.0 ps TT, 55.4 ps FF       ``lane_signoff_7``
The same with ``-distance_between_buffers 30``   52.7 ps TT, 57.3 ps FF       ``lane_p4_clocks``
================================================ ============================ =====================

The third tree (``build/rse_lane/pass4``, the closure lane's flow with only
the tree builder's buffer distance set, judged on its routed layout before
the ECO) gained a level on every path of the register tree (depth 6 to 7,
against 5 to 6 in the builder's report), its mean at FF rose from 219.0 to
224.3 ps, and the west-end registers still came last: 115 port registers lie
over the limit at TT (43 in the closure tree) and 159 at FF (79), the worst
again an ingress input register (``u_ingress/in_data_q[78]``, 57.3 ps after
the mean at FF), and 5 register clock pins see 75.0 ps of slew at TT (at most
60). Its global route held the same 0 overflow with 2,847 um more wire. The
change was not taken.

The last two trees miss where cells speed up more than wires do: the ingress
input registers sit at the lane's west end, at the far end of the tree's
longest branches, and the part of their insertion that is wire (80 ps at FF
from the parent's output to the leaf's output over a 50 um feed, section 9)
shrinks less from SS to FF than the cell part of the mean, which is why SS
passes and FF misses by the most. The fix that follows from it is to give the
port registers of each edge a branch of their own, balanced at FF as well as
at SS, which the tree builder cannot be asked for; ``rse_lane:clocks`` stands
in ``signoff/pending`` with the best figure (``lane_signoff_8``) and this
cause.

15. Top after its ECO
=====================

15.1 Rebuild and route
----------------------

``make top-eco`` built the top in ``build/rse_top/main`` on the rebuilt
lane's views (written from its ECO'd layout, one corner a session) in 159 min
19 s, from synthesis to the ECO's GDS. Up to global route it repeats pass6 of
section 12.3 (536,143 um of wire, 78 hold buffers, no overflow). Its detailed
route took 75 min on 8 threads and left one marker, as pass6 did: a short on
M6 at (51.84, 300.03) um, where ``net2346``, the input buffer from a south
``scan_in`` port to ``u_lane0/scan_in[14]``, comes down through the lane's
M5 and M6 obstruction at its west edge.

15.2 ECO
--------

The ECO (``flow/rse_top/eco.tcl``) works on the extracted base layout in three
sessions: the function mode, the shift mode with the function mode's changes
held, and a check of the function mode after both, which then removes every
signal wire so that detailed routing starts again from the global route (the
clock wires are kept). Figures are the ECO's own, at SS for setup and FF for
hold, with extracted parasitics on untouched nets and global-route estimates
on the rest.

=============================== ================== =================== ==================
Session                         Setup at SS        Hold at FF          Slew misses
=============================== ================== =================== ==================
Function, before                -100.8 ps          -15.8 ps            908
Function, after                 -20.4 ps           -1.6 ps             0
Shift, before                   +4,747.6 ps        -46.3 ps (SS -62.1) 0
Shift, after                    +4,747.6 ps        +5.0 ps (SS +13.9)  0
Function, after both            -23.9 ps           +3.7 ps             0
=============================== ================== =================== ==================

The function session changed 893 cells (739 new, among them 100 delay cells
placed by hand on hold endpoints) and the shift session added 210; the last
session left the function mode's setup miss to sign-off. Detailed routing of
all 30,177 signal nets took 43 min on 12 threads and ended with 0 markers, so
the lane-edge short of the base route is gone.

15.3 Sign-off
-------------

``top_signoff_4`` is the full run of the top after its ECO, on the rebuilt
lane's views and GDS, with ``--record`` (configuration of commit 9a5ea6a).
``top_signoff_3``, the full run of pass6's layout before its ECO, was cut off
when the machine was replaced; its timing had finished, and the ECO's own
figures before its repairs (-100.8 ps, 908 slew misses) equal that layout's,
so its figures serve as the column before the ECO.

=================================== ===================== =====================
Figure                              Before the ECO        After the ECO
                                    (``top_signoff_3``)   (``top_signoff_4``)
=================================== ===================== =====================
Setup at SS                         -100.8 ps (1,402)     -37.5 ps (13)
Output setup at SS                  -30.8 ps              -28.8 ps (1)
Hold at FF                          -15.2 ps (181)        -1.2 ps (9)
Hold in shift                       -63.3 ps              -1.3 ps at FF (10)
Slew over 0.32 ns                   872 pins, 0.49 ns     2 pins, 0.325 ns
Port skew at SS                     n/a                   51.8 ps (20 of 1,075)
Routing markers                     1                     0
=================================== ===================== =====================

The run took 72 min 55 s and reads SIGNOFF FAIL with 23 checks passing
(among them drc, lvs, equiv, rtl, crossings, power, routing, bench, mutants
28 of 30 and 17 of 20, coverage 99.7% of lines and 99.8% of branches, and
gate simulation); grid and levels failed, and ir, slack, clocks and
electrical are open. Clock slew is 45.5 ps at TT and port skew passes at TT
and FF; at SS it misses by 6.3 ps (51.8 ps). The levels check
failed because it read the lane's sign-off folder at the start of the run,
while ``lane_signoff_9`` was rewriting it; run again alone afterwards
(``top_levels``, ``--only levels``) it reads OPEN, since the lane is open.
The mutants that survived (among them ``u_top_bist.busy`` and
``u_tracker.fin_valid`` stuck at 1) want better tests, which have not been
written.

The worst setup path starts at lane 0's tracker request
(``u_lane0/trk_req_chunk[1]``), which leaves the lane pin 508.6 ps after the
lane's clock pin (146.7 ps), and passes 16 cells, four repair buffers and an
inverter among them, of the tracker's one-cycle lookup into
``u_tracker.ready[0]``, whose clock arrives at 389.1 ps: the lookup's depth
behind the lane's output is the cause, which the ECO could not buy back by
sizing. The output miss is a lane scan output routed to the south ports, and
the hold misses are ring inputs into lane 0 that the ECO's estimate read at
+3.7 ps before detailed routing routed every signal net again.

``grid`` failed on 420 supply pins on no net: the 210 hold cells that the
ECO's shift session added. The check session holds them with
``set_dont_touch``, the database keeps that mark, and ``global_connect``, run
in the stock steps after the ECO, skips marked cells (ODB-0383). Commit
f59ef62 takes the mark off and ties every session's new cells to the
supplies; its check session, run alone on the same shift-session database,
left 0 open supply pins. The same fault stopped the IR analysis (``ir``: the
current of those cells cannot be counted), so the ``tool:`` row of the top's
IR analysis could not be tried again.

15.4 Own checks on the final layouts
------------------------------------

==================================== ============================================ ==========
Check                                Result                                       Verdict
==================================== ============================================ ==========
``make check-scan-lane``             17 chains shift 11,216 flops in 956 cycles    pass (3/3)
``make check-scan-top``              78 chains shift 48,954 flops in 956 cycles    pass (3/3)
``make check-clock-slew-lane``       worst 59.3 ps at TT, both modes               pass (12/12)
``make check-clock-slew-top``        worst 49.8 ps at TT on 4,099 top sinks        pass (12/12)
``make check-layout-lane``           16 targets                                    pass (16/16)
``make check-layout-top``            37 targets                                    pass (37/37)
``make check-reset-lane``            RTL 3/3, final netlist 2/2                    pass
``make check-reset-top``             RTL 3/3, final netlist 2/2                    pass
``make handoff-check``               2 modes at 3 corners against sign-off         pass
``make check-flat-timing``           setup -198.6 ps at SS, hold -22.7 ps at FF     fail (43/46)
``make check-ir-map``                2.75% (u_lane0, VDD) at 1.25 times peak       pass (29/29)
==================================== ============================================ ==========

The top's layout check first read 36 of 38: its configuration still put
``clk`` on the north edge, where it stood before commit 473aa76 moved it to
the west edge, and it followed a port to its lane pin through buffers only,
not through the ECO's hold delay cells on ring and fill inputs. Commit f59ef62
puts ``clk`` on the west edge in the check and follows delay cells too; a new
self-test case (a delay cell that feeds the wrong lane) must fail, and does.

Flat timing, which reads both levels' netlists and sign-off parasitics in one
session, fails where the views hide what lies inside the lane:

- Setup at SS, -198.6 ps: ``scan_in[22]`` into lane 0's first scan flop
  (``u_lane0/u_ingress/in_data_q[226]``, SI) in the function mode. The port
  sits on the south edge and lane 0 is the northmost lane; its BUFx3 drives
  53 fF, and the slew at the lane's first hold cell inside the pin is 627 ps,
  which the top's own timing, with the lane as a Liberty view, cannot see.
  The scan inputs of the upper lanes need a repeater on the top's side, as
  the scan outputs got in C4.
- Hold at FF, -22.7 ps (and -22.8 ps in shift): ``ring_in0_data[149]`` into
  lane 0's ingress register ``in_data_q[149]``, which is clocked 399.5 ps
  after the pin at FF against the top's reference of 246.6 ps. These are the
  west-end ingress registers that the lane's port skew row names. The top's
  own timing through the lane's views read the ring inputs at -1.2 ps at
  worst, so the views do not carry the whole of these registers' late clock;
  where the difference enters was not traced.

16. Block views, port slews and the top's hold
==============================================

16.1 Cause
----------

Flat timing on the layouts of section 15 failed where the lane's views hide
what lies inside the lane. Two faults of the views explain both misses, and a
third turned up while they were traced.

- ``write_timing_model`` leaves the SDC's derates out. The lane's views
  written from ``flow/rse_lane/flow.sdc`` with and without its
  ``set_timing_derate`` lines came out byte for byte the same. The next level
  derates the view's delay arcs as a cell's, but its setup and hold checks
  hold the lane's own clock and data paths, underated. At
  ``ring_in_data[149]`` the view's hold check at FF was 154.4 ps, the lane's
  own timing of the same path without derates gives exactly that (clock at
  the register 278.5 ps, data 119.7 ps, hold time -4.4 ps), and flat timing
  implies about 179 ps at the pin. Sign-off's top timing read 162.4 ps, since its
  session derates checks as well; the flow's read 154.4 ps.
- A view's pins carry no slew limit. The top's timing reached lane 0's
  ``scan_in[12]`` pin at 626.6 ps behind a BUFx3 and a route from the south
  edge, and neither the flow's repair nor sign-off's electrical check judged
  it. The top's output ports had no limit either: ``scan_out[14]`` left the
  block at 448.7 ps.
- A view written after any slack query of the session came out with clock to
  output arcs 13 ps longer at FF (27 ps at SS). The lane's own timing of
  ``csr_busy`` with the SDC's 10 fF load gives 336.8 ps; the view written
  first gives 335.9 ps there, the view written after the queries 348.9 ps.

16.2 Fix
--------

``flow/common/block_views.tcl`` (commit da4be22) writes the view first, then
times each input with and without the derates and adds the difference of its
worst slack, rise and fall apart, to its setup and hold checks, and gives
every pin the cell libraries' limit of 320 ps. The lane's views take up to
37.2 ps at SS (``scan_in[12]``, hold), 29.5 ps at TT and 25.5 ps at FF on
462 inputs, and the hold check of ``ring_in_data[149]`` at FF goes from
154.4 to 174.3 ps. The top's SDCs of both modes set the same slew limit on
every output (commit 09e4b69).

16.3 Top rebuild and ECO
------------------------

The top was built again in ``build/rse_top/main`` on the amended views, from
synthesis (commit 09e4b69). At global route it read setup -0.2 ps at SS on 2
endpoints and hold +2.9 ps at FF, with 553,419 um of wire and no overflow,
against -13.3 ps and +10.0 ps on pass6 (section 12.3). Detailed routing took
55 min on 8 threads and ended with 0 violations. On that layout's extraction
the ECO read setup -123.2 ps at SS, hold -19.6 ps at FF on 1,328 endpoints,
the worst of them ring and fill inputs of lanes 0 and 3 whose checks now
carry the lane's derates, and 882 slew misses.

The ECO took four attempts, each stopped as soon as its figures showed the
fault, and the last was routed. Figures are the ECO's own, setup at SS and
hold at FF after each session's repairs, with extracted parasitics on
untouched nets and global-route estimates on the rest.

====================================== =================== =================== ================================================
ECO of commit                          Function session    Check session       Outcome
====================================== =================== =================== ================================================
09e4b69 (delay cells on 100 pins)      -40.3 / -7.8 ps     not reached         repair_timing added 19 hold buffers and stopped
                                                                               (RSZ-0064) on pins with 150 ps of setup to spare,
                                                                               and 100 cells placed by hand left -7.8 ps
f5923ad (a cell on every pin < 5 ps)   not reached         not reached         stopped in ``Path::vertex``: paths were read
                                                                               after the first edit
8936303 (floor 10 ps, shift 5 ps)      -41.4 / -0.1 ps     -128.2 / +2.9 ps    the shift session put HB4 cells (160 ps at SS)
                                                                               on ring and fill inputs left at +3.2 ps
68c3398 (shift repairs misses only)    -41.4 / -0.1 ps     -60.2 / +0.7 ps     routed
====================================== =================== =================== ================================================

The function session of the routed ECO changed 2,300 cells, 2,055 of them
new, among them 593 delay cells placed by hand on hold endpoints; 66
endpoints kept their miss for want of 60 ps of setup at SS. The shift session
added 8 cells and the check session 28, after which 13 slew misses remained
in the estimate. The check session's setup (-60.2 ps) is worse than the
function session's (-41.4 ps) because the new cells' nets carry no wire until
the next session estimates them. The function session's database is the
same under 8936303 and 68c3398, whose change touches only the shift session,
so the last attempt ran its shift and check sessions on it and the stock
steps from detailed route on.

16.4 Detailed route of the ECO
------------------------------

The stock detailed route of the ECO's result went from 10,059 markers to 78
in four iterations and then stalled between 25 and 40 for thirteen more. It
was stopped after 17 iterations and 50 min, with 34 markers (M4 to M6
shorts and three M4 end-of-line spacings), as not converging. Each marker of
its fifteenth iteration's report lies at the west edge of lane 1 or lane 2
(x = 51.6 to 52.1 um), where the router came down onto the lanes' M4 pins
through their M5 and M6 obstruction, as on the third-pass top (section 10).
All 593 delay cells that the ECO put in front of lane input pins stand within
10 um of a lane's west edge, and the cells that end within 2 um of that edge
went from 590 on the base layout to 1,305, taking the tracks that led into
the pins. The next ECO puts the delay on the driver's side of each net, away
from the lanes' edges.

With the route stopped, the rebuilt top has not been judged by sign-off, flat
timing or the own checks. The figures of section 15 (``top_signoff_4``)
remain the top's latest sign-off.

16.5 Checks on the rebuilt top before its ECO
---------------------------------------------

Two checks ran on the rebuilt top's routed base layout (``top_route_6``,
before its ECO) while its ECO could not be routed.

Flat timing (``flat_base6``, with sign-off's extraction of that layout from
``top_ir_base6``) reads hold at FF -22.0 ps on ``ring_in0_data[198]`` into
lane 0's ``in_data_q[198]``. The top's own timing of the same layout through
the amended views reads -17.8 ps at that lane pin and -18.4 ps at the worst,
so the views now come within about 4 ps of flat timing, where they were
21.5 ps apart on the layout of section 15. The remaining 4 ps were not
traced. Setup at SS fails by 217.1 ps on ``scan_in[20]`` into lane 0, whose
input buffer still drives 53.8 fF at 700.6 ps. Timed at SS with the same
extraction and the amended views, the base layout has 865 pins over the slew
limit, among them 9 lane input pins (lane 0's ``scan_in[10]`` at 735.3 ps)
and 26 scan outputs, which the new limits count. The base flow's repairs,
on their estimate, left them, and the ECO's slew repair took the misses to 13
in its own estimate; that result is not routed.

============================== ======================= =======================
Figure at the worst lane pin   Top through the views   Flat timing
============================== ======================= =======================
Hold at FF, section 15 layout  -1.2 ps (sign-off)      -22.7 ps
Hold at FF, ``top_route_6``    -18.4 ps (own session)  -22.0 ps
============================== ======================= =======================

Sign-off's IR analysis ran again on the same layout (``top_ir_base6``,
``--only ir``), which has none of the ECO's unconnected cells. It reads
31.4 mV (4.48%) on VDD at u_lane0 and 43.9 mV (6.28%) on VSS at u_lane1, as
before, and its voltage file gives each lane one VDD and one VSS terminal, at
x = 219.294 um in the lane's middle (u_lane0 at y = 273.057 um on VDD). The
analysis therefore still draws each lane's current at one point, and the
``tool:`` row stands, with the own combined map in its place.

17. Not run and open
====================

- The top's ECO route on the amended views (section 16.4) and its sign-off.
  Until it is judged, the top's open rows in ``signoff/pending`` stand as
  ``top_signoff_4`` read them, with the hold that flat timing found added to
  the slack row.
- The ECO's delay cells on the driver's side of lane inputs, and the
  function mode's setup after the ECO (-60.2 ps in the check session's
  estimate, the tracker lookup and the ring inputs of lanes 0 and 3).
- The tracker's lookup behind the lanes' requests (C6): an RTL change with
  the timing report as its reason has not been made.
- At the lane, port skew at TT and FF after three trees (section 14).
- ``make signoff`` from a clean checkout as one command. Its steps ran from an
  empty build folder as separate targets (section 13).
