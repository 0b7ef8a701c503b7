.. ------------------------------------------------------------------
.. top_route.rst    top clock tree, routing and GDS, first pass
.. ------------------------------------------------------------------

==========================================
Top clock tree and routing, first pass
==========================================

1. Run
======

The top ``rse_top`` was taken from synthesis through the clock tree, global
and detailed routing to GDS in ``build/rse_top/main`` (``make top-final``,
4 threads up to global routing, 8 in detailed routing). The lane is a macro
with development views, because the lane's own clock tree and routing have not
run yet. All figures are therefore estimates of the flow, not of the block.
Timing is at SS and FF with placement parasitics after the tree and global
routing parasitics after global routing, both with propagated clocks.

2. Lane views
=============

The views of the previous lane placement were written from a database without
a clock tree. Their clock pin carries the whole unbuffered clock net, and their
insertion delay is that net's wire delay. The first tree run on them was
stopped (``top_cts_1``): the top tree drove 2.3 pF at each lane pin, and repair
after the tree began at a setup WNS of -9,616 ps on the lanes' outputs.

For the rest of the work the same lane placement was given a trial clock tree
in a scratch session (the lane's own tree settings, SRAMs hung on register
leaves), and the views were written from it with ``lane_views.tcl``. The table
compares the clock pin of the two sets at SS.

========================= ===================== =====================
Figure at SS              Placed lane           Trial tree
========================= ===================== =====================
Clock pin capacitance     2,330 fF              1.6 fF
Insertion, early to late  0 to 862 ps           167 to 285 ps
Insertion at FF           0 to 412 ps           100 to 148 ps
========================= ===================== =====================

``lane_views.tcl`` first wrote the trial-tree views with ideal clocks, so their
arcs left out the tree that their insertion delay counted. It now propagates
the clock when the lane database holds a tree, as the routed lane will.

3. Clock tree
=============

The tree builder splits ``clk`` into a macro tree for the four lanes and the
AXI clock gate and a register tree on ``clk_regs``. Three faults were found
and fixed in the top's own hooks around the common ones, besides the views'
arcs of section 2.

- The builder times sinks against ``clk`` only. The 93 AXI registers behind
  the generated clock ``clk_axi`` read as arrival 0 (CTS-0179), and the latency
  balance put 22 delay buffers, 620 ps, in front of the lanes. The lanes'
  registers then ran 550 ps behind the tracker, which missed setup by 416 ps.
  ``flow/rse_top/cts_pre.tcl`` deletes ``clk_axi`` for the build, and the SDC
  that ``cts_post.tcl`` sources creates it again.
- The balance sets a lane by the late insertion of its view and by the AXI
  gate's branch, and left the lanes' registers about 100 ps ahead of the
  top's mean. Hold repair then ran out of buffers (RSZ-0060).
  ``flow/rse_top/cts_post.tcl`` now puts BUFx4 cells in front of each lane
  clock pin until the lane pin's arrival plus the midpoint of the view's
  insertion meets the mean arrival at the top's registers at SS. Three or four
  buffers went in front of each lane.
- The common hook looks for leaves named after ``clk``, which the split names
  after ``clk_regs``. The top's hook hands it the register tree's net.

The clock arrivals after global routing are listed below, at rising edges, in
ps. A lane's registers sit at its pin arrival plus the view's insertion
(209.5 ps at SS and 122.2 ps at FF, midpoints).

============================ ========= ========= =========
Sinks                        min       mean      max
============================ ========= ========= =========
Top registers, SS late       483.3     553.1     678.6
Lane clock pins, SS late     329.7     335.7     339.9
Top registers, FF early      258.8     321.6     409.5
Lane clock pins, FF early    184.9     188.8     191.9
============================ ========= ========= =========

The lanes' registers therefore sit at 539 to 549 ps at SS and 307 to 314 ps at
FF, within 15 ps of the top's mean at both corners. The top's own registers
spread over 195 ps at SS. The latest are the pass-through flops at the east
end of the channels.

4. Results
==========

The table compares the four tree runs on the trial-tree views, each with one
fix more than the one before. Slack is in ps after the tree's repair, SS for
setup and FF for hold.

