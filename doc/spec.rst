.. ------------------------------------------------------------------
.. spec.rst    Afognak-RSE specification
.. ------------------------------------------------------------------

======================================
Afognak-RSE ring reduce-scatter engine
======================================

1. Design
=========

Afognak-RSE is a four-lane ring reduce-scatter engine for one quarter of a
64-port scale-up switch, built in ASAP7 with a 909 ps core clock (1.1 GHz).
Each lane receives 256-bit flits with a 32-bit header from the previous ring
hop, adds the local contribution that the port's DMA has staged, and sends the
result to the next hop. A chunk passes through reduce-scatter (RS), in which
each flit is reduced, and then through all-gather (AG), in which flits pass
unchanged. The block also carries a 530-bit crossbar bus of the neighbouring
port block from its north edge to its south edge through two register stages.

The implementation is hierarchical. The lane partition ``rse_lane`` is
hardened once and placed four times. The top level ``rse_top`` holds the
dependency tracker, the chunk scheduler, the AXI4-Lite control, memory test,
the pass-through stages and the two top memories. Ports and registers are
specified in the interface document (Afognak-RSE interface, sections 2 and 3).

The RTL is frozen at commit 81f4fa6. A later change under ``rtl/`` needs a
reason from a report, a review or a failing test, given in its commit.

1.1 Figures
-----------

The figures below are the design's targets. Each is met by the design as
specified and measured in sign-off or by the project's own scripts.

================================= ============================
Figure                            Target
================================= ============================
Core clock ``clk``                909 ps
AXI clock ``clk_axi``             1,818 ps, gated from ``clk``
Scan shift clock                  10 ns
Lane throughput                   one flit per cycle, 281.6 Gb/s
Staged reduce latency             at most 11 cycles
Tracker lookup and update         one cycle
Reduction slots per lane          8 (``REDUCE_SLOTS``)
Static IR drop at 1.25 x peak     3% per rail
================================= ============================

2. Flit format
==============

2.1 Header
----------

Every flit carries a 32-bit header beside its 256 data bits. The fields are
listed below.

======= ========= =====================================================
Bits    Field     Meaning
======= ========= =====================================================
7:0     chunk     chunk number, 0 to 255
14:8    index     flit index within the chunk, 0 to 127
15      phase     0 reduce-scatter, 1 all-gather
16      format    0 FP32, 1 BF16
20:17   hops      reduce-scatter hops still to do, this lane's included
31:21   reserved  carried unchanged
======= ========= =====================================================

A lane that reduces a flit sends it on with ``hops`` decremented by one. When
the decremented value is 0, this lane performed the chunk's last reduction,
and the flit leaves with ``phase`` set to all-gather. An RS flit that arrives
with ``hops`` equal to 0 is reduced and leaves as all-gather with ``hops`` at
0. An all-gather flit leaves with its header and data unchanged.

2.2 Number formats
------------------

The data field is cut into eight independent 32-bit slots. Slot k holds bits
32k+31 to 32k. In FP32 format a slot holds one IEEE 754 binary32 number. In
BF16 format it holds two bfloat16 numbers, the low one in bits 32k+15 to 32k
and the high one in bits 32k+31 to 32k+16. No carry, exponent or flag crosses
a slot or a BF16 half.

Each slot adds the incoming flit's value to the staged contribution's value.
The rules are the same for both formats.

- BF16 operands are widened to FP32 exactly by appending 16 zero bits.
- The sum is the exact sum of the two operands, rounded once to the format of
  the flit (FP32, or BF16 for a BF16 flit) with round to nearest, ties to
  even. A BF16 sum is therefore not an FP32 sum rounded again.
- Subnormal operands and results are kept. Nothing is flushed to zero.
- An exact zero sum of operands with opposite signs is +0. The sum of two
  zeros of the same sign keeps that sign.
- A sum that overflows is infinity of the sum's sign.
- Infinity plus a finite value is that infinity. Infinities of opposite sign
  give NaN.
- Any NaN result is the canonical quiet NaN of the format: 0x7FC00000 for
  FP32 and 0x7FC0 for BF16, with the sign bit 0.
- No exception flags are kept.

The executable reference of these rules is ``model/rse_model.py``.

3. Lane
=======

3.1 Pipeline
------------

A reduce flit whose contribution is already staged takes the eight stages
below, one cycle each.

====== ======================================================= =====
Stage  Work                                                    Cycle
====== ======================================================= =====
IN     ingress register at the lane's west edge                1
DEC    header decode, bank match, verdict, SRAM address        2
RD     staging SRAM access, bank select, return; parking write 3
AL     widen, exponent compare, swap, align shift              4
AD     significand add, leading-zero count                     5
NR     normalize, round to nearest even, pack                  6
TX     transport register toward the east edge                 7
OUT    egress register at the lane's east edge                 8
====== ======================================================= =====

