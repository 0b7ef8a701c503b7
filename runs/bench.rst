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

The three weaknesses of the bench that were listed here now have stimulus and
checks of their own. Sign-off allows twelve runs, so the run list was
reworked. The memory test sequence of the old ``bist`` run now runs in both
``bist_fault`` runs, and each SRAM is reported sound in the run whose fault
lies elsewhere. The two resets in mid-traffic share the run ``resets``, which
keeps the random start of the old ``reset_both`` run. The runs before and
after are listed below.

============================================= ===============================================
Before                                        After
============================================= ===============================================
``bist``                                      sequence in both ``bist_fault`` runs
``bist_fault``, lane 2 staging SRAM           unchanged plusargs, full memory test sequence
(none)                                        ``bist_fault``, lane 1 parking SRAM
(none)                                        ``fillstop``
``tracker``                                   ``tracker`` with the reload runs at its end
``reset_core +seed=3``                        first half of ``resets``, a core reset alone
``reset_both +seed=7`` and the random start   second half of ``resets``, with its seed and start
============================================= ===============================================

With the first version of ``fillstop`` (section 4.2), ``signoff run ...
--only lock,design,bench`` gave the lines below for the top, and the same
verdicts for the lane, which is tested in the top as before::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    FAIL  bench        14 of 15 items passed, 382 s
            fail run/test=fillstop: BENCH FAIL fillstop: the staging fill never
            held two beats at once (one beat waited in 856 cycles) (edge 6056)

The run times together are 7.5 s with ``tb/run.sh``, against 6.0 s before on
the same machine. The figures are unchanged.

4.1 Parking SRAM fault
----------------------

The run ``+sram_fault=rse_tb.dut.u_lane1.u_parking.u_sram.g_64x256.u_ram``
plants the fault in lane 1's parking SRAM. Two memory tests are started in a
row. Each must leave ``BIST_RESULT`` at 0x02 with nothing else set and
``STATUS.BIST_FAIL`` at 1, and ``BIST_RESULT`` must read 0 just after each
start. Traffic then runs on lanes 0, 2 and 3. The run passes, and so does the
staging fault run with the same sequence.

4.2 Two fill beats after a bank stops
-------------------------------------

The run ``fillstop`` fills short RS chunks back to back on every lane while
their flits come one in every four to six cycles, so both banks are staged
whenever a fill ends. The DMA leaves random gaps before first beats. The
scoreboard counts, from the ports, the cycles in which taken beats must be
waiting inside the lane. A staged chunk keeps its bank at least until the
third cycle after the edge that samples its last RS flit, so while two staged
chunks keep their banks, every beat taken after the second of them waits. The
run fails if no beat ever waited, and all flits are checked by the scoreboard
as in every run.

The first version of the run also failed unless two beats waited at once, and
it failed. One beat waited in 856 cycles and two in none::

    fill stops lane 0: one beat waited in 65 cycles, two in 0
    fill stops lane 1: one beat waited in 590 cycles, two in 0
    fill stops lane 2: one beat waited in 127 cycles, two in 0
    fill stops lane 3: one beat waited in 74 cycles, two in 0

The lane never takes a second beat after a stop, because ``fill_ready`` looks
at the bank state of the next cycle and counts the beat in flight. The proof
in ``tests/formal/staging_queue`` (SymbiYosys with ``abc pdr`` on
``rse_staging`` alone, every input free but the reset, ``bist_en`` following
``flush`` as in the lane) shows that the fill queue never holds two beats, so
its second entry cannot be reached from the ports. In a copy of the RTL whose
``fill_ready`` looks at the bank state of the present cycle, the run reached
two waiting beats in 865 cycles. The specification asks for no second waiting
beat, so the run now prints the two-beat count without judging it. The
second queue entry is dead logic, and the comment in ``rse_staging.sv`` that
two beats may arrive after a bank stops is wrong. Both remain open as design
findings.

4.3 Reload in the cycle of a verdict
------------------------------------

The ``tracker`` run ends with twelve AG chunks of 32 flits on each of lanes 1
and 3, opened with one flit each. A lane has eight entries, so at least four
of them are written back. Each chunk then takes its other 31 flits in one
run. The ring source maps every credit past the grant of the empty buffer to
its flit, which gives the cycle in which each verdict reaches the tracker.
After the first run a lane holds at most four entries, so the later runs keep
``trk_ready`` at 1. At least three of the eleven later chunks were written
back, and the reload of each meets a verdict of its own chunk in that run. The
result is judged as the specification gives it. Every chunk must leave the
done queue once with all its flits counted, ``ERR`` must stay 0 and
``STATUS.TRK_IDLE`` must end at 1. The run passes::

    reload runs lane 1: 11 of 11 later runs unbroken, 3 reloads or more met a verdict
    reload runs lane 3: 11 of 11 later runs unbroken, 3 reloads or more met a verdict

The proof of the meeting rests on the reload following its allocation within
31 cycles, which the tracker does with its memories otherwise idle, and not on
a figure of the specification.

4.4 Checks on bad inputs
------------------------

Each new check was made to fail once. The copies named below were scratch
copies of the bench or the RTL and are not kept.

=========================================== =============================================
Input                                       Seen
=========================================== =============================================
``+sram_fault`` with a misspelt last level  BIST_RESULT reads 0, expected 0x02, twice
expected value with lane 0 added            BIST_RESULT reads 0x02, expected 0x03
0x02 expected just after the start          register 0x1C reads 0, expected 0x02
first beats of every chunk held back        no beat waited, both fill checks fail
the RTL as it stands, first ``fillstop``    two beats never waited, the run failed
later runs with a gap after every flit      0 of 11 runs unbroken on both lanes
descriptor one flit longer than sent        chunk never done, ``STATUS`` not idle
=========================================== =============================================