======================== ============ ============ ============ ============
Figure                   top_cts_2    top_cts_3    top_cts_4    top_cts_5
======================== ============ ============ ============ ============
``clk_axi`` in the build yes          no           no           no
Lane clock buffers       none         none         3 or 4       3 or 4
Views' arcs              ideal clock  ideal clock  ideal clock  with tree
Setup WNS                -194.6       -373.8       -373.8       -373.8
Hold WNS                 not reached  -203.5       -123.1       +9.9
Hold buffers             not reached  7,156        7,182        4,295
Outcome                  ended        RSZ-0060     RSZ-0060     saved
======================== ============ ============ ============ ============

``top_cts_2`` was still repairing setup on the lane-to-tracker paths after
4,182 passes when the session that ran it ended. ``top_cts_5`` is the saved
tree. Its setup and hold after the tree and after global routing are listed
below, in ps.

============ ============ ============ ============ ============
Stage        SS setup     SS hold      FF setup     FF hold
============ ============ ============ ============ ============
Tree         -373.8       +9.6         -317.1       +9.9
             (TNS -1,395)              (TNS -625)
Global route -72.2        +10.8        -19.6        +10.0
             (TNS -138)                (TNS -32)
============ ============ ============ ============ ============

The remaining setup misses are the two scan outputs of chains 7 and 8 in
function mode, whose budget is 227 ps. Both chains end on pass-through flops
at the east end of the northern channel (``u_pass_stage0.pass_out[529]`` for
chain 8), about 350 um east and 235 um north of their pins at the south-west
corner::

    u_pass_stage0.pass_out[529]$_DFF_P_/QN   677.1
    scan_out_buffer_8/Y (BUFx24)             713.9
    scan_out[8] (out), 111.6 fF, 2,555 ps    1560.5    slack -373.8 after the tree

The output net has no buffer along its length. Global-routing parasitics put
its wire at 562 ps on the upper layers, against 847 ps from the placement
estimate, which leaves -72.2 ps.
The other figures of the run are listed below.

======================== ==================================================
Figure                   Value
======================== ==================================================
Block                    391.5 x 313.2 um
Cells                    29,242 placed, 33,920 after the tree, 34,455 after
                         global routing
Global route overflow    0, after 13 extra iterations; M2 18.9%, M7 20.9%,
                         M8 unused
Global route wire        565,523 um
Detailed route           0 violations after iteration 9 (10,550 after
                         iteration 0), 506,316 um of wire, 373,966 vias,
                         no wire on M8 or M9
Flow's IR estimate       1.33% on VDD and 1.08% on VSS, fed at every M9
                         strap rather than at the bumps
Run times                tree 11.0 min, global route 14.8 min, detailed
                         route 58.9 min (8 threads, 20.9 GB), finishing
                         3.2 min
======================== ==================================================

The GDS holds the top's cells and wiring. The four lanes and the two top SRAMs
are empty in it, the SRAMs because the kit has no layout for them and the
lanes because the routed lane's pins no longer match the development views
(799 of its 806 pins moved since the previous placement).

5. Failed or not run
====================

- The lane views are development views from a trial tree. The top must be
  rebuilt from the views of the routed lane, and its lane delay buffers will
  then be counted again from those views.
- Chains 7 and 8 miss their function-mode budget by 72 ps after global
  routing. The stitch has to end them near their scan outputs.
- The top has 34,455 cells after global routing, 4,709 of them hold buffers.
  The limits' ceiling of 32,000 cells applies to the synthesised netlist,
  which holds 25,144.
- The lane's routed GDS appeared during this run, and the first merge took it
  in against the old pins. The GDS was merged again with ``LANE_GDS=``, which
  leaves the lanes empty.
- Timing after detailed routing, sign-off's whole run and sign-off's IR
  analysis on the bumps were not run. The ``top-ci`` target and the early
  sign-off run on its database passed.

6. Second pass on the routed lane's views
=========================================

