.. ------------------------------------------------------------------
.. ir_map.rst    combined static IR drop at 1.25 times peak
.. ------------------------------------------------------------------

================================================
Combined IR drop of the block at 1.25 times peak
================================================

1. Run
======

The block's supply budget is 3% of the 0.7 V supply (21.0 mV) at every point
of every lane, at 1.25 times the peak workload power. The drop at a lane
point is the top grid's drop there plus the lane's own drop at the same
point of the lane, so both levels are solved and added at each of the four
lane placements.

``scripts/ir_map.py`` (``make check-ir-map``) solved both levels with
OpenROAD's PSM. The lane was solved alone with its instance power, and each
of its supply vias then became a tap of the top's grid that draws the
current found in that via. The top was solved with its own instance power,
the four lanes' taps and the package bump feed points. The inputs were the
final databases of ``lane_route_2`` (``build/rse_lane/pass2``, base variant)
and ``top_route_3`` (``build/rse_top/pass3``, base variant), the instance
power tables of the levels' sign-off runs ``lane_signoff_5`` and
``top_signoff_2``, and the bumps of ``make top-bumps``. The scripts were
those of commit 075b9f3. The run took 204 s on 3 threads and passed all 29
of its checks:

.. code-block:: sh

   python3 scripts/ir_map.py \
     --lane-odb build/rse_lane/pass2/results/asap7/rse_lane/base/6_final.odb \
     --top-odb build/rse_top/pass3/results/asap7/rse_top/base/6_final.odb \
     --lane-power build/signoff/rse_lane/power/instances.tsv \
     --top-power build/signoff/rse_top/power/instances.tsv \
     --bumps build/rse_top/bumps.toml --out build/handoff_dev/ir_map
   python3 scripts/ir_picture.py --maps build/handoff_dev/ir_map/maps \
     --run "check-ir-map on build/rse_lane/pass2 and build/rse_top/pass3" \
     --out build/handoff_dev/ir_picture

``make ir-pictures`` runs the second step on the maps that
``make check-ir-map`` leaves and copies the pictures here.

The power that each solve drew is given in the following table.

===================== ============ ============= ==============
Level                 Peak (mW)    SRAM share    At 1.25 times
===================== ============ ============= ==============
Lane, each            57.63        12.60         72.04
Top, own cells        32.10        3.20          40.12
Block                 262.62                     328.27
===================== ============ ============= ==============

The SRAM shares are the stated estimates of the sign-off limits files, added
to the macros' table figures as sign-off's power check adds them.

2. Pictures
===========

Each picture shows one rail of the whole block, north up, at 1 um a pixel.
Every pixel holds the worst combined drop of the supply terminals inside it.
The colour runs from dark blue at 0 mV through cyan, green and yellow to red
at 21.0 mV, white is over the limit (no pixel is) and grey has no terminal
(the SRAM macros, whose terminal lies at their centre). The lane outlines are
black, and the scale underneath has a tick every 3 mV.

.. image:: images/ir_map_vdd.png

VDD: combined drop at 1.25 times peak, drawn by ``scripts/ir_picture.py``
from the maps of the run above.

.. image:: images/ir_map_vss.png

VSS: combined drop at 1.25 times peak, drawn by ``scripts/ir_picture.py``
from the maps of the run above.

The drop peaks on the east half of each lane, over the staging SRAMs, and the
top grid gives about six sevenths of it there.

3. Worst drop
=============

The worst point of each lane and rail is listed in the table, with its top
and lane parts. Lanes are numbered from the north. All figures are in mV, and
the share is of 0.7 V.

======= ====== ======== ======= ======= ======= ============ =====================================
Rail    Area   Worst    Share   Top     Lane    Point (um)   Lane cell
======= ====== ======== ======= ======= ======= ============ =====================================
VDD     lane 0 17.75    2.54    15.40   2.36    272.6, 295.9 staging bank 0, SRAM 1
VDD     lane 1 17.08    2.44    14.72   2.36    272.6, 218.2 staging bank 0, SRAM 1
VDD     lane 2 16.52    2.36    14.02   2.50    233.2, 140.4 staging bank 0, SRAM 0
VDD     lane 3 16.75    2.39    14.24   2.50    233.2, 62.6  staging bank 0, SRAM 0
VDD     top    13.44    1.92    13.44   ---     354.9, 311.9 filler at the north-east corner
VSS     lane 0 16.10    2.30    13.71   2.40    311.8, 295.5 staging bank 0, SRAM 2
VSS     lane 1 16.27    2.32    13.88   2.40    311.8, 217.8 staging bank 0, SRAM 2
VSS     lane 2 16.35    2.34    13.90   2.45    311.8, 94.7  staging bank 1, SRAM 2
VSS     lane 3 17.10    2.44    14.65   2.45    311.8, 16.9  staging bank 1, SRAM 2
VSS     top    11.57    1.65    11.57   ---     7.6, 133.1   arrival-state SRAM
======= ====== ======== ======= ======= ======= ============ =====================================

The worst point of the block is on VDD in lane 0 at 2.54%, 3.3 mV inside the
budget. The lane's own worst drop anywhere is 3.64 mV on VDD and 2.53 mV on
VSS, and the top's worst node is 15.40 mV on VDD and 14.60 mV on VSS. The
pictures' table agrees with ``ir_map.py``'s to 0.01 mV, the rounding of the
maps that both read.

4. Limits of the run
====================

- The layouts are the base variants. Neither level had an ECO database, and
  the map must be run again once one exists.
- The power is static: instance power from the workload's switching, scaled
  by 1.25. No dynamic drop or decoupling was analysed.
- Both SRAM powers are the stated estimates, and each SRAM macro draws its
  current at its one centre terminal in PSM. The drop inside a macro is not
  known.
