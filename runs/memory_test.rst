.. ------------------------------------------------------------------
.. memory_test.rst    memory test of the 38 SRAMs on the final netlists
.. ------------------------------------------------------------------

=========================================
Memory test on the final netlists
=========================================

1. Memory test
==============

The block holds 38 SRAM macros. Each lane has eight staging SRAMs
(``fakeram7_128x64``, two banks of four) and one parking SRAM
(``fakeram7_64x256``), which makes 36 over the four lanes, and the top's
scheduler has the descriptor SRAM (``fakeram_256x64``) and the arrival-state
SRAM (``fakeram7_256x32``). The memory test is started over AXI4-Lite with
bit 8 of CTRL. STATUS shows BIST_BUSY and then BIST_DONE, and BIST_RESULT
has one fail bit for each owner, as given in the following table.

=========== ==========================================
Bit         Owner
=========== ==========================================
0 to 3      the nine SRAMs of lane 0 to lane 3
4           the descriptor SRAM
5           the arrival-state SRAM
=========== ==========================================

A fail bit is therefore shared by the nine SRAMs of a lane. A clear bit means
that every SRAM of its owner passed, and a set bit that at least one failed.

The bench's ``bist_fault`` run names one SRAM with ``+sram_fault``. The SRAM
model then holds bit 0 of word 3 at 1 in that instance, and the run passes
only if both memory tests of the run report BIST_FAIL and a BIST_RESULT equal
to exactly that SRAM's owner bit. Every other owner must report a pass in the
same run, so each ``bist_fault`` run is also a sound-memory test of the other
owners.

2. Runs on the final netlists
=============================

Sign-off's ``gatesim`` check ran both ``bist_fault`` entries of the bench on
each level's final netlist, from three random starts (seeds 1 to 3) and from
all ones, and all 16 runs passed (``lane_signoff_5`` on the lane of
``lane_route_2``, ``top_signoff_2`` on the top of ``top_route_3``). The lane's
netlist stands at all four lane places in the lane's runs, and the top's
netlist with RTL lanes in the top's runs. The two faults named are these:

- ``rse_tb.dut.u_lane2.u_staging.g_bank[1].g_sram[2].u_sram.g_128x64.u_ram``
  (BIST_RESULT 0x04 expected and read),
- ``rse_tb.dut.u_lane1.u_parking.u_sram.g_64x256.u_ram`` (0x02 expected and
  read).

Both were found on both netlists, so the test can be seen to fail. The table
gives each SRAM's result on the netlist of its own level. Sound counts the
runs in which its owner bit read clear, where it had to. Fault counts the
runs that found a fault injected into that SRAM. Lane 1's SRAMs are sound
only in the runs whose fault is in lane 2, and lane 2's only in those whose
fault is in lane 1.

