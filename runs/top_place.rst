.. ------------------------------------------------------------------
.. top_place.rst    first full-size placement of the top
.. ------------------------------------------------------------------

=========================
Top placement, first pass
=========================

1. Run
======

The top ``rse_top`` was synthesized with the lane as a macro whose LEF and
Liberty were written from the placed lane, one session a corner, and placed
at full size (``make top-place``, NUM_CORES 4). The lane's views come from a
placed, unrouted database and the SRAM views are typical only, so the figures
are estimates.

2. Results
==========

The figures of the run are listed below.

======================== ====================================
Figure                   Value
======================== ====================================
Top cells after placement 29,215 (SLVT 16.4%)
Synthesized top area     54,221 um2 including the four lanes
Setup WNS, TNS           0.0 ps, 0.0 ps
Hold WNS (ideal clocks)  4.3 ps
======================== ====================================

A later run on the final lane database reached WNS +35.5 ps and TNS 0 at SS
(29,132 cells, SLVT 16.5%), with hold at +3.3 ps under ideal clocks. Its worst
path is ``u_pass_stage1`` to ``pass_out[409]`` (391.5 ps against 427 ps). A
trial global route left one overflow, after the router was given M8 at zero
capacity so that it does not block M7 over the lanes.

The block is 391.5 x 313.2 um: 4 lanes of 71.28 um, 3 channels of 6.48 um and
4.32 um margins north and south give the height, 5:4 gives the width, and the
west column is 391.5 - 334.9 - 4.75 = 51.8 um.

The picture ``images/rse_top_place.png`` shows the four lanes stacked in one
orientation, the two pass-through stages in the channels between lanes 0 and
1 and between lanes 2 and 3, and the top logic in the west column.

3. Not run
==========

Clock tree, routing, the top power grid's IR analysis and sign-off timing
were not run. The west column is dense around the two SRAMs, and its
congestion has not been measured yet.
