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

The run times together are 7.4 s with ``tb/run.sh``. The lane level passes the same runs as it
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

5. Resets
=========

The reset rules of the specification (section 5.2, with the link start of
section 3.8) and of the interface description (sections 2.4, 2.8 and 2.9) are
checked inside the twelve runs. Every run starts with both resets held
together for exactly 16 cycles, so the checks of power-up run in all twelve.
The runs ``resets`` (``+seed=7``, random start with Verilator's seed 7) and
``reset_axi`` (``+seed=5``) carry the other reset stimulus.

5.1 Rules and checks
--------------------

Each rule is listed below with the run that exercises it and the check that
fails when the rule is broken.

.. list-table:: Reset rules, runs and checks
   :header-rows: 1
   :widths: 26 10 20 44

   * - Rule
     - Section
     - Run
     - Check that catches a violation
   * - Both resets at their minimum bring every register to its reset value,
       also from a random start
     - spec 5.2, interface 3.1
     - all twelve (power-up), ``resets`` from a random start
     - ``ID``, ``CTRL``, ``STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``ERR``,
       ``DONE``, ``BIST_RESULT`` and ``PARKED0`` to ``PARKED3`` are read
       after power-up and must hold their reset values
   * - ``rst_n`` alone in mid-traffic: link readies fall and the slave
       holds its readies at 0
     - spec 5.2, 3.8
     - ``resets``, first half
     - link readies, ``fill_ready``, the AXI readies and ``irq`` must be 0
       from 8 cycles after assertion until release, and a link ready that
       falls must stay 0 for 8 cycles
   * - ``rst_n`` discards buffered flits, and the receiver then grants
       exactly its free places
     - spec 5.2, 3.8
     - ``resets``, both halves
     - the sinks of lanes 0 to 2 stall 90% of cycles for 100 cycles before
       the cut, so the ingress buffers hold flits. No flit of the old
       traffic may leave afterwards (scoreboard), and every source must
       hold exactly 16 credits before it sends again
   * - ``rst_n`` discards parked flits
     - spec 5.2
     - ``resets``, both halves
     - ``PARKED3`` reads 4 before the cut and must read 0 after it. Lane
       3's first chunk after the reset takes the parked chunk's number, so
       a surviving flit would be released as an unexpected flit
   * - ``rst_n`` discards staged chunks and the lanes fill again
     - spec 5.2
     - ``resets``, both halves
     - a 4-flit chunk waits with its fill beats on every lane at the
       release. Each must be taken and its flits reduced against it
       (scoreboard, done queue)
   * - ``rst_n`` clears the tracker, the descriptor valid bits, the done
       queue, the error bits and the register file
     - spec 5.2, interface 3.1
     - ``resets``, both halves
     - before the cut ``IRQ_ENABLE`` is 7, ``CTRL`` 0xB, ``ERR.DESC_BUSY``
       set and the done queue not empty (``IRQ_STATUS`` 3, ``irq`` at 1).
       After the release every register must read its reset value with
       ``STATUS.TRK_IDLE`` at 1, and the old chunk numbers, which are
       allocated again, must take new descriptors with ``OKAY``
   * - ``rst_n``: an access accepted before the reset is answered with
       ``SLVERR``
     - spec 5.2, interface 2.8
     - ``resets``, ``rst_n`` sweep
     - every access must be answered, ``SLVERR`` only for one accepted
       before the release and read data must be ``ID``. ``IRQ_ENABLE``
       must read 0 afterwards, or 5 when the write of 5 was accepted after
       the release. The sweep must see a write and a read answered before
       the reset, with ``SLVERR`` and accepted after the release
   * - ``axi_rst_n`` alone: the slave returns to idle and drops any access
       without a response
     - spec 5.2
     - ``reset_axi`` (in traffic and in its sweep), ``resets`` (sweep of
       both)
     - from the third AXI edge that samples ``axi_rst_n`` low until
       release, no AXI ready or valid and no ``irq`` may be 1. No B or R
       response may come without an accepted access. The sweep must see a
       write and a read answered and dropped
   * - ``axi_rst_n`` alone disturbs no traffic, register or tracker, and a
       performed write stays performed
     - spec 5.2
     - ``reset_axi``
     - every chunk must complete with all its flits, ``CTRL`` and ``ERR``
       must not change, ``IRQ_ENABLE`` must hold the new value after an
       ``OKAY`` and the old or new one otherwise. The sweep must see
       dropped writes both performed and not performed
   * - ``irq`` is 0 while either reset is in effect
     - interface 2.9
     - all twelve, ``resets``, ``reset_axi``
     - the ``irq`` terms of the two reset checks above
   * - Every lane leaves reset in the same cycle
     - spec 5.2
     - every core reset: power-up, both mid-traffic resets, 48 in each
       sweep with ``rst_n``
     - ``fill_ready``, ``ring_in_rx_ready`` and ``ring_out_tx_ready`` must
       each rise at the same edge in all four lanes
   * - Each reset is held for at least 16 cycles, and a reset of exactly
       16 has its full effect, alone and together
     - spec 5.2
     - all twelve (both), ``resets`` (``rst_n`` alone and both),
       ``reset_axi`` (``axi_rst_n`` alone)
     - every pulse is measured at the port in core edges and must last 16
       or more. Each kind of reset that a run names must be held exactly
       16 at least once, and the checks of its effect above follow it
   * - The first AXI access may be made in the first AXI cycle after both
       resets end
     - spec 5.2
     - every release of every run
     - a read of ``ID`` presented in the AXI cycle that starts at the
       release edge must be answered ``OKAY`` with 0x52534501
   * - A ring flit and a fill beat in the first cycle after ``rst_n`` ends
     - spec 5.2, 3.8, interface 2.4
     - ``resets``, both mid-traffic resets
     - every lane is offered a stray flit in each cycle from the last two
       or three of the reset to the eighth after the release, whatever its
       link and credits. No
       such flit may leave, ``ERR`` must stay 0, the credit count above
       must hold, and ``ring_in_rx_ready`` must be 0 while they are sent.
       The fill beats offered from before the release are checked as above
   * - A reset asserted in each cycle of a register access between
       ``clk_axi`` and ``clk``
     - spec 5.1, 5.2
     - ``resets`` (``rst_n``, both), ``reset_axi`` (``axi_rst_n``)
     - the assertion is swept over 24 cycles, from 4 before the access is
       presented, for a write and a read. The first cycle must come before
       the access is accepted and the last at least 4 cycles after its
       response, and each outcome is judged as in the rows above

5.2 Results
-----------

All twelve runs pass with ``tb/run.sh``. The lanes leave a core reset 7 cycles
after the release edge by ``fill_ready`` and 15 cycles after it by their link
readies, in every lane at once. The sweeps reach every outcome, as their
tallies in the logs show::

    rst_n sweep, writes: 17 answered, 5 SLVERR, 2 after release, 0 dropped (0 performed)
    rst_n sweep, reads: 17 answered, 5 SLVERR, 2 after release, 0 dropped
    both resets sweep, writes: 10 answered, 0 SLVERR, 0 after release, 14 dropped (0 performed)
    both resets sweep, reads: 10 answered, 0 SLVERR, 0 after release, 14 dropped
    axi_rst_n sweep, writes: 10 answered, 0 SLVERR, 0 after release, 14 dropped (8 performed)
    axi_rst_n sweep, reads: 10 answered, 0 SLVERR, 0 after release, 14 dropped

The run times are given below, before and after the reset checks, on the
same machine.

=================== ========== ==========
Run                 Before     After
=================== ========== ==========
``resets``          0.52 s     0.84 s
``reset_axi``       0.29 s     0.49 s
all twelve          8.0 s      7.4 s
=================== ========== ==========

The total moves by about half a second between repeats with the load of the
machine. ``signoff run signoff/rse_top.toml --only bench,coverage`` with an
output folder of its own passed both checks::

    PASS  bench        15 of 15 items passed, 617 s
    PASS  coverage     3 of 3 items passed, 712 s
    figures: bench_lane_gbps_min=281.63 bench_reduce_latency_cycles=8

Coverage is 99.7% of lines (983 of 986) and 99.8% of branches (471 of 472).
The only code not reached is the default arm of the AXI4-Lite slave's state
machine. The README gives 99.1% and 99.2% from an earlier run. The sign-off
times are those of a loaded machine, and the mutant check was not run. Outside the run list, ``resets`` passed from random starts with the
seeds 1 to 6, 8 and 9 (``+seed`` equal to Verilator's seed), ``reset_axi``
with the seeds 1 to 4, and each of the eleven other runs of the list with the
seeds 1 to 3, 45 runs in all.

5.3 Checks on bad inputs
------------------------

Each new check was made to fail once. The faults were planted in a scratch
copy of the RTL, each behind a plusarg of its own, so that one build served
them all. The bench's own bad inputs are the plusargs ``+reset_length`` and
``+sweep_cycles``, which no run of the list gives. The table gives what each
input produced.

.. list-table:: Bad inputs and what the bench reported
   :header-rows: 1
   :widths: 36 14 50

   * - Input
     - Run
     - Seen
   * - ``fill_ready`` driven to 1 during reset
     - ``park``
     - ``fill_ready 1111 while the core domain is in reset``, 7 times
   * - the slave's ``irq`` not cleared by ``axi_rst_n``
     - ``reset_axi``
     - ``irq at 1 after 3 AXI edges of axi_rst_n``, 34 times
   * - the slave ignores ``axi_rst_n``
     - ``reset_axi``
     - ``AXI ready or valid at 1 after N AXI edges of axi_rst_n``, the
       ``irq`` failure, and 124 B responses with no write accepted
   * - a pending access answered ``OKAY`` in place of ``SLVERR`` at a core
       reset
     - ``resets``
     - ``rst_n sweep missed an outcome``, and ``ID`` reads of 0 in cycles 2
       to 6 of the sweep
   * - lane 3 one register later out of reset
     - ``resets``
     - ``fill_ready``, ingress and egress ready rose one edge later in lane
       3, from power-up on
   * - the parking unit ignores ``rst_n``
     - ``resets``
     - ``PARKED3`` reads 4 after the reset, and lane 3 sent the parked flits
       as unexpected flits
   * - the done queue not reset
     - ``resets``
     - ``IRQ_STATUS`` reads 1 and ``DONE`` gives old entries after the reset
   * - ``ERR`` not reset
     - ``resets``
     - ``ERR`` reads 0x08 and ``IRQ_STATUS`` 0x02 after the reset
   * - the ingress buffer written while its link is down
     - ``resets``
     - every lane sent the stray flits as unexpected flits
   * - the ingress occupancy not reset
     - ``resets``
     - lanes 0 to 2 sent unexpected flits after the reset
   * - link readies raised without the 8-cycle hold
     - ``resets``
     - 17 credits granted on every lane and unexpected flits after the
       reset
   * - ``IRQ_ENABLE`` not reset
     - ``park``
     - passes from a start of zeros. From random starts ``IRQ_ENABLE``
       reads 5 (seed 1) and 1 (seed 2) after power-up. Seed 3 drew 0 and
       passed
   * - ``+reset_length=15``
     - ``resets``
     - ``rst_n held for 15 cycles, minimum 16``, and the same for
       ``axi_rst_n``
   * - ``+reset_length=17``
     - ``resets``, ``reset_axi``
     - ``no reset held for exactly 16 cycles``
   * - ``+reset_length=2``
     - ``resets``
     - the length failures, and the first access after a reset of 2 or 3
       cycles answered ``SLVERR`` or with ``ID`` 0
   * - ``+sweep_cycles=12``
     - ``resets``, ``reset_axi``
     - ``sweep of write ends before the access is over``, the same for the
       read, and ``missed an outcome: answered or dropped``
   * - the first cut, 200 to 500 flits into 512
     - ``resets``
     - ``lane 0 has 512 flits left, too few to cut at 491``

The first fault for the ``fill_ready`` check removed the reset term of
``fill_ready`` alone, and the run passed. The lane's enable is reset as well
and gates ``fill_ready``, so that term is redundant, and the fault was made to
drive 1 instead. A reset of 15 cycles fails only the length check, so the
design keeps margin below the minimum. A reset of 2 or 3 cycles already breaks
the first access after it.

5.4 Open
--------

The checks below were not seen to fail on a bad input: ``ring_in_rx_ready``
at 1 while a stray flit is sent (the early-ready fault was caught by the
credit and scoreboard checks first), the count of exactly 16 credits after a
reset, the first sweep cycle coming before acceptance, and the guards of the
stimulus itself (4 flits parked, ``IRQ_STATUS`` at 3 before the cut, the
planned release edge).

The run list has one random start, in ``resets``. The run list is also the
bench plusargs of both design files, so further seeds need a change there.
Until then the 45 runs of section 5.2 stand in for them. Sign-off's gate simulation
adds three random starts and one of all ones to every run.

The return to bank A after a core reset and the clearing of the arrival-state
valid bits cannot be seen at the ports, and are not checked. In the first
cycles of each sweep the bench's AXI master presents its access while its own
``axi_rst_n`` is low, and drops it at the next AXI edge.

6. Surviving mutants
====================

The last full runs of both levels left seven mutants that no run failed on.
Each was applied by hand to a copy of the RTL outside the repository, and the
bench was built and run on it. One is now caught. The other six change
nothing at any port, so they stay as survivors. The RTL is unchanged.

6.1 Caught
----------

The mutant and the hand-made mutants below now fail a run.

.. list-table:: Mutants caught by the new checks
   :header-rows: 1

   * - Mutant
     - Run that fails
     - Message
   * - ``rse_top_bist.sv:153``, ``!check`` at 1 in ``march_complete``
     - both ``bist_fault`` runs
     - ``start accepted ... before BIST_DONE was due was not ignored
       (STATUS 00000090)``
   * - ``rse_reduce_add.sv:150``, bit 1 of the constant ``TOTAL - 1 - i``
       inverted by hand at ``i`` = 2 and 5, ``u_lane0`` slot 6, low BF16
       adder
     - ``vectors`` alone for ``i`` = 2, and ``loop`` and ``tracker`` too
       for ``i`` = 5
     - ``scoreboard: lane 0 ... slot 6: ..., expected ...``

With ``!check`` at 1 the test ends one cycle early, before the last read is
compared. ``BIST_DONE`` then rises 2,564 cycles after the start's AXI edge,
not 2,565, which no register read can tell apart, because reads sample at a
fixed phase of the AXI clock. A second start accepted 3 cycles before the
end is seen as one: it is ignored by the design, and it starts a new test
when the test ends a cycle early. The second memory test of each
``bist_fault`` run now sends that start and expects ``STATUS`` to show the
first test done and no new one busy. A start accepted one AXI cycle later
arrives after the test has ended and starts a new one, so it is not used.

The hand-made mutants of the adder make its shift count wrong at one size
each. They flip the bit of the drawn mutant 106 of ``lane_bench_10`` at other
sizes, since the size that was drawn was not known then. It is ``i`` = 1, and
that mutant changes no output (section 6.3). The flipped bit changes the
result for the sizes from 0 to 9 (``i`` from 11 down to 2) and none for 10
and 11, which only a zero sum reaches. The new shift cases, first a block at
the end of ``bf16_add.vec`` and now ``bf16_shift.vec`` (section 6.4), are 60
pairs, three for each normalization shift from one place right to eight
places left, with normal and subnormal results, and ``vectors`` puts each
pair in every half of every slot of all four lanes. A simulation of the
adder alone with the flipped bit at each ``i`` from 2 to 11 differs from the
unchanged adder on at least 3 of the 60 pairs. The bench was run on ``i`` =
5 and ``i`` = 2. At ``i`` = 2, the deepest cancellation, ``vectors`` fails on
three pairs in lane 0, slot 6 (``flit 047f0480, staged 8480847f``:
``80800000``, expected ``80800080``), and passes with the case files of
before.

With the new checks all twelve runs pass on the RTL, in 11.5 s of runs
with ``tb/run.sh`` (``tracker`` 3.25 s, ``vectors`` 1.80 s, the others below
1.5 s), against 9.3 s before on the same loaded machine.

6.2 Not observable
------------------

The six mutants below change no port under any input after a reset, so no
test is written for them.

.. list-table:: Mutants that change no output
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``rse_top_bist.sv:145``, ``busy`` at 1 in the update of ``lane_seen``
       and ``lane_failed``
     - Both only take rising edges of a lane's ``mbist_done``. A lane's test
       starts only in the cycle that sets ``busy``, ends 1,284 cycles later,
       and ``busy`` stays up until every lane's edge is seen. The top and
       the lanes leave reset together, with ``mbist_done`` at 0. No edge
       comes while ``busy`` is 0.
   * - ``rse_sram.sv:34``, ``ram_we`` at 1 in lane 0's parking SRAM
     - Every access writes. A release read then writes the RD data into
       the entry it reads, and the model returns the old word, so the flit
       is read intact. The entry is freed in that cycle and written by a
       park before it is read again. In the memory test each read writes
       the value that the next write of its element writes anyway.
   * - ``rse_scheduler.sv:131``, ``fin_valid`` at 1 in ``desc_ce``
     - The descriptor SRAM reads in every cycle. Its output is used only
       in the cycle after a completion, a tracker read or a register read,
       each of which enables the SRAM anyway, and the writes are unchanged.
       The memory test drives the SRAM through its own enable. The mutant
       costs power only.
   * - ``rse_reduce_add.sv:150``, ``probe[2]`` at 1, ``u_lane3`` slot 2, low
       BF16 adder
     - It changes the count only when no bit of the sum at or above bit 2
       is set and the marker lies below bit 2. A non-zero sum always sets
       one, and a zero sum gives zero at any count. A Yosys SAT miter of
       the adder over every input pair finds no difference.
   * - ``rse_reduce_add.sv:205``, bit 7 of ``nr_total & below`` at 0,
       ``u_lane0`` slot 2, FP32 and high BF16 adder
     - Bit 7 lies under ``below`` only for BF16, whose operands reach the
       adder with their low 16 bits at 0. A SAT miter with those inputs
       finds no difference, and one with the low bits free finds one, so
       the bit is never the only sticky bit of a BF16 sum.
   * - ``rse_reduce_add.sv:150``, bit 1 of the constant ``TOTAL - 1 - i``
       inverted at ``i`` = 1, ``u_lane0`` slot 6, low BF16 adder (mutant
       106 of ``lane_bench_10``)
     - The count 10 becomes 8. It is reached only by a zero sum whose major
       exponent is 10, and a zero sum gives +0 at any count (section 6.3).

6.3 Shift count 10 of the low BF16 adder
----------------------------------------

The tool names mutant 106 by the bit of a three-bit multiplexer input. In its
netlist, the count chain of slot 6's low adder selects 0 to 7 on probe bits 11
to 4, and below them the value 8 plus a three-bit part. That part is 0, 1, 2
or 3 on probe bits 3, 2, 1 or 0, and 4 with none set. The probe is the sum's
12 bits (``_1377_[12:1]``, the adder's ``{major, 3'b000, 1} + minor`` shifted
right once) ORed with the marker ``12'h800 >> level``. Its bit numbers are
therefore those of the RTL. The mutant clears bit 1 of the value 2, so a
count of 10 (``i`` = 1) becomes 8.

A count of 10 needs ``probe[1]`` as the highest bit set. The sum's bits are
the carry (11), the significand (10 to 3), guard (2), round (1) and sticky
(0). A sum that is not zero always sets a bit at or above the guard bit.
Operands one place apart or less leave nothing below it, and operands two
places or more apart leave at least half the major operand. Only the marker
can then set bit 1, at a level of 10, with a zero sum. That is an operand and
its negation with the exponent 10 (``0526`` and ``8526``, for example). The
sum, the sticky bit and the normalized word are then 0 at any count, so the
result is +0 either way. At a level of 11 or more the marker lies below bit
1, and no sum has bit 1 as its highest bit, for the same reason.

The SAT miters below were run with Yosys for four cycles from a zeroed start,
so that the results of the last two cycles take every input pair. The copies
and the cut netlist were scratch files and are not kept.

.. list-table:: SAT miters of the low BF16 adder
   :header-rows: 1

   * - Miter
     - Result
   * - RTL adder against a copy with the count 10 made 8
     - no difference
   * - RTL adder against a copy with the count 9 made 11 (``i`` = 2)
     - difference found
   * - the tool's own netlist of slot 6's low adder, cut at the slot's input
       registers, with the mutant off and on, and against the RTL adder
     - no difference
   * - the same netlist with mutant 20 on (``b_over_a``, caught by
       ``release``)
     - difference found
   * - RTL adder, count 10 or 11 with a sum that is not zero
     - never reached

The bench built by the tool from its netlist passes all twelve runs with
``+signoff_mutant=106``, and ``vectors`` fails on it with mutant 20. The
tool's own mutants check with this bench (``lane_bench_10``, bench, mutants,
coverage and gate simulation of the lane, commit 17294d2) caught 29 of 30 and
19 of 20 in control, as before: mutant 106 survives, and one is set aside.
The top's mutants check ran with this bench in a CI run of commit fb84ad9
(``signoff --only mutants``, the same draw as ``top_signoff_4``). It caught
the memory test mutant (number 0), and 28 of 30 and 17 of 20 in control as
before, but mutant 20, which ``vectors`` caught in ``top_signoff_4``
(``rse_reduce_add.sv:42``, bit 5 of ``|a_exp`` at 0 in lane 2, slot 7, low
adder), survived. The placement of the new cases was the cause, and section
6.4 gives the cure and its runs. All twelve runs of ``tb/run.sh`` passed on
the unchanged RTL, in 8.1 s of runs (``tracker`` 2.27 s, ``vectors`` 1.27 s,
the others below 1 s).