======================================== ================ === ============== ==============
Instance                                 Macro            Bit Sound          Fault
======================================== ================ === ============== ==============
u_lane0.u_staging.g_bank[0].g_sram[0]    fakeram7_128x64  0   pass, 8 of 8   not run
u_lane0.u_staging.g_bank[0].g_sram[1]    fakeram7_128x64  0   pass, 8 of 8   not run
u_lane0.u_staging.g_bank[0].g_sram[2]    fakeram7_128x64  0   pass, 8 of 8   not run
u_lane0.u_staging.g_bank[0].g_sram[3]    fakeram7_128x64  0   pass, 8 of 8   not run
u_lane0.u_staging.g_bank[1].g_sram[0]    fakeram7_128x64  0   pass, 8 of 8   not run
u_lane0.u_staging.g_bank[1].g_sram[1]    fakeram7_128x64  0   pass, 8 of 8   not run
u_lane0.u_staging.g_bank[1].g_sram[2]    fakeram7_128x64  0   pass, 8 of 8   not run
u_lane0.u_staging.g_bank[1].g_sram[3]    fakeram7_128x64  0   pass, 8 of 8   not run
u_lane0.u_parking.u_sram                 fakeram7_64x256  0   pass, 8 of 8   not run
u_lane1.u_staging.g_bank[0].g_sram[0]    fakeram7_128x64  1   pass, 4 of 4   not run
u_lane1.u_staging.g_bank[0].g_sram[1]    fakeram7_128x64  1   pass, 4 of 4   not run
u_lane1.u_staging.g_bank[0].g_sram[2]    fakeram7_128x64  1   pass, 4 of 4   not run
u_lane1.u_staging.g_bank[0].g_sram[3]    fakeram7_128x64  1   pass, 4 of 4   not run
u_lane1.u_staging.g_bank[1].g_sram[0]    fakeram7_128x64  1   pass, 4 of 4   not run
u_lane1.u_staging.g_bank[1].g_sram[1]    fakeram7_128x64  1   pass, 4 of 4   not run
u_lane1.u_staging.g_bank[1].g_sram[2]    fakeram7_128x64  1   pass, 4 of 4   not run
u_lane1.u_staging.g_bank[1].g_sram[3]    fakeram7_128x64  1   pass, 4 of 4   not run
u_lane1.u_parking.u_sram                 fakeram7_64x256  1   pass, 4 of 4   found, 4 of 4
u_lane2.u_staging.g_bank[0].g_sram[0]    fakeram7_128x64  2   pass, 4 of 4   not run
u_lane2.u_staging.g_bank[0].g_sram[1]    fakeram7_128x64  2   pass, 4 of 4   not run
u_lane2.u_staging.g_bank[0].g_sram[2]    fakeram7_128x64  2   pass, 4 of 4   not run
u_lane2.u_staging.g_bank[0].g_sram[3]    fakeram7_128x64  2   pass, 4 of 4   not run
u_lane2.u_staging.g_bank[1].g_sram[0]    fakeram7_128x64  2   pass, 4 of 4   not run
u_lane2.u_staging.g_bank[1].g_sram[1]    fakeram7_128x64  2   pass, 4 of 4   not run
u_lane2.u_staging.g_bank[1].g_sram[2]    fakeram7_128x64  2   pass, 4 of 4   found, 4 of 4
u_lane2.u_staging.g_bank[1].g_sram[3]    fakeram7_128x64  2   pass, 4 of 4   not run
u_lane2.u_parking.u_sram                 fakeram7_64x256  2   pass, 4 of 4   not run
u_lane3.u_staging.g_bank[0].g_sram[0]    fakeram7_128x64  3   pass, 8 of 8   not run
u_lane3.u_staging.g_bank[0].g_sram[1]    fakeram7_128x64  3   pass, 8 of 8   not run
u_lane3.u_staging.g_bank[0].g_sram[2]    fakeram7_128x64  3   pass, 8 of 8   not run
u_lane3.u_staging.g_bank[0].g_sram[3]    fakeram7_128x64  3   pass, 8 of 8   not run
u_lane3.u_staging.g_bank[1].g_sram[0]    fakeram7_128x64  3   pass, 8 of 8   not run
u_lane3.u_staging.g_bank[1].g_sram[1]    fakeram7_128x64  3   pass, 8 of 8   not run
u_lane3.u_staging.g_bank[1].g_sram[2]    fakeram7_128x64  3   pass, 8 of 8   not run
u_lane3.u_staging.g_bank[1].g_sram[3]    fakeram7_128x64  3   pass, 8 of 8   not run
u_lane3.u_parking.u_sram                 fakeram7_64x256  3   pass, 8 of 8   not run
u_scheduler.u_desc_ram                   fakeram_256x64   4   pass, 8 of 8   not run
u_scheduler.u_arr_ram                    fakeram7_256x32  5   pass, 8 of 8   not run
======================================== ================ === ============== ==============

All 38 SRAMs pass the memory test on the final netlists. A fault was injected
into 2 of the 38, and each of the 36 others has been seen to pass but not to
fail.

3. Not run
==========

A fault was injected into 2 of the 38 SRAMs only, one staging SRAM of lane 2
and the parking SRAM of lane 1, in the bench's ``bist_fault`` runs. A fault run
of each of the other 36 on the final netlists has not been run: a gate-level
build of the bench with Verilator did not finish within a working session, so
no script for it is part of the project yet.
