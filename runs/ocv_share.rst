.. ------------------------------------------------------------------
.. ocv_share.rst    setup slack lost to on-chip-variation derates
.. ------------------------------------------------------------------

=============================================
Derate share of the worst setup paths at SS
=============================================

1. Run
======

Both SDCs derate every cell and net delay by 5% (early 0.95, late 1.05) and
the typical-only SRAM macros by 10%, with propagated clocks. The script
``flow/common/ocv_share.tcl`` measures how much of the worst setup slack at SS
in the func mode those derates take, and how much of it falls on clock
insertion that launch and capture do not share.

The session is the one sign-off's timing script sets up for the corner. The
libraries (with sign-off's copies of the SEQ libraries), the final database,
the SS parasitics and the mode variables are read from sign-off's logged
script in ``build/signoff/<level>/timing/func/SS``. The SDC is the level's own
``func.sdc``, sourced from the project's root after ``/opt/signoff/sdc.tcl``
with ``clock_tree_built`` set. Clocks are then propagated, the analysis is
set to on-chip variation with recovery, removal and clock-gating checks, and
the parasitics are read again after the loads. The runs used the netlists
and parasitics of ``lane_signoff_5`` and ``top_signoff_2``. The command of
each level, with 1 thread for the lane and 2 for the top, run side by side,
was this (``OCV_CLASSES`` as in sections 3 and 4):

.. code-block:: sh

   OCV_SESSION=build/signoff/rse_lane/timing/func/SS/sta.tcl OCV_ROOT=$PWD \
   OCV_SDC=flow/rse_lane/func.sdc OCV_REPORT=/var/cache/afognak/ocv/lane \
   OCV_CLASSES='...' openroad -no_splash -no_init -threads 1 -exit flow/common/ocv_share.tcl

For each class the 20 worst setup paths, one to an endpoint, are read from
the timer's clock-expanded report. Each path is then found again by its
launch pin, first data pin and end edge, twice: once with the derates taken
off the clock paths only (the SDC's own derates set again with ``-data``) and
once with no derate. The differences from the derated slack are the clock
share and the total share, and the data share is their difference. The
derates are then set back, and the worst slack must come out as before. Not
one of the 200 rows changed its route when the derates came off.

The columns of the tables are these, all in ps:

=========== ================================================================
Column      Meaning
=========== ================================================================
Slack       setup slack with every derate, as sign-off reports it
CRPR        clock reconvergence pessimism credit taken by the timer
Launch      launch clock insertion from the edge to the launch clock pin, or
            to the reference pin of an input delay
Capture     capture clock insertion to the capture clock pin, or to the
            reference pin of an output delay
Common      launch-side arrival at the last pin both clock paths share
NC launch   launch insertion after that pin
NC capture  capture insertion after that pin
Clock       slack regained with the clock paths not derated
5% est.     NC launch times 0.05/1.05 plus NC capture times 0.05/0.95
Data        slack regained on the data path
Total       slack regained with no derate (Clock plus Data)
=========== ================================================================

2. Agreement with sign-off
==========================

Both sessions reproduce sign-off's worst setup slack before any figure is
taken, and every routed net was annotated.

===== ============== ============== ============
Level Run            Sign-off worst This session
===== ============== ============== ============
lane  lane_signoff_5 -63.6          -63.6
top   top_signoff_2  -68.9          -68.9
===== ============== ============== ============

3. Lane
=======

The lane's classes are the fan-out of ``u_egress/credit_west_q`` and of
``u_parking/release_valid_q``, the input ports, and the whole ``clk`` group::

   credit_west   {-from [get_cells u_egress/credit_west_q*]}
   release_valid {-from [get_cells u_parking/release_valid_q*]}
   input_ports   {-from [all_inputs]}
   clk           {-path_group clk}

The mean of each class is given in the next table.

============= ====== ===== ====== ======= ========= ========== ===== ======= ==== =====
Class         Slack  CRPR  Launch Capture NC launch NC capture Clock 5% est. Data Total
============= ====== ===== ====== ======= ========= ========== ===== ======= ==== =====
credit_west   -43.5  31.9  453.8  402.8   149.8     130.7      14.0  14.0    41.9 55.9
release_valid -38.5  32.8  471.5  400.2   160.0     121.5      14.0  14.0    40.7 54.7
input_ports   -35.3  0.0   433.9  413.9   350.2     300.2      42.4  32.5    20.4 62.9
clk           -48.0  23.1  450.9  406.6   206.3     176.1      22.1  19.1    35.7 57.8
============= ====== ===== ====== ======= ========= ========== ===== ======= ==== =====

The worst register-to-register paths of the lane share the tree down to
``clkbuf_1_0_1_clk_regs`` (315.8 ps late), so most of their insertion is
common. Their clock share is 9 to 22 ps and equals the 5% estimate to
0.1 ps. The data paths, about 850 ps long, carry the larger part (40 to
43 ps). Without
any derate the worst path (``u_parking/released_q[47]``) would still miss by
7.9 ps.

An input delay is placed against the clock pin of
``u_ingress/g_entry[9].data_q[243]``. The timer takes no CRPR credit between
that reference pin and the capture register, although both hang from the
clock port, so 10 ps of the clock share lies beyond the 5% estimate. The
port's own delay reads 83.7 ps on the reference path against 113.7 ps on
the capture side, which is why the common part looks negative.

The four class tables follow, credit_west first.

== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== =============================================================
 # Slack CRPR Launch Capture Common NC launch NC capture Clock 5% est. Data Total Endpoint
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== =============================================================
 1 -63.6 33.2  453.8   400.2  315.8     138.0      117.6  12.8    12.8 43.0  55.7 ``u_parking/released_q[47]/D``
 2 -57.8 33.2  453.8   401.3  315.8     138.0      118.7  12.8    12.8 42.7  55.6 ``u_parking/valid_q[47]/D``
 3 -50.0 33.2  453.8   401.4  315.8     138.0      118.8  12.8    12.8 42.4  55.2 ``u_parking/released_q[22]/D``
 4 -46.2 33.2  453.8   397.9  315.8     138.0      115.2  12.6    12.6 42.2  54.8 ``u_decode/rd_data[100]/D``
 5 -45.7 33.2  453.8   401.6  315.8     138.0      119.0  12.8    12.8 42.2  55.0 ``u_parking/valid_q[22]/D``
 6 -43.6 33.2  453.8   400.9  315.8     138.0      118.3  12.8    12.8 42.1  54.9 ``u_parking/released_q[24]/D``
 7 -42.2 33.2  453.8   401.2  315.8     138.0      118.6  12.8    12.8 42.0  54.8 ``u_parking/released_q[6]/D``
 8 -41.2 33.2  453.8   400.6  315.8     138.0      118.0  12.8    12.8 41.9  54.7 ``u_parking/valid_q[6]/D``
 9 -40.9 33.2  453.8   399.5  315.8     138.0      116.9  12.7    12.7 41.8  54.5 ``u_parking/pick_onehot_q[42]/D``
10 -40.6 33.2  453.8   400.1  315.8     138.0      117.5  12.8    12.8 41.8  54.6 ``u_parking/pick_onehot_q[32]/D``
11 -40.5 33.2  453.8   397.6  315.8     138.0      115.0  12.6    12.6 42.0  54.6 ``u_decode/rd_data[166]/D``
12 -40.1 33.2  453.8   399.7  315.8     138.0      117.1  12.7    12.7 41.8  54.5 ``u_parking/pick_onehot_q[38]/D``
13 -40.1 33.2  453.8   400.1  315.8     138.0      117.5  12.8    12.8 41.8  54.6 ``u_parking/pick_onehot_q[60]/D``
14 -40.0 33.2  453.8   399.9  315.8     138.0      117.3  12.7    12.7 41.8  54.5 ``u_parking/pick_onehot_q[40]/D``
15 -39.8 33.2  453.8   400.7  315.8     138.0      118.1  12.8    12.8 41.9  54.6 ``u_parking/valid_q[24]/D``
16 -39.8 24.6  453.8   421.7  237.1     216.7      209.1  21.3    21.3 41.2  62.5 ``u_staging/g_bank[0].g_sram[3].u_sram/g_128x64.u_ram/ce_in``
17 -39.7 33.2  453.8   400.1  315.8     138.0      117.5  12.8    12.8 41.8  54.6 ``u_parking/pick_onehot_q[34]/D``
18 -39.5 24.6  453.8   410.6  237.1     216.7      198.0  20.7    20.7 40.6  61.3 ``u_staging/g_bank[1].g_sram[3].u_sram/g_128x64.u_ram/ce_in``
19 -39.4 24.6  453.8   419.3  237.1     216.7      206.7  21.2    21.2 41.0  62.2 ``u_staging/g_bank[0].g_sram[2].u_sram/g_128x64.u_ram/ce_in``
20 -39.2 33.2  453.8   401.3  315.8     138.0      118.7  12.8    12.8 41.8  54.6 ``u_parking/pick_onehot_q[39]/D``
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== =============================================================

The release_valid fan-out:

== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================================================
 # Slack CRPR Launch Capture Common NC launch NC capture Clock 5% est. Data Total Endpoint
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================================================
 1 -53.4 38.6  471.5   400.2  361.7     109.8       77.1   9.3     9.3 42.2  51.4 ``u_parking/released_q[47]/D``
 2 -53.0 33.2  471.5   416.7  315.8     155.7      134.1  14.5    14.5 41.1  55.6 ``u_parking/u_sram/g_64x256.u_ram/ce_in``
 3 -48.4 38.6  471.5   401.3  361.7     109.8       78.2   9.3     9.3 42.0  51.3 ``u_parking/valid_q[47]/D``
 4 -45.8 24.6  471.5   421.7  237.1     234.4      209.1  22.2    22.2 40.6  62.8 ``u_staging/g_bank[0].g_sram[3].u_sram/g_128x64.u_ram/addr_in[6]``
 5 -38.7 38.6  471.5   401.4  361.7     109.8       78.3   9.3     9.3 41.5  50.9 ``u_parking/released_q[22]/D``
 6 -37.7 24.6  471.5   421.7  237.1     234.4      209.1  22.2    22.2 40.2  62.4 ``u_staging/g_bank[0].g_sram[3].u_sram/g_128x64.u_ram/ce_in``
 7 -37.5 33.2  471.5   414.2  315.8     155.7      131.6  14.3    14.3 41.8  56.1 ``u_parking/pick_onehot_q[33]/D``
 8 -37.2 24.6  471.5   419.3  237.1     234.4      206.7  22.0    22.0 40.1  62.1 ``u_staging/g_bank[0].g_sram[2].u_sram/g_128x64.u_ram/ce_in``
 9 -36.6 33.2  471.5   388.8  315.8     155.7      106.1  13.0    13.0 40.2  53.2 ``u_decode/rd_data[39]/D``
10 -36.5 38.6  471.5   401.2  361.7     109.8       78.1   9.3     9.3 41.5  50.8 ``u_parking/released_q[6]/D``
11 -36.2 33.2  471.5   388.3  315.8     155.7      105.7  13.0    13.0 40.2  53.2 ``u_decode/rd_data[22]/D``
12 -36.1 24.6  471.5   410.6  237.1     234.4      198.0  21.6    21.6 39.6  61.2 ``u_staging/g_bank[1].g_sram[3].u_sram/g_128x64.u_ram/ce_in``
13 -35.4 38.6  471.5   401.6  361.7     109.8       78.5   9.4     9.4 41.4  50.7 ``u_parking/valid_q[22]/D``
14 -35.3 33.2  471.5   388.1  315.8     155.7      105.5  13.0    13.0 40.2  53.1 ``u_decode/rd_data[34]/D``
15 -34.3 33.2  471.5   388.7  315.8     155.7      106.1  13.0    13.0 40.1  53.1 ``u_decode/rd_data[57]/D``
16 -33.8 33.2  471.5   388.4  315.8     155.7      105.8  13.0    13.0 40.1  53.1 ``u_decode/rd_data[14]/D``
17 -33.7 33.2  471.5   388.4  315.8     155.7      105.8  13.0    13.0 40.1  53.1 ``u_decode/rd_data[10]/D``
18 -33.7 33.2  471.5   388.5  315.8     155.7      105.9  13.0    13.0 40.1  53.1 ``u_decode/rd_data[9]/D``
19 -33.5 33.2  471.5   388.1  315.8     155.7      105.5  13.0    13.0 40.1  53.1 ``u_decode/rd_data[47]/D``
20 -33.5 33.2  471.5   387.7  315.8     155.7      105.1  12.9    12.9 40.1  53.0 ``u_decode/rd_data[36]/D``
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================================================

The input ports:

== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ================================
 # Slack CRPR Launch Capture Common NC launch NC capture Clock 5% est. Data Total Endpoint
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ================================
 1 -58.7  0.0  433.9   414.1   83.7     350.2      300.4  42.5    32.5 21.6  64.1 ``u_staging/arrive_beat[17]/D``
 2 -55.4  0.0  433.9   405.8   83.7     350.2      292.1  42.0    32.1 21.0  63.0 ``u_staging/arrive_beat[125]/D``
 3 -45.4  0.0  433.9   414.5   83.7     350.2      300.8  42.5    32.5 21.0  63.5 ``u_staging/arrive_beat[78]/D``
 4 -45.2  0.0  433.9   413.9   83.7     350.2      300.2  42.4    32.5 20.9  63.4 ``u_staging/arrive_beat[45]/D``
 5 -44.8  0.0  433.9   414.3   83.7     350.2      300.6  42.5    32.5 20.9  63.4 ``u_staging/arrive_beat[97]/D``
 6 -41.5  0.0  433.9   414.4   83.7     350.2      300.7  42.5    32.5 20.8  63.3 ``u_staging/arrive_beat[35]/D``
 7 -40.3  0.0  433.9   414.5   83.7     350.2      300.8  42.5    32.5 20.7  63.2 ``u_staging/arrive_beat[79]/D``
 8 -39.8  0.0  433.9   405.4   83.7     350.2      291.7  42.0    32.0 20.3  62.3 ``u_staging/arrive_beat[124]/D``
 9 -39.5  0.0  433.9   414.6   83.7     350.2      300.9  42.5    32.5 20.7  63.2 ``u_staging/arrive_beat[24]/D``
10 -32.6  0.0  433.9   405.2   83.7     350.2      291.5  42.0    32.0 19.7  61.7 ``u_staging/arrive_beat[39]/D``
11 -32.4  0.0  433.9   414.0   83.7     350.2      300.3  42.5    32.5 20.3  62.8 ``u_staging/arrive_beat[48]/D``
12 -31.0  0.0  433.9   419.7   83.7     350.2      306.0  42.7    32.8 20.4  63.1 ``u_ingress/in_data_q[124]/D``
13 -30.2  0.0  433.9   392.8   83.7     350.2      279.1  41.3    31.4 18.7  60.0 ``u_staging/arrive_beat[92]/D``
14 -29.2  0.0  433.9   419.6   83.7     350.2      305.9  42.7    32.8 20.3  63.0 ``u_ingress/in_data_q[92]/D``
15 -28.5  0.0  433.9   402.0   83.7     350.2      288.3  41.8    31.9 19.3  61.2 ``u_staging/arrive_beat[75]/D``
16 -25.0  0.0  433.9   414.0   83.7     350.2      300.3  42.5    32.5 20.0  62.4 ``u_staging/arrive_beat[26]/D``
17 -22.3  0.0  433.9   432.1   83.7     350.2      318.4  43.4    33.4 20.8  64.2 ``u_ingress/in_data_q[140]/D``
18 -21.8  0.0  433.9   404.6   83.7     350.2      290.9  42.0    32.0 19.6  61.6 ``u_ingress/in_data_q[163]/D``
19 -21.7  0.0  433.9   442.2   83.7     350.2      328.5  43.9    34.0 21.3  65.2 ``u_ingress/in_data_q[132]/D``
20 -19.7  0.0  433.9   420.6   83.7     350.2      306.9  42.8    32.8 19.9  62.7 ``u_ingress/in_data_q[125]/D``
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ================================

The ``clk`` group:

== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================================================
 # Slack CRPR Launch Capture Common NC launch NC capture Clock 5% est. Data Total Endpoint
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================================================
 1 -63.6 33.2  453.8   400.2  315.8     138.0      117.6  12.8    12.8 43.0  55.7 ``u_parking/released_q[47]/D``
 2 -58.7  0.0  433.9   414.1   83.7     350.2      300.4  42.5    32.5 21.6  64.1 ``u_staging/arrive_beat[17]/D``
 3 -57.8 33.2  453.8   401.3  315.8     138.0      118.7  12.8    12.8 42.7  55.6 ``u_parking/valid_q[47]/D``
 4 -57.0 38.6  479.5   414.2  361.7     117.7       91.1  10.4    10.4 42.6  53.0 ``u_ingress/head_hit[0]/D``
 5 -55.4  0.0  433.9   405.8   83.7     350.2      292.1  42.0    32.1 21.0  63.0 ``u_staging/arrive_beat[125]/D``
 6 -53.0 33.2  471.5   416.7  315.8     155.7      134.1  14.5    14.5 41.1  55.6 ``u_parking/u_sram/g_64x256.u_ram/ce_in``
 7 -50.0 33.2  453.8   401.4  315.8     138.0      118.8  12.8    12.8 42.4  55.2 ``u_parking/released_q[22]/D``
 8 -46.2 33.2  453.8   397.9  315.8     138.0      115.2  12.6    12.6 42.2  54.8 ``u_decode/rd_data[100]/D``
 9 -45.8 24.6  471.5   421.7  237.1     234.4      209.1  22.2    22.2 40.6  62.8 ``u_staging/g_bank[0].g_sram[3].u_sram/g_128x64.u_ram/addr_in[6]``
10 -45.7 33.2  453.8   401.6  315.8     138.0      119.0  12.8    12.8 42.2  55.0 ``u_parking/valid_q[22]/D``
11 -45.4  0.0  433.9   414.5   83.7     350.2      300.8  42.5    32.5 21.0  63.5 ``u_staging/arrive_beat[78]/D``
12 -45.2  0.0  433.9   413.9   83.7     350.2      300.2  42.4    32.5 20.9  63.4 ``u_staging/arrive_beat[45]/D``
13 -44.8  0.0  433.9   414.3   83.7     350.2      300.6  42.5    32.5 20.9  63.4 ``u_staging/arrive_beat[97]/D``
14 -43.6 33.2  453.8   400.9  315.8     138.0      118.3  12.8    12.8 42.1  54.9 ``u_parking/released_q[24]/D``
15 -42.2 33.2  453.8   401.2  315.8     138.0      118.6  12.8    12.8 42.0  54.8 ``u_parking/released_q[6]/D``
16 -41.5  0.0  433.9   414.4   83.7     350.2      300.7  42.5    32.5 20.8  63.3 ``u_staging/arrive_beat[35]/D``
17 -41.2 33.2  453.8   400.6  315.8     138.0      118.0  12.8    12.8 41.9  54.7 ``u_parking/valid_q[6]/D``
18 -40.9 33.2  453.8   399.5  315.8     138.0      116.9  12.7    12.7 41.8  54.5 ``u_parking/pick_onehot_q[42]/D``
19 -40.6 33.2  453.8   400.1  315.8     138.0      117.5  12.8    12.8 41.8  54.6 ``u_parking/pick_onehot_q[32]/D``
20 -40.5 33.2  453.8   397.6  315.8     138.0      115.0  12.6    12.6 42.0  54.6 ``u_decode/rd_data[166]/D``
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================================================

4. Top
======

The top's classes are the pass-through inputs, the lanes' tracker requests,
the scheduler's ``judge_chunk`` fan-out, the output ports and the two clock
groups::

   pass_through    {-from [get_ports pass_in*]}
   tracker_request {-through [get_pins u_lane*/trk_req*]}
   judge_chunk     {-from [get_cells u_scheduler.judge_chunk*]}
   output_ports    {-to [all_outputs]}
   clk             {-path_group clk}
   clk_axi         {-path_group clk_axi}

The mean of each class is given in the next table.

=============== ====== ===== ====== ======= ========= ========== ===== ======= ==== =====
Class           Slack  CRPR  Launch Capture NC launch NC capture Clock 5% est. Data Total
=============== ====== ===== ====== ======= ========= ========== ===== ======= ==== =====
pass_through    -22.0  0.0   749.0  692.9   217.0     220.3      72.1  21.9    17.6 89.8
tracker_request -40.1  6.4   439.2  663.0   387.4     617.7      51.0  51.0    53.8 104.8
judge_chunk     -13.5  58.1  748.2  640.6   227.6     178.1      20.2  20.2    39.4 59.6
output_ports    -7.3   0.0   439.5  749.0   387.8     697.3      -14.7 55.2    38.0 23.3
clk             -44.5  5.1   513.3  662.7   367.8     534.0      55.5  45.6    46.1 101.5
clk_axi         148.8  6.4   754.6  494.0   702.9     448.7      57.1  57.1    20.8 77.8
=============== ====== ===== ====== ======= ========= ========== ===== ======= ==== =====

The tracker requests show the split tree at its worst. The lane's clock pin
sits about 440 ps after the port, behind the delay buffers, and the tracker
registers about 660 ps after it, and the two paths share only the first
52 ps. The derates on the 1,005 ps of non-common insertion take 51 ps, more
than the class's worst miss of 46.3 ps. The data share of 54 ps includes the
lane's Liberty arc from ``clk`` to ``trk_req_*``, which holds the lane's own
clock insertion and is derated as one cell delay.

The pass-through inputs lose 72 ps to the clock derates, of which 50 ps is
common insertion. Their input delay is placed against the clock pin of
``u_tracker.entry_length[1][74]`` at 749.0 ps late, and the capture flops
share the tree with it down to ``clkbuf_1_1_1_clk_regs`` (520.8 ps late,
462.6 ps early), yet the timer takes no CRPR credit for a reference pin.
Without the derates the worst top path (``pass_in[501]``) would pass by
20.2 ps.

The output ports go the other way. Their output delay is placed against the
same reference pin, and the timer takes its late arrival (749.0 ps) as the
capture time, so the late derate moves the required time out by about 36 ps.
With the clock derates removed these paths lose 15 ps, and their sign-off
slack is optimistic by the derate on the reference insertion.

The six class tables follow, pass_through first.

== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== =================================
 # Slack CRPR Launch Capture Common NC launch NC capture Clock 5% est. Data Total Endpoint
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== =================================
 1 -68.9  0.0  749.0   664.2  520.8     228.2      201.6  70.6    21.5 18.4  89.1 ``u_pass_stage0.pass_out[501]/D``
 2 -60.8  0.0  749.0   662.8  520.8     228.2      200.2  70.5    21.4 18.1  88.6 ``u_pass_stage0.pass_out[509]/D``
 3 -47.3  0.0  749.0   663.1  520.8     228.2      200.5  70.6    21.4 17.3  87.9 ``u_pass_stage0.pass_out[508]/D``
 4 -41.2  0.0  749.0   662.3  520.8     228.2      199.7  70.5    21.4 17.1  87.7 ``u_pass_stage0.pass_out[524]/D``
 5 -37.2  0.0  749.0   715.7  551.5     197.5      226.0  73.3    21.3 19.7  93.0 ``u_pass_stage0.pass_out[451]/D``
 6 -35.9  0.0  749.0   715.9  551.5     197.5      226.2  73.3    21.3 19.6  93.0 ``u_pass_stage0.pass_out[452]/D``
 7 -35.8  0.0  749.0   715.7  551.5     197.5      226.0  73.3    21.3 19.6  93.0 ``u_pass_stage0.pass_out[445]/D``
 8 -20.1  0.0  749.0   715.9  551.5     197.5      226.2  73.3    21.3 18.9  92.2 ``u_pass_stage0.pass_out[463]/D``
 9 -16.9  0.0  749.0   715.8  551.5     197.5      226.1  73.3    21.3 18.7  92.1 ``u_pass_stage0.pass_out[472]/D``
10 -11.5  0.0  749.0   716.2  551.5     197.5      226.5  73.4    21.3 18.5  91.9 ``u_pass_stage0.pass_out[440]/D``
11 -10.6  0.0  749.0   716.1  551.5     197.5      226.4  73.4    21.3 18.4  91.8 ``u_pass_stage0.pass_out[455]/D``
12  -9.3  0.0  749.0   662.7  520.8     228.2      200.1  70.5    21.4 15.2  85.8 ``u_pass_stage0.pass_out[512]/D``
13  -9.0  0.0  749.0   716.3  551.5     197.5      226.6  73.4    21.3 18.4  91.7 ``u_pass_stage0.pass_out[435]/D``
14  -8.7  0.0  749.0   715.7  551.5     197.5      226.0  73.3    21.3 17.5  90.9 ``u_pass_stage0.pass_out[444]/D``
15  -7.9  0.0  749.0   662.8  520.8     228.2      200.1  70.5    21.4 15.2  85.7 ``u_pass_stage0.pass_out[506]/D``
16  -7.4  0.0  749.0   715.5  551.5     197.5      225.8  73.3    21.3 18.3  91.6 ``u_pass_stage0.pass_out[450]/D``
17  -4.1  0.0  749.0   640.4  448.9     300.2      240.4  69.4    26.9 14.2  83.6 ``u_pass_stage0.pass_out[263]/D``
18  -3.5  0.0  749.0   716.9  551.5     197.5      227.2  73.4    21.4 17.4  90.8 ``u_pass_stage0.pass_out[457]/D``
19  -3.1  0.0  749.0   716.8  551.5     197.5      227.1  73.4    21.4 17.4  90.7 ``u_pass_stage0.pass_out[458]/D``
20   0.1  0.0  749.0   647.1  448.9     300.2      247.1  69.7    27.3 14.2  83.9 ``u_pass_stage0.pass_out[14]/D``
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== =================================

The tracker requests:

== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================
 # Slack CRPR Launch Capture Common NC launch NC capture Clock 5% est. Data Total Endpoint
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================
 1 -46.3  6.4  440.0   658.2   51.7     388.2      612.9  50.7    50.7 53.5 104.3 ``u_tracker.entry_valid[22]/D``
 2 -45.6  6.4  444.4   652.7   51.7     392.7      607.5  50.7    50.7 53.6 104.3 ``u_tracker.entry_valid[5]/D``
 3 -43.9  6.4  437.8   658.4   51.7     386.1      613.1  50.7    50.7 53.6 104.2 ``u_tracker.entry_valid[29]/D``
 4 -43.8  6.4  444.4   688.8   51.7     392.7      643.5  52.6    52.6 54.2 106.7 ``u_tracker.ready[0]/D``
 5 -42.5  6.4  437.8   659.5   51.7     386.1      614.2  50.7    50.7 53.6 104.3 ``u_tracker.entry_valid[24]/D``
 6 -42.4  6.4  440.0   683.1   51.7     388.2      637.8  52.1    52.1 54.3 106.3 ``u_tracker.ready[2]/D``
 7 -41.5  6.4  433.9   657.8   51.7     382.2      612.5  50.4    50.4 54.1 104.6 ``u_tracker.entry_valid[11]/D``
 8 -40.6  6.4  444.4   677.3   51.7     392.7      632.0  52.0    52.0 54.6 106.6 ``u_tracker.entry_valid[1]/D``
 9 -40.1  6.4  444.4   675.2   51.7     392.7      629.9  51.9    51.9 54.3 106.1 ``u_tracker.entry_valid[4]/D``
10 -40.0  6.4  433.9   648.1   51.7     382.2      602.8  49.9    49.9 53.3 103.2 ``u_tracker.entry_count[13][3]/D``
11 -40.0  6.4  433.9   658.4   51.7     382.2      613.1  50.5    50.5 54.1 104.6 ``u_tracker.entry_valid[10]/D``
12 -39.5  6.4  433.9   658.4   51.7     382.2      613.1  50.5    50.5 54.1 104.6 ``u_tracker.entry_valid[15]/D``
13 -38.7  6.4  444.4   676.5   51.7     392.7      631.2  51.9    51.9 54.2 106.2 ``u_tracker.entry_valid[3]/D``
14 -38.6  6.4  440.0   658.2   51.7     388.2      612.9  50.7    50.7 53.5 104.3 ``u_tracker.entry_valid[21]/D``
15 -38.3  6.4  444.4   676.3   51.7     392.7      631.0  51.9    51.9 54.3 106.2 ``u_tracker.entry_valid[2]/D``
16 -37.9  6.4  440.0   658.2   51.7     388.2      612.9  50.7    50.7 53.5 104.2 ``u_tracker.entry_valid[23]/D``
17 -37.4  6.4  437.8   658.9   51.7     386.1      613.6  50.7    50.7 53.6 104.3 ``u_tracker.entry_valid[31]/D``
18 -35.8  6.4  433.9   658.2   51.7     382.2      612.9  50.5    50.5 53.9 104.4 ``u_tracker.entry_valid[14]/D``
19 -35.3  6.4  440.0   657.7   51.7     388.2      612.5  50.7    50.7 53.6 104.3 ``u_tracker.entry_valid[19]/D``
20 -34.5  6.4  433.9   640.6   51.7     382.2      595.3  49.5    49.5 52.6 102.1 ``u_tracker.entry_count[12][6]/D``
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================

The ``judge_chunk`` fan-out:

== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ===================================
 # Slack CRPR Launch Capture Common NC launch NC capture Clock 5% est. Data Total Endpoint
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ===================================
 1 -16.3 58.1  743.6   639.0  520.6     223.0      176.5  19.9    19.9 39.8  59.7 ``u_scheduler.done_entry[4][9]/D``
 2 -16.0 58.1  743.6   638.9  520.6     223.0      176.4  19.9    19.9 39.8  59.7 ``u_scheduler.done_entry[4][14]/D``
 3 -15.8 58.1  743.6   639.3  520.6     223.0      176.8  19.9    19.9 39.8  59.7 ``u_scheduler.done_entry[5][10]/D``
 4 -15.7 58.1  743.6   639.0  520.6     223.0      176.4  19.9    19.9 39.4  59.3 ``u_scheduler.done_entry[5][17]/D``
 5 -15.6 58.1  743.6   639.3  520.6     223.0      176.8  19.9    19.9 39.8  59.7 ``u_scheduler.done_entry[5][22]/D``
 6 -14.1 58.1  743.6   639.8  520.6     223.0      177.3  20.0    20.0 39.8  59.7 ``u_scheduler.done_entry[4][22]/D``
 7 -13.6 58.1  762.1   638.9  520.6     241.5      176.4  20.8    20.8 38.5  59.3 ``u_scheduler.done_entry[6][21]/D``
 8 -13.4 58.1  743.6   641.0  520.6     223.0      178.5  20.0    20.0 39.7  59.8 ``u_scheduler.done_entry[3][17]/D``
 9 -13.3 58.1  743.6   641.9  520.6     223.0      179.4  20.1    20.1 39.8  59.8 ``u_scheduler.done_entry[3][9]/D``
10 -13.0 58.1  762.1   639.3  520.6     241.5      176.8  20.8    20.8 38.5  59.3 ``u_scheduler.done_entry[6][16]/D``
11 -12.7 58.1  743.6   643.0  520.6     223.0      180.5  20.1    20.1 39.8  59.9 ``u_scheduler.done_entry[4][20]/D``
12 -12.6 58.1  743.6   641.3  520.6     223.0      178.8  20.0    20.0 39.7  59.7 ``u_scheduler.done_entry[3][21]/D``
13 -12.5 58.1  762.1   639.3  520.6     241.5      176.8  20.8    20.8 38.4  59.2 ``u_scheduler.done_entry[6][22]/D``
14 -12.4 58.1  743.6   641.1  520.6     223.0      178.6  20.0    20.0 39.7  59.7 ``u_scheduler.done_entry[3][20]/D``
15 -12.3 58.1  762.1   638.8  520.6     241.5      176.3  20.8    20.8 38.4  59.2 ``u_scheduler.done_entry[6][14]/D``
16 -12.2 58.1  743.6   643.9  520.6     223.0      181.4  20.2    20.2 39.9  60.0 ``u_scheduler.done_entry[4][13]/D``
17 -12.2 58.1  743.6   643.8  520.6     223.0      181.3  20.2    20.2 39.8  60.0 ``u_scheduler.done_entry[4][21]/D``
18 -12.1 58.1  743.6   641.9  520.6     223.0      179.4  20.1    20.1 39.7  59.7 ``u_scheduler.done_entry[3][4]/D``
19 -11.8 58.1  762.1   639.3  520.6     241.5      176.8  20.8    20.8 38.4  59.2 ``u_scheduler.done_entry[6][10]/D``
20 -11.8 58.1  743.6   644.2  520.6     223.0      181.7  20.2    20.2 39.8  60.0 ``u_scheduler.done_entry[4][11]/D``
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ===================================

The output ports:

== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ====================
 # Slack CRPR Launch Capture Common NC launch NC capture Clock 5% est. Data Total Endpoint
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ====================
 1 -27.5  0.0  433.9   749.0   51.7     382.2      697.3 -15.0    54.9 38.8  23.8 ``ring_out1_hdr[7]``
 2 -27.1  0.0  440.0   749.0   51.7     388.2      697.3 -14.7    55.2 38.5  23.8 ``ring_out2_hdr[7]``
 3 -24.9  0.0  437.8   749.0   51.7     386.1      697.3 -14.8    55.1 38.5  23.7 ``ring_out3_hdr[7]``
 4 -23.3  0.0  444.4   749.0   51.7     392.7      697.3 -14.5    55.4 38.1  23.6 ``ring_out0_hdr[7]``
 5 -19.5  0.0  444.4   749.0   51.7     392.7      697.3 -14.5    55.4 37.9  23.4 ``ring_out0_hdr[1]``
 6 -15.4  0.0  440.0   749.0   51.7     388.2      697.3 -14.7    55.2 37.9  23.2 ``ring_out2_hdr[1]``
 7 -13.4  0.0  437.8   749.0   51.7     386.1      697.3 -14.8    55.1 37.9  23.1 ``ring_out3_hdr[1]``
 8 -10.0  0.0  433.9   749.0   51.7     382.2      697.3 -15.0    54.9 38.0  23.0 ``ring_out1_hdr[1]``
 9  -8.5  0.0  444.4   749.0   51.7     392.7      697.3 -14.5    55.4 37.4  22.9 ``ring_out0_hdr[0]``
10  -7.3  0.0  444.4   749.0   51.7     392.7      697.3 -14.5    55.4 46.0  31.5 ``scan_out[21]``
11  -5.4  0.0  444.4   749.0   51.7     392.7      697.3 -14.5    55.4 37.2  22.7 ``ring_out0_hdr[3]``
12  -4.5  0.0  440.0   749.0   51.7     388.2      697.3 -14.7    55.2 37.4  22.7 ``ring_out2_hdr[0]``
13  -2.1  0.0  437.8   749.0   51.7     386.1      697.3 -14.8    55.1 37.4  22.6 ``ring_out3_hdr[0]``
14  -0.8  0.0  440.0   749.0   51.7     388.2      697.3 -14.7    55.2 37.2  22.5 ``ring_out2_hdr[3]``
15   1.4  0.0  433.9   749.0   51.7     382.2      697.3 -15.0    54.9 37.4  22.4 ``ring_out1_hdr[0]``
16   1.5  0.0  437.8   749.0   51.7     386.1      697.3 -14.8    55.1 37.2  22.4 ``ring_out3_hdr[3]``
17   5.2  0.0  433.9   749.0   51.7     382.2      697.3 -15.0    54.9 37.2  22.2 ``ring_out1_hdr[3]``
18   8.1  0.0  444.4   749.0   51.7     392.7      697.3 -14.5    55.4 36.6  22.1 ``ring_out0_hdr[6]``
19  13.1  0.0  440.0   749.0   51.7     388.2      697.3 -14.7    55.2 36.6  21.9 ``ring_out2_hdr[6]``
20  15.0  0.0  437.8   749.0   51.7     386.1      697.3 -14.8    55.1 36.6  21.8 ``ring_out3_hdr[6]``
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ====================

The ``clk`` group:

== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================
 # Slack CRPR Launch Capture Common NC launch NC capture Clock 5% est. Data Total Endpoint
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================
 1 -68.9  0.0  749.0   664.2  520.8     228.2      201.6  70.6    21.5 18.4  89.1 ``u_pass_stage0.pass_out[501]/D``
 2 -60.8  0.0  749.0   662.8  520.8     228.2      200.2  70.5    21.4 18.1  88.6 ``u_pass_stage0.pass_out[509]/D``
 3 -47.3  0.0  749.0   663.1  520.8     228.2      200.5  70.6    21.4 17.3  87.9 ``u_pass_stage0.pass_out[508]/D``
 4 -46.3  6.4  440.0   658.2   51.7     388.2      612.9  50.7    50.7 53.5 104.3 ``u_tracker.entry_valid[22]/D``
 5 -45.6  6.4  444.4   652.7   51.7     392.7      607.5  50.7    50.7 53.6 104.3 ``u_tracker.entry_valid[5]/D``
 6 -44.6  6.4  558.3   646.5   51.7     506.6      601.2  55.8    55.8 47.8 103.6 ``u_regfile.desc_wdata[6]/D``
 7 -44.0  6.4  558.3   645.4   51.7     506.6      600.1  55.7    55.7 47.7 103.4 ``u_regfile.desc_wdata[17]/D``
 8 -43.9  6.4  437.8   658.4   51.7     386.1      613.1  50.7    50.7 53.6 104.2 ``u_tracker.entry_valid[29]/D``
 9 -43.8  6.4  444.4   688.8   51.7     392.7      643.5  52.6    52.6 54.2 106.7 ``u_tracker.ready[0]/D``
10 -42.5  6.4  437.8   659.5   51.7     386.1      614.2  50.7    50.7 53.6 104.3 ``u_tracker.entry_valid[24]/D``
11 -42.4  6.4  440.0   683.1   51.7     388.2      637.8  52.1    52.1 54.3 106.3 ``u_tracker.ready[2]/D``
12 -41.5  6.4  433.9   657.8   51.7     382.2      612.5  50.4    50.4 54.1 104.6 ``u_tracker.entry_valid[11]/D``
13 -41.2  0.0  749.0   662.3  520.8     228.2      199.7  70.5    21.4 17.1  87.7 ``u_pass_stage0.pass_out[524]/D``
14 -40.6  6.4  444.4   677.3   51.7     392.7      632.0  52.0    52.0 54.6 106.6 ``u_tracker.entry_valid[1]/D``
15 -40.1  6.4  444.4   675.2   51.7     392.7      629.9  51.9    51.9 54.3 106.1 ``u_tracker.entry_valid[4]/D``
16 -40.0  6.4  433.9   648.1   51.7     382.2      602.8  49.9    49.9 53.3 103.2 ``u_tracker.entry_count[13][3]/D``
17 -40.0  6.4  433.9   658.4   51.7     382.2      613.1  50.5    50.5 54.1 104.6 ``u_tracker.entry_valid[10]/D``
18 -39.5  6.4  433.9   658.4   51.7     382.2      613.1  50.5    50.5 54.1 104.6 ``u_tracker.entry_valid[15]/D``
19 -38.7  6.4  444.4   676.5   51.7     392.7      631.2  51.9    51.9 54.2 106.2 ``u_tracker.entry_valid[3]/D``
20 -38.6  6.4  440.0   658.2   51.7     388.2      612.9  50.7    50.7 53.5 104.3 ``u_tracker.entry_valid[21]/D``
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ==================================

The ``clk_axi`` group:

== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ===============================
 # Slack CRPR Launch Capture Common NC launch NC capture Clock 5% est. Data Total Endpoint
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ===============================
 1  18.1  6.4  833.3   495.7   53.1     780.2      450.4  60.9    60.9  3.0  63.9 ``u_axi_slave.irq/SI``
 2 146.4  6.4  750.5   494.0   51.7     698.8      448.7  56.9    56.9 22.3  79.2 ``u_axi_slave.axi_rdata[8]/D``
 3 150.2  6.4  750.5   491.8   51.7     698.8      446.5  56.8    56.8 22.0  78.7 ``u_axi_slave.axi_rdata[0]/D``
 4 152.6  6.4  750.5   493.5   51.7     698.8      448.3  56.9    56.9 22.0  78.8 ``u_axi_slave.axi_rdata[20]/D``
 5 152.9  6.4  750.5   494.6   51.7     698.8      449.3  56.9    56.9 21.7  78.7 ``u_axi_slave.axi_rdata[23]/D``
 6 153.4  6.4  750.5   492.0   51.7     698.8      446.7  56.8    56.8 21.8  78.6 ``u_axi_slave.axi_rdata[6]/D``
 7 153.6  6.4  750.5   494.6   51.7     698.8      449.3  56.9    56.9 21.7  78.6 ``u_axi_slave.axi_rdata[29]/D``
 8 153.8  6.4  750.5   494.5   51.7     698.8      449.3  56.9    56.9 21.7  78.6 ``u_axi_slave.axi_rdata[31]/D``
 9 154.5  6.4  750.5   494.7   51.7     698.8      449.4  56.9    56.9 21.7  78.6 ``u_axi_slave.axi_rdata[24]/D``
10 154.7  6.4  750.5   493.5   51.7     698.8      448.2  56.9    56.9 21.9  78.7 ``u_axi_slave.axi_rdata[27]/D``
11 154.7  6.4  750.5   494.8   51.7     698.8      449.5  56.9    56.9 21.7  78.6 ``u_axi_slave.axi_rdata[25]/D``
12 155.7  6.4  750.5   494.8   51.7     698.8      449.6  56.9    56.9 21.6  78.5 ``u_axi_slave.axi_rdata[22]/D``
13 157.0  6.4  750.5   494.6   51.7     698.8      449.3  56.9    56.9 21.5  78.5 ``u_axi_slave.axi_rdata[19]/D``
14 157.1  6.4  750.5   493.2   51.7     698.8      447.9  56.9    56.9 21.7  78.6 ``u_axi_slave.axi_rdata[9]/D``
15 157.2  6.4  750.5   494.6   51.7     698.8      449.3  56.9    56.9 21.5  78.5 ``u_axi_slave.axi_rdata[21]/D``
16 158.1  6.4  750.5   493.3   51.7     698.8      448.0  56.9    56.9 21.7  78.5 ``u_axi_slave.axi_rdata[14]/D``
17 159.4  6.4  750.5   492.1   51.7     698.8      446.8  56.8    56.8 21.3  78.1 ``u_axi_slave.axi_rdata[7]/D``
18 161.0  6.4  750.5   494.3   51.7     698.8      449.0  56.9    56.9 21.6  78.5 ``u_axi_slave.axi_rdata[26]/D``
19 162.2  6.4  750.5   495.1   51.7     698.8      449.8  57.0    57.0 21.3  78.3 ``u_axi_slave.axi_rdata[18]/D``
20 164.4  6.4  750.5   493.7   51.7     698.8      448.4  56.9    56.9 21.4  78.3 ``u_axi_slave.axi_rdata[4]/D``
== ===== ==== ====== ======= ====== ========= ========== ===== ======= ==== ===== ===============================

5. Cost of non-common insertion
===============================

Over the 130 rows at both levels whose path takes a CRPR credit, the clock
share equals 5% of the non-common insertion to within 0.1 ps. Each 100 ps of
non-common launch insertion costs 4.8 ps of setup slack and each 100 ps of
non-common capture insertion 5.3 ps, so 5.0 ps for each 100 ps of the two
summed (measured 4.99 on the lane and 5.02 at the top). A path with an input
delay against a register clock pin gets no credit, and there the whole
insertion of both sides counts at the same rate. A budget that allows a
path N ps of non-common insertion must therefore hold N/20 ps of slack for
it, besides the 27 ps setup uncertainty.

For the tracker requests this is 50 ps, and 800 ps of shared insertion
(about 400 ps a side, the lane's delay buffers and the top's register tree
split below them instead of at the block's root) would return about 40 ps.
For the pass-through inputs the larger part is not insertion at all but the
missing credit on the reference pin, about 50 ps.

6. Bad inputs
=============

Each bad input stops the script with an error and exit code 1. The table
gives the input and the message.

============================================= ==============================================================
Input                                         Message
============================================= ==============================================================
path group ``clk_core``                       ``class clk: no path group 'clk_core'``
``-from [get_cells u_egress/credit_east_q*]`` ``class credit_west: -from matches nothing``
lane SPEF without net ``*1000``               ``1 routed nets without parasitics, first rd_data\[37\]``
============================================= ==============================================================

A report line of no known kind, a path that cannot be found again at the
same slack, a worst slack that differs from sign-off's by more than 0.05 ps
or a missing assignment in sign-off's logged script stop the run in the same
way. These were not fed a bad input.

7. Not checked
==============

Only SS in the func mode was measured, and only setup. The estimate uses
5% for every clock cell and net, which holds because the clock trees carry
no SRAM. The cause of the 30 ps difference in the lane's port delay between
the reference path and the capture path was not traced. The output ports of
the lane were not made a class of their own.
