.. ------------------------------------------------------------------
.. lane_place.rst    first full-size placement of the lane
.. ------------------------------------------------------------------

==========================
Lane placement, first pass
==========================

1. Run
======

The lane ``rse_lane`` was synthesized at the slow corner (LVT and RVT, SLVT
barred in synthesis), floorplanned at 53% starting utilization and placed at
full size with its scan chains stitched (``make lane-place``, NUM_CORES 4).
Timing is at SS with ideal clocks and placement parasitics. The SRAM views are
typical only, so every figure that passes through an SRAM is an estimate.

2. Results
==========

The figures of the run are listed below.

======================== ====================================
Figure                   Value
======================== ====================================
Core                     332.7 x 67.0 um, aspect 4.97:1
Cells after placement    51,427 (SLVT 1.8%)
Scan flops               11,353 in 17 chains of 667 to 668
Setup WNS, TNS           -27.9 ps, -75.8 ps (5 endpoints)
Hold WNS (ideal clocks)  -8.4 ps
Placed utilization       57.3%
======================== ====================================

The failing endpoints all lie in the parking unit's free-entry search, which
synthesis built as a ripple of OR gates fed by the egress credit count through
DEC::

    -27.9      1  u_parking/park_free$_SDFF_PP0_/D
    -23.1      3  u_parking/free_onehot_q[*]$_SDFF_PP0_/D
     -2.9      1  u_parking/released_count[*]$_DFF_P_/D

A second run on the RTL with 17 chains and the free-bank fill reached
WNS -48.3 ps and TNS -201.8 ps on 8 endpoints, 3.3 ps short of the target. Its
worst path starts at the egress credit count (``u_egress/count_q[4]``, 158 ps
to the end of the egress logic), passes the DEC entry logic (to 276 ps) and a
16-level OR ripple in the parking unit (593 ps) and arrives at
``u_parking/free_onehot_q[63]/D`` at 901 ps against 853 ps required. A trial
global route of that run had no overflow (M2 at 43.5%).

3. Diagnosis and next step
==========================

The 64-entry free search is a priority chain of about 25 OR levels after the
DEC decision. A prefix tree over the valid vector, or a search registered one
cycle ahead from the next-state vector, removes the chain, and a registered
credit-available flag beside DEC takes the egress counter off the path. Both
are RTL changes for the next pass.

The first synthesis gave 11,349 flops, which made 16 chains of 710, above
the limit of 700. The lane therefore has 17 chains.

4. Third pass
=============

The searches now sit in a module of their own (``rse_find_first``), which
hierarchical synthesis keeps, so the DEC verdict only selects between two
finished candidates. The egress registers its nonzero-credit flag beside the
count. Synthesis maps with ABC's speed script less its ``buffer`` step, since
global placement strips those buffers anyway. Run ``lane_place_3`` at commit
4b9cfe6 reached the target with no failing endpoint::

    worst slack max 0.8
    tns max 0.0
    worst slack min -9.8

The table compares the second and third runs.

========================== ================ ================
Figure                     lane_place_2     lane_place_3
========================== ================ ================
Synthesised cells          50,935           49,036
Placed cells               51,435           51,978
SLVT share                 1.9%             0.75%
Setup WNS, TNS             -48.3, -201.8 ps +0.8, 0.0 ps
Placed utilization         0.57             0.575
========================== ================ ================

The synthesised count is now under the 50,000-cell ceiling, by 2%. The own
layout check passed all 16 items on the placed database.

5. Not run
==========

Clock tree, routing, extraction and sign-off timing were not run in these
placement passes.