The latency of a flit is counted from the clock edge that samples it at
``ring_in`` to the edge at which the next hop samples it at ``ring_out``. A
staged reduce flit that finds the ingress buffer empty has a latency of 8
cycles. The specification's bound is 11 cycles, so 3 cycles remain for waits
at DEC. Every flit takes the same stages whatever its verdict, so a lane never
reorders the flits that leave it.

3.2 Ingress buffer
------------------

The IN register writes every arriving flit into a 16-flit buffer in flops.
The buffer's head is the oldest flit. A flit leaves the buffer when it enters
DEC, and the lane then returns one credit on ``ring_in_credit`` through the
credit output register.

The head is matched against both staging banks while it waits, so a head of a
staged chunk is known before DEC and needs no parking entry.

3.3 Verdicts
------------

The lane decides one verdict for each flit in DEC, from its header and from
the bank state of that cycle, which is the state that drives the RD read.

========= ================================================= =========
Verdict   Condition                                         Tracker
========= ================================================= =========
reduce    RS flit whose chunk is staged in a bank           REDUCE
park      RS flit whose chunk is in no staged bank          PARK
pass      AG flit                                           PASS
release   a released parked flit, whose chunk is staged     RELEASE
========= ================================================= =========

A chunk is staged in a bank from the cycle after its last fill beat is
written until the RD read of its last flit. A reduce or release flit reads
its contribution at SRAM word ``index`` of that bank.

3.4 Entry to DEC
----------------

Nothing after DEC ever stalls. A flit therefore enters DEC only when every
resource it may need is reserved in that cycle.

- Every flit needs an egress credit. A flit that parks returns its credit in
  RD.
- A head that is not staged (it may park) needs a free parking entry, which
  is taken in DEC.
- A flit whose tracker request may allocate an entry (reduce, pass and
  release) needs ``trk_ready`` at 1 (section 5.3).
- The lane must be enabled and its ingress link up (section 3.8).

A released flit waits in the release register until it enters DEC. The
release register enters instead of the head in any cycle in which the head
cannot enter. It enters ahead of a head that could enter only when its bank
holds no other unread flit, that is when the bank's read count plus the
number of its chunk's parked flits equals the chunk's length. At most 3 such
cycles are taken ahead of waiting heads between two cycles in which the
ingress buffer is empty, so the added wait of a staged flit stays within the
3 spare cycles of section 3.1. A head that needs a parking entry while none
is free lets releases through, so a full parking buffer drains.

3.5 Staging
-----------

The staging memory holds the local contribution in two banks, A and B. Each
bank is four 128x64 SRAMs. Flit i of a chunk is word i of the bank's four
SRAMs, SRAM j holding data bits 64j+63 to 64j. A bank holds a chunk of at most
128 flits.

The DMA fills one chunk at a time over ``fill_valid``, ``fill_ready``,
``fill_data``, ``fill_chunk`` and ``fill_last``. Beat 2i carries bits 127:0 of
flit i and beat 2i+1 bits 255:128, so a chunk of n flits takes 2n beats and the
last one carries ``fill_last``. ``fill_chunk`` is the same on every beat of a
chunk. Each chunk is filled into a free bank, bank A when both are free, and
a bank accepts beats only when it is free. Strict alternation between the banks
would deadlock a lane within the traffic rules of section 4.5 (Afognak-RSE
protocol models, section 5). The lane's
``fill_ready`` is registered and is 1 only when the bank being filled can
accept the next beat.

When the last beat is written, the bank becomes staged with the chunk number
and its length (the number of flits), and the lane sends a staging completion
for the chunk to the tracker in the same cycle as the verdict of the flit then
in DEC. The bank is free again in the cycle after the RD read of the last of
its flits, counted by the bank's own read counter, so the next chunk's first
beat can be written at once.

At one flit per cycle on an even mix of the two phases, half of the flits
need 256 staged bits, which is 128 bits per cycle, the fill width. Fill and
demand therefore balance exactly, and a lost fill cycle is lost throughput.

3.6 Parking
-----------

The parking buffer holds 64 early flits. Their data is in one 64x256 SRAM and
their headers are in a table in flops, with a valid and a released bit for
each entry. A parked flit is written into the SRAM in RD, the cycle after its
verdict.

A release for chunk C from the tracker marks every valid entry of chunk C as
released. Released entries are read from the SRAM one at a time, lowest entry
first, into the release register, and an entry is free again once read. A park
write takes the SRAM in a cycle that has one, and a release read waits for the
next cycle without a park write.

3.7 Reduction and egress
------------------------

The reduction array has ``REDUCE_SLOTS`` slots (8), each performing one FP32
add or two BF16 adds in stages AL, AD and NR. A pass flit goes through the same
stages, and its data leaves unchanged whatever its format bit. A park verdict
leaves an empty slot in the stages after RD.