The top was built again from synthesis on the views of the routed lane
(``lane_route_1``, its SPEF and propagated clocks, one corner a session),
with the scan chains folded back toward their ports (commit d6a64b3), the HB
cells free for hold repair and the lane's tree settings. The table gives the
figures of each stage, at SS with ``scan_enable`` and ``test_mode`` held at 0
where noted, since the flow's own view also times the shift paths at the core
clock.

========================== ============================================ ==========
Stage                      Figure                                       Run
========================== ============================================ ==========
Placement                  10 chains of 409 flops, 2 lockup latches;    top_place_3
                           WNS +10.9 ps after repair (ideal clocks);
                           29,076 cells, SLVT 16.8%
Clock tree                 1,650 hold buffers (4,709 in the first       top_cts_6
                           pass); lane pins 3 to 8 delay buffers each
Global route               no overflow, 545,989 um; WNS -31.6 ps        top_grt_2
                           (``u_regfile.desc_wdata``), hold -53.5 ps
                           at ``u_pass_stage0`` from ``pass_in`` (with
                           ``scan_enable`` at 0)
========================== ============================================ ==========

The shift path from the lockup latch into ``u_axi_slave.irq`` reads -291 ps in
the flow's view, where ``clk_axi`` runs at its functional period. Sign-off's
shift mode clocks both at 10 ns.

Detailed routing resumed from the saved global route and reached no marker
after its sixth iteration, in 48 min at 8 threads (487,955 um of wire), and
the GDS followed (``top_route_2``).

7. First full sign-off of the top
=================================

``signoff run signoff/rse_top.toml`` ran every check on ``top_route_2`` (run
``top_signoff_1``, configuration of commit 3441d5a and before). The bench of
that run held a draft run that was later changed (``runs/bench.rst``,
section 4.2), so its bench, coverage, mutants and gate simulation results do
not stand. The configuration also lacked the top's scan, lockup, address-bit
and reset-synchronizer entries, which commit 5f07e9a added. The layout checks
stand and are listed below.

============ ========================================================== ======
Check        Figure                                                     Result
============ ========================================================== ======
drc          no marker of the kit's deck, in 50 min                     pass
lvs          traced                                                     pass
routing      0 violations                                               pass
ir           33.8 mV (4.83%) on VDD and 45.6 mV (6.51%) on VSS at the   fail
             middle of the lanes, against 1.8%
slack        setup -54.7 ps at SS (lane 0 tracker request into the      fail
             tracker), hold -28.8 ps at FF (``pass_in``), -131.3 ps in
             shift (``rst_n`` into the core reset synchronizer)
clocks       port skew 88.7 ps at SS (at most 45.5), clock slew 63.1 ps  fail
             on 2 pins at TT
electrical   slew up to 0.42 ns at SS on 100 pins                       fail
============ ========================================================== ======

The IR analysis gives each lane its 56.85 mW as one instance. The analysis
joins all supply pin shapes of a macro in one node and draws that current at
the middle of each of the lane's M6 straps, which reads two to three times the
drop of the same current spread over the lane. The project's own combined map
(``check-ir-map``) cuts each lane's pins off, draws the lane's M6 straps as the
top's wires and hangs on each of the lane's 806 V5 vias the current that the
lane's own analysis found there. On this layout it read the top's drop over
lane 0 at 17.55 mV and the combined drop at 21.67 mV (3.10%) at 1.25 times
peak, just over the 3% target. The M8 and M9 straps were therefore widened
from 1.6 um to 2.0 um, the layers' widest wire, for the third pass.

8. Third pass on the second-pass lane
=====================================

The top was built again in ``build/rse_top/pass3`` (``make top-final
TOP_WORK=pass3 LANE_WORK=pass2``, commit f6d77d5) on the views of the
second-pass lane, with the SRAM keep-out of 1.08 um on every side and the
wider M8 and M9 straps.

========================== ============================================ ==========
Stage                      Figure                                       Run
========================== ============================================ ==========
Placement                  29,017 cells, SLVT 16.9%                     top_place_4
Clock tree                 1,542 hold buffers; lane pins 3 to 8 delay   top_cts_7
                           buffers each; top registers at 829 ps mean
                           (SS, late, read after global routing)
Global route               no overflow, 531,690 um; 349 hold buffers    top_grt_3
Detailed route             0 markers after 7 iterations, 44 min,        top_route_3
                           477,420 um