6.4 Shift cases in a pass of their own
--------------------------------------

``vectors`` sends its cases in file order, 64 flits to a chunk and one chunk
to each lane in turn, and draws from the random stream for every chunk and
flit. The shift cases added 4,316 lines to ``bf16_add.vec`` (220 of padding
and 256 flits of shift pairs), and with them four chunks, one a lane, so the
later cases kept their lanes and slots. They took other chunk numbers, though,
and every random draw after the block changed, the operands of the exponent
sweeps among them.

Mutant 20 changes a sum only where the flit's low half in slot 7 of lane 2 has
the exponent 32 and is the smaller operand: the hidden bit of the larger
operand is taken from its own exponent, apart from ``a_sig``. None of the
directed cases does that. Before the shift cases one flit of the exponent
sweeps did, by its random partner and fraction (``flit 98e59005, staged
98199070``), and after them none did. The catch thus rests on a random draw,
and a change to the random stream ahead of the sweeps can lose it again.

The shift pairs now stand in a generated file of their own,
``tests/cases/bf16_shift.vec``, and ``bf16_add.vec`` is again the file of
commit a847d54 (``fp32_add.vec`` and ``flit_cases.vec`` never changed). The
generator draws and drops the 220 padding pairs first, so the 60 pairs are
the same. ``vectors`` applies them after every other case has come back and
the block is idle, in one chunk of 64 flits a lane, with pair (f + h) mod 60
in half h of flit f, as the old block did. Every earlier case goes to the
same lane, slot and order, with the same random draws, as before the shift
cases. The RTL is unchanged. The runs below are of commit 72a95b0, and the
commit after it corrects only a comment of the bench.