The egress keeps the count of credits that the next hop has granted. It is 0
while the egress link is down, rises by one for each cycle with
``ring_out_credit`` at 1, and falls by one for each flit that enters DEC. A flit
that parks gives its credit back in RD. The count holds at most 16, and a
credit beyond 16 raises the lane's fault for one cycle and is lost. DEC and the
egress ports follow the link state of their own cycle, so no flit enters DEC
and none is shown on ``ring_out_valid`` in a cycle in which the egress link is
down.

3.8 Link start
--------------

Each ring link has a ready signal in each direction. The sender drives
``ring_out_tx_ready`` and the receiver ``ring_in_rx_ready``. Each is 1 when the
lane is out of reset and has been enabled for 8 cycles, so a ready that falls
stays 0 for at least 8 cycles and both ends see the link go down. The 8 cycles
also start again when the lane leaves a core reset. A link is up at an end
when its own ready and the registered ready of the other end are both 1.

- While its egress link is down, a sender holds zero credits, ignores
  ``ring_out_credit`` and sends nothing.
- While its ingress link is down, a receiver ignores ``ring_in_valid`` and
  sends no credits. It keeps the number of free buffer places as the credits
  that it owes.
- When the ingress link comes up, the receiver waits 8 cycles, so that every
  flit sent before the link went down has arrived and been discarded, and then
  grants the credits that it owes, one for each cycle.

After a reset of either end alone, the sender therefore starts from zero and
the receiver grants exactly the free places of its buffer.

3.9 Credit loop
---------------

The credit loop between two lanes in series is 11 cycles from DEC to DEC. A
flit that enters DEC in cycle 0 is in RD, AL, AD, NR, TX and OUT in cycles 1 to
6, in the next lane's IN in cycle 7 and in its DEC in cycle 8. That lane's
credit output register holds the credit in cycle 9, the sender's credit input
register in cycle 10, and the transport register from the east edge brings it
to the sender's DEC in cycle 11. One flit per cycle therefore needs 11
credits. The ingress buffer holds 16 flits, which also covers one link register
on the flit path, one on the credit path and 3 cycles of jitter.

4. Tracker and scheduler
========================

4.1 Request stream
------------------

Each lane sends the tracker one ordered request stream, registered at its
west edge. In each cycle it may carry one verdict (``trk_req_valid``,
``trk_req_chunk``, ``trk_req_kind``) and one staging completion
(``trk_cmp_valid``, ``trk_cmp_chunk``). The tracker applies a completion after
the verdict of the same cycle. Because the lane decides every verdict and
completion from one bank state, the tracker sees every park of a chunk before
the completion that stages it.

4.2 Entries
-----------

The tracker holds 32 in-flight entries in flops, 8 for each lane, so that one
lane cannot starve the others. An entry counts the flits of one chunk in one
phase: RS (reduce and release verdicts) or AG (pass verdicts). It holds the
chunk number, the phase, the count and the chunk's length from its descriptor.

Every verdict is looked up among its lane's 8 entries and the entry updated in
the same cycle. A lookup that misses allocates a free entry in that cycle,
which counts from zero. A park verdict allocates nothing.

- The descriptor of the chunk is read from the descriptor SRAM after
  allocation. The read is chosen one cycle before it reaches the SRAM.
- If the chunk's arrival-state word is valid (an entry of the chunk was
  written back earlier), the word is read and its count for the entry's phase
  added, from a register, two cycles after the read is chosen.
- An entry cannot complete while either read is pending.

The arrival-state word holds both phases, the RS count in bits 7:0 and the AG
count in bits 15:8. A reload clears the word's valid bit only when the other
phase's count in it is 0. Writing a descriptor clears the chunk's
arrival-state valid bit and its RS and AG done bits.

An entry completes when its count equals the chunk's length and nothing is
pending. Completing the RS phase marks the chunk's RS done, and completing the
AG phase its AG done. The chunk's tag and expected phases are then read from
its descriptor, and the chunk is done when every phase that the descriptor
expects is done. The scheduler then clears the descriptor's valid bit and
pushes the chunk number and tag into the done queue, and the entry is freed.
A done queue that is full loses the event and sets ``ERR.DONE_OVERFLOW``.

A verdict that misses for a chunk whose descriptor is not valid sets
``ERR.NODESC`` and is dropped. A descriptor whose lane differs from the requesting lane sets
``ERR.LANE``, and the entry is freed without counting.

4.3 Tracker ready and write-back
--------------------------------

``trk_ready`` is registered in the tracker and again in the lane. The tracker
sets it for lane L in the cycle after one that leaves lane L at least 3 free
entries once that cycle's allocations are made. A lane's DEC decides on a copy
that is two cycles old, and in that time at most 3 further requests of the
lane reach the tracker, so every request admitted with ``trk_ready`` at 1 finds
a free entry or a hit.