========================== ============================================ ==========


The top's full sign-off run on this layout (``top_signoff_2``, configuration
of commit 29a2251, ``-D work=pass3`` with the second-pass lane's GDS and
views) passed 23 checks and wrote the top's figures to ``runs/signoff.csv``::

    SIGNOFF FAIL rse_top (not signed off): 23 passed; failed: crossings, ir,
    slack, clocks, electrical, levels; not applicable: frozen, antenna,
    rebuilt, faults, record

Among the checks that passed are drc (no marker of the kit's deck, 46 min),
lvs, routing, equiv, rtl, gate simulation of both netlists with the memory
test of every SRAM, bench, coverage (99.1% of lines, 99.2% of branches) and
mutants (28 of 30, 17 of 20 in control). The misses are listed below, with
the change from ``top_signoff_1`` on the second pass.

============ ============================================ ==================== ======
Check        Third pass                                   Second pass          Change
============ ============================================ ==================== ======
ir (tool)    30.5 mV (4.36%) VDD, 42.7 mV (6.10%) VSS     33.8 mV, 45.6 mV     better
slack        setup -68.9 ps (SS, ``pass_in``), hold       setup -54.7 ps, hold mixed
             -4.2 ps (FF), shift hold -85.7 ps            -28.8 ps, -131.3 ps
clocks       port skew 59.7 ps, slew 61.5 ps on 1 pin     88.7 ps, 63.1 ps     better
electrical   slew up to 0.41 ns on 146 pins at SS         0.42 ns, 100 pins    worse
crossings    lockup latch after the core reset            not judged (no       new
             synchronizer's first stage                   entry yet)
levels       the lane's run had a stale pending row       not reached          fixed
============ ============================================ ==================== ======

The levels check took the lane's verdict from a trial run in another folder
on the same GDS, whose IR row had become stale. With that folder removed it
reads the recorded lane run, which is OPEN. The setup misses fall into three
groups: ``pass_in`` into the pass-through flops (19 endpoints), the lanes'
tracker requests into the tracker (118) and the scheduler's ``judge_chunk``
fan-out (120). None of them was repaired on extracted parasitics, since the
ECO stage exists only for the lane so far. The crossing miss comes from the
stitch, which ended a chain segment on ``u_clock_reset.u_core_sync.stage1``
and put a lockup latch after it, so that stage feeds two cells. With the
misses in ``signoff/pending`` (commit 8ce103d), the same six checks run
again with ``--only`` ended::

    SIGNOFF PARTIAL rse_top (not signed off): 0 passed; open: crossings, ir,
    slack, clocks, electrical, levels

The own checks on this layout and the second-pass lane gave these results.

==================== ==================================================== =======
Check                Result                                               Verdict
==================== ==================================================== =======
Scan shift, top      78 chains through 49,506 flops, 409 to 668 a chain,  pass
                     10 of the top and 68 through the lanes
Reset (netlists)     28 control outputs of the top and 13 of the lane     pass
                     known for 64 cycles after reset
Layout targets       37 items of the top, 16 of the lane                  pass
Combined IR map      2.54% at 1.25 times peak (u_lane0, VDD); the top's   pass
                     part 15.40 mV, 1.76% at peak
Flat timing          func SS setup -187.0 ps through lane scan ports,     fail
                     FF hold -12.4 ps inside a lane, shift hold -85.7 ps
Clock slew, top      99.3 ps at TT on the lanes' clock pins (5 sinks)     fail
Clock slew, lane     80.0 ps at TT on 9 sinks                             fail
==================== ==================================================== =======

The worst flat path runs from a lane flop through the lane's ``scan_out``
port net (about 5 kohm from a BUFx4 inside the lane) and the top's route to
``scan_out[21]``, whose function-mode budget is 227 ps. The lane alone sees
this port with a 10 fF load, and the top alone sees it through the lane's
view, so only the flat run finds it. The lanes' clock pins are driven by the
top's BUFx4 delay buffers, which the top's own clock check does not count.

``make top-handoff`` wrote the hand-off views of this layout.
