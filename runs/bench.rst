.. ------------------------------------------------------------------
.. bench.rst    testbench runs on the RTL
.. ------------------------------------------------------------------

===================
Testbench, RTL runs
===================

1. Run
======

``signoff run signoff/rse_top.toml --only lock,design,bench`` built the
testbench with Verilator and ran its twelve runs at 909 ps.

2. Results
==========

All twelve runs pass::

    PASS  bench        15 of 15 items passed, 208 s
    figures: bench_lane_gbps_min=281.63 bench_reduce_latency_cycles=8

The run times together are 3.7 s. The lane level passes the same runs as it
stands in the top (``rse_tb.dut.u_lane0`` to ``u_lane3``).

3. Failures on the way
======================

The first sign-off build failed: functions marked not to inline were emitted
outside their class under split output. The arithmetic reference and the
operand generators became static class methods. The clock check then read
1.009 ns: an intra-assignment delay on the clock enable suspended the clock
process for 100 ps each cycle. The enable now flips in its own process. A
random start fired the tracker's one-cycle checks before reset, so they now
start once a reset has been seen.

4. Open
=======

The mutant run that stopped here, because the ``tracker`` run failed on the
RTL as Yosys read it, was cured by the tracker's part-select fix (commit
53e98a7). Mutants and coverage now run in CI with the figures in the README.
Gate-level simulation runs in sign-off's full runs.

The bench has these known weaknesses. Each is a gap in stimulus or checking,
not a failing run, and none has a run of its own yet:

- No memory test run injects a fault into the parking SRAM, so the lane's
  memory test is never seen to flag that SRAM.
- The staging fill queue never holds two beats at once, so the path on which
  two beats arrive after a bank stops is not exercised.
- A tracker entry that is reloaded in the same cycle as a verdict on the same
  chunk is never hit, so that case of the one-cycle update is unchecked.