When a lane has fewer than 3 free entries, the tracker writes one entry back
whenever the arrival-state SRAM is free: the lowest entry of that lane with
nothing pending, chosen one cycle ahead. A write-back reads the chunk's word and
writes it again with the entry's phase field replaced, so it takes two SRAM
cycles, and it sets the word's valid bit. A pending reload read keeps a new
write-back from starting, and a write-back that has started finishes first. No verdict can reach an entry chosen for write-back while
the lane obeys ``trk_ready``, and an assertion checks it.

With at most two RS chunks and two AG chunks open on a link at once (section
4.5), a lane uses at most 4 entries and nothing is written back.

4.4 Release
-----------

On a staging completion of chunk C from lane L, the tracker sends a release
for chunk C to lane L (``trk_rel_valid``, ``trk_rel_chunk``) in the next cycle.
The completion of cycle t reaches the lane's parking unit in cycle t+3, two
cycles after the park write of any flit of C decided in cycle t or earlier, so
a release never misses a parked flit of its chunk.

4.5 Traffic rules
-----------------

The block relies on the following rules for its ring traffic and its DMA. A
lane that receives traffic outside them stays correct but may lose throughput.

- A chunk belongs to one lane, and every flit of it arrives exactly once in
  each phase that its descriptor expects.
- The DMA fills each lane's chunks in the order in which their first RS flits
  arrive on that lane's ring link.
- At most two RS chunks and two AG chunks are open on a link at once. A chunk
  is open from its first flit to its last flit on the link.

Under these rules the parking buffer can always drain. If the head needs a
parking entry and none is free, every parked flit belongs to a chunk that is
either staged or will be staged in the bank that the next read frees, so
releases continue and the head's chunk is staged in turn.

The figures of section 1.1 are for chunks of 128 flits. Chunk phases shorter
than 8 flits on all four lanes hold the lanes below one flit per cycle and
above the 11-cycle bound, because each chunk phase takes two descriptor SRAM
reads and the SRAM serves one read a cycle for the block.

4.6 Scheduler
-------------

The scheduler owns the descriptor SRAM (256x64) and the arrival-state SRAM
(256x32). Each word has a valid bit in flops that the core reset clears, so no
SRAM needs a clearing sweep after reset. A descriptor is written from AXI4-Lite
and becomes valid when its second word is written. The completion read of a
descriptor takes the SRAM first, then reads for allocation, then AXI
accesses.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks below are the only ones in the block.

=========== ======================================= ========= ======
Clock       Source                                  Period    Mode
=========== ======================================= ========= ======
``clk``     port ``clk``                            909 ps    func
``clk_axi`` ICG on the core root, ``clk_axi_en``    1,818 ps  func
``clk``     port ``clk``, from the tester           10 ns     shift
=========== ======================================= ========= ======

``clk_axi`` is the core root gated by an ICG whose enable is the port
``clk_axi_en`` and whose test enable is ``scan_enable``. The parent's clock
controller drives ``clk_axi_en`` high on alternate core cycles for every block
on the chip and for the AXI4-Lite master, so all of them share one AXI edge and
no reset of this block moves it. The two domains are synchronous, and no
crossing between them has a synchronizer.

5.2 Resets
----------

Every register uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each reset port is sampled by a two-flop synchronizer
without reset in its own clock domain, so assertion and release are both
synchronous. In test mode the synchronizer is bypassed.

``rst_n`` resets the core domain: the lanes, the tracker, the scheduler and
the register file. The pass-through stages have no reset. The synchronized core reset
reaches the top's logic and all four lanes through the same two pipeline
registers, so every lane leaves reset in the same cycle. ``axi_rst_n`` resets
the AXI4-Lite slave only.

A reset must be held for at least its minimum length, derived below.

=============== ================================================ ==========
Reset           Path to be cleared                               Minimum
=============== ================================================ ==========
``rst_n``       synchronizer 2, distribution 2, lane input 1,    16 cycles
                AXI domain observation 2, link ready seen by the
                neighbour 2, margin 7
``axi_rst_n``   synchronizer 2 AXI cycles, slave state 1,        16 cycles
                core observation 1, margin 4 AXI cycles
=============== ================================================ ==========

Lengths are in core cycles. What each reset alone does is given below.

- ``rst_n`` alone: all lanes drop their link ready signals, discard their
  buffered flits, parked flits and staged chunks, and return to filling bank A.
  The tracker, the descriptor and arrival-state valid bits, the done queue and
  the error bits are cleared. The AXI4-Lite slave stays out of reset. It holds
  its ready signals at 0 while the core domain is in reset, and answers an
  access that it accepted before the reset with ``SLVERR``.
- ``axi_rst_n`` alone: the slave returns to idle and drops any access in
  progress without a response. Traffic, the register file and the tracker are
  not disturbed. A register write that the core domain had already performed
  stays performed.

