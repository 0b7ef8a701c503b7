.. ------------------------------------------------------------------
.. lane_route.rst    lane clock tree, routing and GDS
.. ------------------------------------------------------------------

===============================
Lane clock tree and routing
===============================

1. Run
======

Run ``lane_route_1`` takes the third lane placement (commit 4b9cfe6 RTL with
the scan chains of commit 39a71c9) through the clock tree, global and detailed
routing and GDS (``make lane-final``; 4 threads to the tree, 8 from global
route on). Timing is at SS with parasitics estimated from placement or from
global route, as noted. The SRAM views are typical only, so every figure that
passes through an SRAM is an estimate.

2. Clock tree
=============

The first tree clocked the gated branches about 80 ps ahead of the free
register tree, whose leaves themselves spread over about 95 ps. Scan shift
paths crossed between the branches at almost every stitch, and hold repair
stopped at the buffer limit::

    [INFO RSZ-0046] Found ... endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

Three changes followed, each aimed at a cause seen in the reports:

* The chains take whole clock-gate groups and have a lockup latch (DLLx1)
  wherever the clock net changes, 84 in the lane.
* The tree balances the levels of its gated branches, and its clusters are
  smaller (20 sinks within 25 um, after leaf nets of up to 112 um).
* Hold repair may use the HB delay cells from the tree on.

The SRAM clock pins leave the tree before CTS and join the nearest ungated
leaf of the register tree after it (``flow/common/cts_pre.tcl`` and
``cts_post.tcl``). The SDC is then sourced again with the tree built, so that
the port budgets count from the registers' mean clock arrival.

The table compares the two trees, with placement parasitics.

========================== ==================== ====================
Figure                     First tree           Final tree
========================== ==================== ====================
Hold buffers               over 10,000, stopped 71
Setup WNS after repair     not reached          -0.9 ps
Hold WNS after repair      not reached          +9.5 ps
========================== ==================== ====================

3. Global route
===============

With the tree's double-spaced rule on its root nets, global routing overflowed
over the parking unit, whose 64 gated trees have their roots side by side.
The router removed the rule from those nets one by one and had not converged
after 60 extra iterations, so the run was stopped. Without the rule, the route
converged after 8 extra iterations with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              481590        221124           45.92%             0 /  0 /  0
    M3              670488        289240           43.14%             0 /  0 /  0
    M4              517336        198589           38.39%             0 /  0 /  0
    M5              541721        118579           21.89%             0 /  0 /  0
    M6              375614        130783           34.82%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 669057 um

After the flow's repair, with global-route parasitics, setup WNS was -7.8 ps
(TNS -28.0 ps, on input registers of the ingress and staging units) and one
scan input missed hold by 4.8 ps.

4. Detailed route and GDS
=========================

Detailed routing converged to no violation in 27 minutes on 8 threads, with
560,824 um of wire and 698,775 vias::

    [INFO DRT-0199]   Number of violations = 26898.    (pass 0)
    [INFO DRT-0199]   Number of violations = 3956.     (pass 1)
    [INFO DRT-0199]   Number of violations = 0.

5. Sign-off, first full run
===========================

``make signoff-lane`` ran every check on the routed lane of commit c805989,
with the bench of commit 1b410ed (run ``lane_signoff_1``). The verdict was
SIGNOFF FAIL with 22 checks passing, among them drc (no marker of the kit's
deck), lvs (traced, since ASAP7 has no LVS deck), routing, equiv, rtl,
structure, crossings, power, bench, coverage and mutants. The failures are
listed below with their figures.

============ ======================================================= ===========================
Check        Figure                                                  Cause
============ ======================================================= ===========================
slack        setup -23.6 ps at SS (32 endpoints, reduction slot),    repair at global route only
             hold -5.5 ps at FF (2 scan inputs)
electrical   slew up to 0.54 ns on 176 SE pins of the parking unit   scan enable net under-buffered
clocks       port registers up to 78 ps from the mean arrival        tree spread over 333 um
             (at most 45.5), clock slew 76.6 ps at TT (at most 60)   on 103 pins