.. list-table:: Runs of the bench with the shift cases in their own pass
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/run.sh`` on the RTL
     - all twelve pass, in 10.5 s of runs on a loaded machine (``tracker``
       2.42 s, ``resets`` 1.40 s, ``vectors`` 1.32 s, the others below 1 s)
   * - ``vectors`` on a copy of the RTL with mutant 20 made by hand (lane 2,
       slot 7, low adder only)
     - fails: ``lane 2 hdr db1b0093 slot 7: 99199075, expected 991990ba
       (flit 98e59005, staged 98199070)`` at edge 8,934, the same flit and
       edge as with the case files of a847d54; with those of fa1b789 it
       passes
   * - ``vectors`` on a copy with the shift count's bit 1 inverted at ``i``
       = 2 (lane 0, slot 6, low adder only)
     - fails on the three pairs of section 6.1 (``flit 047f0480, staged
       8480847f``: ``80800000``, expected ``80800080``), at edges 14,104 to
       14,107 in the new pass
   * - the top's mutants check (``top_mutants_m20``, ``signoff --only
       mutants``, the same draw as ``top_signoff_4``)
     - 29 of 30 and 17 of 20 in control; mutant 20 caught by ``vectors`` and
       the memory test mutant by ``bist_fault``; survivors 7, 92, 98 and
       99, the top's four in section 6.2; 19 min 29 s
   * - the lane's bench and mutants checks (``lane_mutants_m20``,
       ``signoff --only bench,mutants``)
     - bench 15 of 15 (281.63 Gb/s, 8 cycles); mutants 29 of 30 and 19 of
       20 in control, as in ``lane_bench_10``: mutants 0 and 106 survive,
       one is set aside; 26 min 38 s

The hand copies were built outside the repository, with only the named
adder instance changed, and are not kept. Mutant 20 is no longer a miss.