The first AXI4-Lite access may be made in the first AXI cycle after both
resets have ended.

5.3 Modes
---------

Mode ``func`` holds ``test_mode`` and ``scan_enable`` at 0. Mode ``shift``
holds both at 1, and ``clk`` runs at 10 ns. During scan shift the AXI clock
gate is open because its test enable is ``scan_enable``. During capture
(``test_mode`` at 1, ``scan_enable`` at 0) ``clk_axi_en`` gates the AXI clock as
in function, so an at-speed capture clocks the AXI domain at its functional
rate and the functional constraints hold for capture.

5.4 Clock insertion budget
--------------------------

A lane's clock and the top's clock are split at the buffer on the block's
clock port, so nearly all insertion on a path between a lane and the top is
not shared by launch and capture. The 5% early and late derates then cost
about 5 ps of setup slack for each 100 ps of such insertion on launch and
capture together (run record of the derate share). The budget below bounds
that insertion at SS, with clocks propagated on extracted parasitics.

=========================================== ============ ====================================
Figure                                      Budget       Set by
=========================================== ============ ====================================
Lane, clock pin to mean register arrival    420 ps       five tree levels over 333 x 67 um
Lane, spread of its view's insertion        150 ps       gated and free branches balanced
Top, clock port to the lane clock pins      200 ps       three BUFx16f over the lane column
Top, mean register arrival                  620 ps       the lanes' pin arrival plus 420 ps
Lanes' mean against the top's mean          15 ps        one BUFx12 stage at either root
Port registers against their mean           45.5 ps      5% of the period (locked limit)
Clock slew at every sink at TT              60 ps        locked limit, lane clock pins too
=========================================== ============ ====================================

At 620 ps on both sides the derates take about 62 ps of a path between a lane
and the top, against 83 ps at the 829 ps of the third-pass top. The top's own
register tree and the lanes are balanced against each other at their roots:
the lanes' register arrival is their pin arrival plus the midpoint of the
view's early and late insertion.

6. Memory test
==============

Every SRAM wrapper has a test port. The top's memory test runs a March C-
algorithm on the descriptor and arrival-state SRAMs and starts the lanes'
memory test, which runs the same algorithm on the lane's nine SRAMs at once.
It is started by ``CTRL.BIST_START`` and reported in ``STATUS`` and
``BIST_RESULT``. A test overwrites every SRAM and clears the descriptor and
arrival-state valid bits and the lanes' staged and parked state. It leaves the
tracker entries and the done queue alone, so it is run only while the lanes are
disabled and the tracker is idle.

7. Scan
=======

Every flop is a scan flop (SDFH), and every clock gate is an ICGx1 whose SE pin
is ``scan_enable``. Chains are stitched after global placement. Each takes
whole groups of flops that share a clock net (a clock gate's output or the
ungated clock), where a group longer than a chain is cut into bands by
location, and each group is swept by location. Where a chain passes from one
clock net to another, a lockup latch (DLLx1, open while the launching clock is
low) holds the bit for half a cycle, so shift paths across clock branches have
half a cycle of hold margin. The lane's chains hold 84 lockup latches. A lane
has 17 chains and the top 10, each of at most 700 flops. The chains invert at
every flop, because SDFH has only QN. The top's ``scan_in`` and
``scan_out`` bits 9 to 0 are the top's chains, and bits 10+17L+k are chain k of
lane L, 78 bits in all.

A level with F flops needs at least F / 700 chains, rounded up, because no
chain may hold more than 700 flops. The table below gives the counts of the
delivered layouts, from their scan checks (``make check-scan-lane``,
``make check-scan-top``).

======== ===================== =========== ======== ====================
Level    Scan flops            F / 700     Chains   Flops a chain
======== ===================== =========== ======== ====================
Lane     11,216                16.0        17       659 or 660
Top      4,090                 5.8         10       409
======== ===================== =========== ======== ====================

Sixteen lane chains would hold 701 flops each, so the lane has 17. The top
keeps the 10 chains of its port map although 6 would do, because its chains
then stay shorter than the lanes' chains, which set the shift length of 660
cycles.

8. Floorplan
============

The block is a 5:4 rectangle, wider east-west. The four lanes are stacked
north to south in one orientation, lane 0 northmost, each spanning the block
from its west column to its east margin, because every lane's data flows west
to east. The west column holds the tracker, scheduler, control and the two top
SRAMs. The pass-through stages sit in the channel between lanes 0 and 1 and in
the channel between lanes 2 and 3, routed on M7. The sizes below are derived
from the synthesized netlists, the row height of 0.27 um and the site width of
0.054 um.

8.1 Cell count
--------------