- Sign-off's own IR check of the top, which draws each lane's current at the
  middle of its M6 straps, was not run again here.

5. Final layouts
================

``make check-ir-map`` (with ``make top-bumps``, which it now runs first) was
run again on the final layouts after both ECOs: ``build/rse_lane/main`` and
``build/rse_top/main``, eco variants, with the instance power of
``lane_signoff_9`` and ``top_signoff_4`` (lane 59.26 mW at peak, the top's own
cells 35.74 mW). It took 280 s and passed all 29 of its checks, and
``make ir-pictures`` redrew both pictures from its maps. Figures are at 1.25
times peak, against 21.0 mV.

======= ====== ================== ============ ============
Lane    Rail   Worst combined     Top part     Lane part
======= ====== ================== ============ ============
u_lane0 VDD    19.24 mV (2.75%)   14.91 mV     4.34 mV
u_lane1 VDD    18.69 mV (2.67%)   14.36 mV     4.34 mV
u_lane2 VDD    18.22 mV (2.60%)   13.81 mV     4.42 mV
u_lane3 VDD    18.17 mV (2.60%)   14.01 mV     4.16 mV
u_lane0 VSS    17.78 mV (2.54%)   13.31 mV     4.47 mV
u_lane1 VSS    17.94 mV (2.56%)   13.88 mV     4.07 mV
u_lane2 VSS    18.07 mV (2.58%)   13.91 mV     4.15 mV
u_lane3 VSS    18.81 mV (2.69%)   14.66 mV     4.15 mV
======= ====== ================== ============ ============

The top's worst node is 15.00 mV on VDD and 14.70 mV on VSS (12.0 mV, 1.71%,
at peak, within the top's 1.8% share), and its own cells' worst 14.97 mV.
The top's database still holds the 210 hold cells whose supply pins the ECO
left on no net (section 15 of the closure record). The map's check that every
instance has a power row passed, and its solve drew the whole of the expected
power (341.00 against 340.96 mW); how PSM placed those cells' current was not
looked into. Sign-off's own IR analysis refused them.


6. Layout of the third ECO pass
===============================

``make check-ir-map`` ran again on the top of ``top_eco_7`` (section 18 of
the closure record), with the lane of ``lane_eco_5`` and the instance power
of ``lane_signoff_9`` and ``top_signoff_7`` (lane 59.26 mW at peak, the top's
own cells 33.81 mW and its two SRAMs' stated 3.20 mW). Every cell of this
layout is on its supplies. It took 232 s and passed all 29 of its checks,
and ``make ir-pictures`` redrew both pictures from its maps. PSM drew
343.00 mW on the top against 342.54 mW expected. Figures are at 1.25 times
peak, against 21.0 mV.

======= ====== ================== ============ ============
Lane    Rail   Worst combined     Top part     Lane part
======= ====== ================== ============ ============
u_lane0 VDD    19.27 mV (2.75%)   14.94 mV     4.34 mV
u_lane1 VDD    18.69 mV (2.67%)   14.35 mV     4.34 mV
u_lane2 VDD    18.24 mV (2.61%)   13.82 mV     4.42 mV
u_lane3 VDD    18.19 mV (2.60%)   14.03 mV     4.16 mV
u_lane0 VSS    17.78 mV (2.54%)   13.30 mV     4.47 mV
u_lane1 VSS    17.95 mV (2.56%)   13.88 mV     4.07 mV
u_lane2 VSS    18.09 mV (2.58%)   13.93 mV     4.15 mV
u_lane3 VSS    18.84 mV (2.69%)   14.68 mV     4.15 mV
======= ====== ================== ============ ============

The top's own cells reach 15.06 mV (2.15%) on VDD and 12.18 mV (1.74%) on
VSS at 1.25 times peak, that is 1.72% and 1.39% at peak, within the top's
1.8% share. The drop is static; no dynamic drop was analysed.

7. Layout after the edit round and two more ECO rounds
======================================================

``make check-ir-map`` ran again on the top of ``top_eco_10`` (section 19 of
the closure record), with the lane of ``lane_eco_5`` and the instance power
of ``lane_signoff_9`` and ``top_signoff_9`` (lane 59.26 mW at peak, the top's
own cells 33.85 mW and its two SRAMs' stated 3.20 mW). It took 328 s beside
a sign-off run and passed all 29 of its checks, and ``make ir-pictures``
redrew both pictures from its maps. PSM drew 343.00 mW on the top against
342.59 mW expected. Figures are at 1.25 times peak, against 21.0 mV.

======= ====== ================== ============ ============
Lane    Rail   Worst combined     Top part     Lane part
======= ====== ================== ============ ============
u_lane0 VDD    19.27 mV (2.75%)   14.94 mV     4.34 mV
u_lane1 VDD    18.69 mV (2.67%)   14.36 mV     4.34 mV
u_lane2 VDD    18.23 mV (2.60%)   13.82 mV     4.42 mV
u_lane3 VDD    18.19 mV (2.60%)   14.03 mV     4.16 mV
u_lane0 VSS    17.78 mV (2.54%)   13.31 mV     4.47 mV
u_lane1 VSS    17.95 mV (2.56%)   13.88 mV     4.07 mV
u_lane2 VSS    18.08 mV (2.58%)   13.93 mV     4.15 mV
u_lane3 VSS    18.84 mV (2.69%)   14.68 mV     4.15 mV
======= ====== ================== ============ ============

The top's own cells reach 15.06 mV (2.15%) on VDD and 12.18 mV (1.74%) on
VSS at 1.25 times peak, as on the layout of section 6. The drop is static; no
dynamic drop was analysed.