ir           0.68% on VDD (at most 0.6), at the register tree's      lane grid fed over 13 M6
             first branch                                            pin shapes
gatesim      bist_fault: no fault planted in the netlists            model matched the RTL name
record       no row in runs/signoff.csv yet                          first recorded run
============ ======================================================= ===========================

Other figures of the run: 49,027 synthesised cells, 56,721 placed, 60.0%
utilization, 56.9 mW at TT on the workload (40.5 mW of it in the SRAMs, from
their estimates), clock latency 404 ps at SS. Every figure that passes through
an SRAM is an estimate.

6. ECO on the routed lane
=========================

``make lane-eco`` (``flow/common/eco.tcl``) reads the routed lane, extracts it
as sign-off does, repairs slew, setup (5 ps margin) and hold (8 ps margin) and
legalizes the new and resized cells (run ``lane_eco_1``)::

    [INFO RSZ-0038] Inserted 31 buffers in 35 nets.
    [INFO RSZ-0051] Resized 48 instances: 8 up, 0 up match, 0 down, 40 VT
    [INFO FLW-0931] ECO: 195 new or resized cells, 57506 nets to route again

Three ways of routing the repaired lane were tried. Detailed routing in the
same session, after an incremental global route with the touched nets ripped
up, crashed in its first pass (segmentation fault). The stock detailed route
on that database met the old wires with 1,570,668 markers at 60% of its first
pass and was stopped. With every wire removed and the lane routed again from a
new global route, routing converged to no marker, but sign-off then found
setup 184 ps worse than before the ECO:

========================== ==================== ====================
Figure                     lane_route_1         lane_eco_1
========================== ==================== ====================
Setup WNS at SS            -23.6 ps (32)        -207.9 ps (72)
Hold WNS at FF             -5.5 ps (2)          -2.6 ps (3)
Slew over the limit (SS)   176 pins             42 pins
========================== ==================== ====================

The new route took a different path for the reduction slot's alignment logic,
whose repair had been made on the old wires. The sign-off configuration
therefore names the database of ``lane_route_1``, and the ECO remains to be
done as an incremental route that keeps the untouched wires.

7. Sign-off, second full run
============================

With the SRAM models matching the fault's instance level by level (commit
81f4fa6), run ``lane_signoff_2`` on the same layout passed gate simulation
(24 of 24 items, bist_fault included) and wrote the figures to
``runs/signoff.csv``. Its verdict::

    SIGNOFF FAIL rse_lane (not signed off): 23 passed; failed: ir, slack, clocks, electrical

The four failures are those of the first run and stand in ``signoff/pending``.
Run ``lane_signoff_3``, on the same layout with that list in place, compared
its figures with ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN rse_lane (not signed off): 24 passed; open: ir, slack, clocks, electrical

8. Own checks on the routed lane
================================

The project's own checks ran on the routed lane of ``lane_route_1``.

==================== ====================================================== =======
Check                Result                                                 Verdict
==================== ====================================================== =======
Scan shift           17 chains shift 11,354 flops, 667 to 668 a chain,      pass
                     956 cycles, order as in the stitch report
Reset (netlist)      13 control outputs known for 64 cycles after reset     pass
Clock slew           76.6 ps at TT on 103 sinks (at most 60), 104.9 ps at   fail
                     SS and 73.2 ps at FF reported
==================== ====================================================== =======

Flat timing and the top's layout targets need the routed top and were not run.

9. Second pass
==============

The lane was built again from synthesis in ``build/rse_lane/pass2``
(``make lane-final LANE_WORK=pass2``, commit 5f07e9a) with three changes, each
aimed at one open check of ``lane_signoff_3``.

- IR drop. The worst VDD point sat at a row end beside an SRAM halo, whose
  nearest M5 strap with vias down to the rails was 4.8 um away. The M5 straps
  now repeat every 2.7 um instead of 5.4 um.
- Clock slew. Leaves of 20 sinks over 25 um gave a BUFx8 leaf up to 76.6 ps at
  TT. Leaves are now 14 sinks over at most 18 um.