The first estimate was 25,000 cells for a lane and 16,000 for the top's own
logic, 116,000 in the block. Synthesis gives about twice that. The table below
lists the synthesized cells of each level by unit, with their area by the
cells' LEF outlines. Logic is every cell that is neither a flop nor a buffer
or tie, clock gates included. The lane's units are the instances of
``rse_lane``, and the row ``rse_lane module`` holds the cells of that module
itself.

The top is synthesized flat, so only its registers keep their unit in their
names. Each of its logic cells is counted with the unit of the nearest
register or SRAM that it feeds, except that an inverter on a register's QN is
counted with that register. Logic that feeds no register is counted with the
unit that drives it. The top's split between units is therefore approximate,
while its totals are exact and equal sign-off's ``synth_cells``.

.. generated by scripts/cell_count.py --lane-work pass2 --top-work pass3, from
.. the synthesized netlists of lane_route_2 and top_route_3

========================= ======= ====== ======= ============= ========
Unit                      Cells   Flops  Logic   Buffers, ties Area um2
========================= ======= ====== ======= ============= ========
rse_lane module                72     15      39            18        9
u_bist                        886     29     857             0       90
u_decode                    1,273    312     952             9      162
u_egress                    1,445    689     756             0      238
u_ingress                   9,590  5,238   4,352             0    2,038
u_parking                   8,389  2,737   5,648             4    1,419
u_reduce                   23,660  1,896  21,740            24    2,774
u_staging                   3,712    504   3,208             0      467
rse_lane                   49,027 11,420  37,552            55    7,197
lane pins and block ports      11      0       0            11        1
u_axi_slave                   391     91     274            26       51
u_clock_reset                  14      6       8             0        2
u_pass_stage0               1,060    530     530             0      178
u_pass_stage1               1,060    530     530             0      178
u_regfile                   1,231    109   1,004           118      135
u_scheduler                 9,745  1,547   7,164         1,034    1,181
u_top_bist                    264     33     217            14       31
u_tracker                  11,362  1,244   9,039         1,079    1,372
rse_top                    25,138  4,090  18,766         2,282    3,130
block, 4 lanes and top    221,246 49,770 168,974         2,502   31,917
========================= ======= ====== ======= ============= ========

The comparison below shows where the first estimate was low.

=============================================== ============== ===========
Item                                            First estimate Synthesized
=============================================== ============== ===========
Lane flops                                      10,400         11,420
Ingress buffer flops (16 flits of 288 bits)     4,608          5,238
Ingress buffer logic                            none           4,352
Reduction array logic (8 slots)                 none           21,740
Lane cells                                      25,000         49,027
Top cells of its own                            16,000         25,138
Block cells                                     116,000        221,246
=============================================== ============== ===========

The flops were estimated within 10%. The logic was not. Reading one of 16
entries of 288 bits takes 15 two-input selections a bit, 4,320 in all, which
matches the ingress unit's 4,352 logic cells. The reduction array holds 21,740
logic cells, about 2,720 a slot, because each slot adds one FP32 pair or two
BF16 pairs exactly and rounds once (section 2.2). These two items alone hold
26,092 cells, more than the 24,027 by which a lane exceeds its estimate. In the
top, the tracker and the scheduler hold 2,113 of the 2,282 buffers and ties.

Placement then adds port, repair, clock tree and hold buffers, lockup latches
and ties. The table below counts the cells of the final databases by kind.
Placed cells are every instance except well taps, fillers, decaps and macros,
which is sign-off's ``placed_cells``. The hold, clock tree and port buffers
are among the placed cells, and the well taps, fillers and decaps are not.

============================ ================ ================ =========
Cells                        Lane             Top              Block
                             (lane_route_2)   (top_route_3)
============================ ================ ================ =========
Synthesized                  49,027           25,138           221,246
Placed                       57,578           31,330           261,642
Hold buffers                 3,452            1,741            15,549
Clock tree buffers           926              421              4,125
Port buffers                 756              4,146            7,170
Well taps                    2,931            6,246            17,970
Fillers and decaps           69,978           86,169           366,081
============================ ================ ================ =========

The planned size is corrected as listed below. The ceilings are the locked
limits and count synthesized cells without buffers and ties (48,972 in the
lane and 22,856 in the top).

============ ============== ================== =============== ========
Level        First estimate Planned, synthesis Planned, placed Ceiling
============ ============== ================== =============== ========
Lane         25,000         49,000             58,000          50,000
Top          16,000         25,000             31,000          32,000
Block        116,000        221,000            262,000         none
============ ============== ================== =============== ========

8.2 Lane outline
----------------

The lane's outline was set from its first synthesis at a starting utilization
of 53% in a 5:1 rectangle, with margins for the pins and the ends of the power
grid. The SRAMs' M4 pins stand on the M4 tracks only when a macro's origin is
a multiple of 2.16 um, so the core starts and ends on that grid. The steps are
listed below.

========================================= ======================================= ===============
Step                                      Calculation                             Result
========================================= ======================================= ===============
Standard cells, first synthesis           50,925 cells, 11,419 flops              7,363 um2
SRAMs by their LEF outlines               8 x 16.72 x 21.60 + 33.25 x 46.80       4,445 um2
Core at 53%                               (7,363 + 4,445) / 0.53                  22,279 um2
Height at 5:1                             sqrt(22,279 / 5) = 66.75, up to 31 x    66.96 um
                                          2.16 um                                 (248 rows)
Width                                     22,279 / 66.96 = 332.72, up to sites    332.748 um
                                          of 0.054 um                             (6,162 sites)
Die, 1.08 um east and west, 2.16 um       332.748 + 2.16, 66.96 + 4.32            334.908 x
north and south                                                                   71.28 um
Die area                                  334.908 x 71.28                         23,872.2 um2
========================================= ======================================= ===============

The die area is within the locked limit of 23,873 um2. The second-pass lane
(``lane_route_2``) synthesized to 7,197 um2 of cells, 52.3% of the core with
the SRAMs. The scan swap adds 0.073 um2 for each of its 11,354 flops (SDFHx1
against DFFHQNx1), 828 um2. The final layout holds 8,935 um2 of placed cells,
and with the SRAMs and the well taps it fills 60.4% of the core
(``lane_signoff_5``).

8.3 Block outline
-----------------

The block's outline follows from the lane's, the channels and a 5:4 shape.
Every lane origin lies on a multiple of 4.32 um north-south and 1.728 um
east-west, where the rows, M4 and M6 tracks and the sites, M3, M5 and M7
tracks of the lane and the top coincide, so the lane's pins land on the top's
tracks. A channel must hold a pass-through stage in the middle third of its
rows at half density, after the growth of 1.35 that scan flops, port buffers
and repair give the top's synthesized area. The steps are listed below.

========================================= ======================================= ===============
Step                                      Calculation                             Result
========================================= ======================================= ===============
Stage flops                               530 x 0.2916 um2                        154.5 um2
Stage height                              154.5 x 1.35 / 0.5 / 334.908            1.25 um
Lane pitch                                71.28 + 3 x 1.25 + 2 x 1.08 = 77.18,    77.76 um
                                          up to 18 x 4.32 um
Channel                                   77.76 - 71.28                           6.48 um
                                                                                  (24 rows)
South and north margins                   4.0 um up to 4.32 um                    4.32 um
Height                                    4.32 + 4 x 71.28 + 3 x 6.48 + 4.32      313.2 um
Width at 5:4                              1.25 x 313.2                            391.5 um
West column                               391.5 - 4.0 - 334.908 = 52.59, down to  51.84 um
                                          30 x 1.728 um
East margin                               391.5 - 51.84 - 334.908                 4.752 um
Block area                                391.5 x 313.2                           122,617.8 um2
========================================= ======================================= ===============

The block area is within the locked limit of 122,618 um2, and the channel is
within its limit of 12 um. The west column must hold the top's
3,130 um2 of synthesized cells at 55% after the growth of 1.35, which is
7,683 um2, and the two SRAMs with their 1.08 um row halos, 1,298 um2. Its
51.84 x 305.2 um of rows give 15,822 um2, so the 5:4 shape, not the column,
sets the block's width.

9. Power grid
=============

The package bumps lie on a 50 um grid over the block, VDD and VSS in a
checkerboard, and are the only feed points of the top's IR analysis. The top
grid has M9 vertical and M8 horizontal meshes aligned to the bumps and M7
straps that land on the lanes' M6 straps. A lane has M1 and M2 followpins, M5
vertical straps, M6 horizontal straps, and its supply pins on M6.

9.1 IR budget
-------------

The IR limit is 3% of 0.7 V at 1.25 times peak power. Static drop scales with
current, so the limit is 2.4% at the peak workload. The path from the bumps
through M9, M8 and M7 to the lanes' pins carries the whole block's current
over the longest distance, so the top takes 1.8% and a lane 0.6%, as listed
below.

=========================== ==================== ====================
Share                       At peak              At 1.25 times peak
=========================== ==================== ====================
Top, bumps to lane pins     1.8%, 12.6 mV        2.25%, 15.75 mV
Lane, M6 pins to cells      0.6%, 4.2 mV         0.75%, 5.25 mV
Combined                    2.4%, 16.8 mV        3.0%, 21.0 mV
=========================== ==================== ====================

The currents at the peak workload are estimates, because the SRAMs count with
their stated power figures. The block draws 262.6 mW at TT on the workload
(``top_signoff_2``), 375 mA at 0.7 V. A lane draws 57.6 mW
(``lane_signoff_5``), 82.3 mA, and the top's own logic and SRAMs 32.1 mW,
45.9 mA.

9.2 Top straps
--------------