- Scan-enable slew. Placement repair had left a BUFx10 driving 133 scan-enable
  pins of the parking unit. The flow SDC now limits fanout to 40.

The table compares the two passes as sign-off measured them (runs
``lane_signoff_3`` and ``lane_signoff_5``, the latter recorded in
``runs/signoff.csv``). Timing figures are estimates, as they pass through the
typical-only SRAM views.

============================ ========================== ==========================
Figure                       First pass                 Second pass
============================ ========================== ==========================
Placed cells                 56,721                     57,578
Hold buffers after the tree  71                         803
Detailed route               0 markers, 27 min          0 markers, 38 min
Wire length                  560,825 um                 576,589 um
Setup WNS at SS              -23.6 ps (32 endpoints)    -63.6 ps (373 endpoints)
Hold WNS at FF               -5.5 ps (2 endpoints)      -12.4 ps (8 endpoints)
Slew over 0.32 ns at SS      176 pins, up to 0.54 ns    112 pins, up to 0.54 ns
Port skew at SS              78.1 ps (at most 45.5)     64.7 ps
Clock slew at TT             76.6 ps on 103 pins        80.0 ps on 9 pins
Static drop, VDD / VSS       0.68% / 0.48%              0.42% / 0.29%
Power at TT                  56.85 mW                   57.63 mW
============================ ========================== ==========================

The IR drop now meets the lane's 0.6% share, and its pending row was removed
once sign-off reported that nothing failed under it. The clock slew misses
fell from 103 pins to 9, and port skew improved by 13 ps. Setup became worse.
Global routing had repaired it to +18 ps, and the extracted layout misses by
63.6 ps on paths from the egress credit register into the parking unit's
release queue. The slew misses moved from the parking unit's scan enable to
scan inputs and repair-buffer inputs of the ingress unit, whose routed wires
are slower than global routing estimated (``u_ingress/place8027/A`` at
0.53 ns). Both call for repair on the extracted database, the ECO of
section 10, which has not been applied to this layout.

The own checks on the second pass give these results.

==================== ====================================================== =======
Check                Result                                                 Verdict
==================== ====================================================== =======
Scan shift           17 chains through 11,354 flops, as stitched            pass
Reset (netlist)      13 control outputs known for 64 cycles after reset     pass
Clock slew           80.0 ps at TT on 9 sinks (at most 60)                  fail
Layout targets       16 items on the routed lane                            pass
SLVT share           1.04% of 57,538 cells (at most 28%)                    pass
==================== ====================================================== =======

The SLVT count was also given a limit of 0.5% once, and failed as it must::

    [ERROR FLW-0922] SLVT holds 1.04% of 57538 cells, above 0.5%

10. ECO with the wires kept
===========================

``flow/common/eco.tcl`` was rewritten so that the ECO keeps the routed wires
(commit 619817c). It extracts the routed lane as sign-off does
(``flow/common/extract.tcl``), repairs slew, setup and hold on those
parasitics with registers, latches and clock gates held, legalizes only the
new and resized cells, and rips up only the nets whose pins changed or moved
before the stock detailed route of the ``eco`` variant. On the first-pass
lane (``lane_route_1``) sign-off's slack, electrical and routing checks read
the figures below after one run of the script during its development (run
``lane_eco_2``). Its margins were tuned again after that run, and a later
trial left 3 setup endpoints at -11.0 ps and 7 slew pins at SS, so the
committed script has not been run in exactly this form on a routed lane.

============================ ==================== ====================
Figure                       lane_route_1         lane_eco_2
============================ ==================== ====================
Setup WNS at SS              -23.6 ps (32)        -7.9 ps (6)
Hold WNS at FF               -5.5 ps (2)          +8.0 ps
Slew over the limit (SS)     176 pins             none
Routing                      0 violations         0 violations
Wire length                  560,825 um           561,220 um
============================ ==================== ====================

The remaining setup misses are fill inputs into the staging unit's beat
registers (``fill_data[67]`` to ``u_staging/arrive_beat[76]``). The ECO has
not been applied to the second-pass lane, which the top holds, because the
top's views and sign-off would then have to follow it.