The top's straps are listed below. Widths and pitches are those of the top's
power grid script, and the pitch is that of one net.

======== ========== ========= ========= ===================================
Layer    Direction  Width um  Pitch um  Set by
======== ========== ========= ========= ===================================
M9       vertical   2.0       10.0      bump pitch, widest wire
M8       horizontal 2.0       10.0      bump pitch, widest wire
M7       vertical   0.544     10.24     pass-through tracks
M6       horizontal 0.288     5.4       the top's own rows, between lanes
M5       vertical   0.120     5.4       the top's own rows, between lanes
======== ========== ========= ========= ===================================

The block holds 8 x 7 bumps, 28 of each net, so a VDD bump carries 13.4 mA at
peak on average. The mesh pitch of 10 um divides the bump pitch, and the VDD
straps run 2.5 um before each bump's centre line and the VSS straps 2.5 um
after it, so every 16 um pad covers two straps of its net on M9, one 2.5 um
and one 7.5 um from its centre. Each mesh layer is 40% metal (2 x 2.0 / 10).

The mesh width was set by the top's own share. With 1.6 um straps the own
combined map read the top's drop over lane 0 at 17.55 mV at 1.25 times peak
(``top_route_2``, on the first-pass lane), above its 15.75 mV. Drop in the
mesh scales with 1 / width, which gives 14.0 mV at 2.0 um. The map read 15.40 mV on ``top_route_3``
(1.76% at peak), because the M7 straps and the vias do not scale with the
mesh. The margin is 0.35 mV. The straps are at the layers' widest wire, so a
further cut needs a finer mesh pitch.

M7 alternates VDD and VSS every 5.12 um. The pitch of 10.24 um is 160 M7
tracks of 0.064 um, and a strap of 0.544 um with 0.25 um of clearance on each
side takes 17 of the 80 tracks of each half pitch. That leaves 4,162 of the
5,202 tracks over the lanes for the 530 pass-through bits, one bit on every
seventh or eighth free track. Over each lane 65 straps, 33 VDD and 32 VSS,
cross the lane's 13 M6 pin straps of their net, so a lane's current enters
through 429 VDD and 416 VSS via arrays, about 0.2 mA each at peak.

9.3 Lane straps
---------------

The lane's straps are listed below, from the lane's power grid scripts as
built for the closure lane (``lane_route_3``).

======== ========== ========= ========= ===================================
Layer    Direction  Width um  Pitch um  Set by
======== ========== ========= ========= ===================================
M6       horizontal 0.288     5.4       20 rows, east-west bus tracks
M6       horizontal 0.288     5.4       second pair over each slot channel
M5       vertical   0.120     5.4       the lane's share of the drop
M5       vertical   0.120     one pair  each row end beside an SRAM halo
M1, M2   horizontal 0.018     0.54      followpins, one pair of rows
======== ========== ========= ========= ===================================

The M6 pair takes 0.672 um of each 5.4 um (12% of the layer), which leaves the
lane's east-west buses their tracks, and gives 13 straps of each net as the
lane's supply pins. The reduction slots draw most of the lane's power in
narrow channels, so each channel has a second pair halfway between the grid's
pairs. At an M5 pitch of 5.4 um alone a row end at an SRAM halo lay 4.8 um
from its nearest M5 via, and the lane's drop was 0.68% on VDD
(``lane_signoff_3``), above its 0.6%. Halving the pitch everywhere cured it
(0.42%, ``lane_signoff_5``) but took 930 of the layer's 6,977 tracks. A pair of
short M5 segments at each row end with no strap of its net within 1.08 um
(37 on the closure lane, drawn by ``pdn_slots.tcl`` with pdngen's own via
stacks) does the same at 490 tracks. The closure lane reads 0.48% on VDD and
0.48% on VSS at SS (run ``lane_p3_ir``), both at a staging SRAM's supply pin,
3.39 mV of its 4.2 mV.

10. Protocol models
===================

Two Murphi models check the ring link and the tracker pipeline at the smallest
sizes at which requests collide. They are described, with their sizes, what
they leave out and each counterexample, in the protocol model document
(Afognak-RSE protocol models). Their findings are part of this specification.

- Strict alternation of the fill between the banks deadlocks a lane within the
  traffic rules, so a chunk is filled into any free bank (section 3.5).
- A link ready that drops for fewer than 6 cycles lets a new session count
  credits granted in the old one, so a ready stays 0 for at least 8 cycles
  (section 3.8).
- The ready threshold of 3 free entries holds only when free entries are
  counted after the cycle's allocations, and the write-back threshold must
  equal it (section 4.3).
- One arrival-state count shared by both phases completes the AG phase early,
  so the word keeps one count per phase (section 4.2).
- Breaking either traffic rule of section 4.5 deadlocks a lane with a full
  parking buffer. The rules are therefore conditions of use.
