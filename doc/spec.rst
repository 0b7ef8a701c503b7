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

====== ====================================================== =====
Stage  Work                                                   Cycle
====== ====================================================== =====
IN     ingress register at the lane's west edge               1
DEC    header decode, bank match, verdict, SRAM address       2
RD     staging SRAM access, bank select, return; parking write 3
AL     widen, exponent compare, swap, align shift             4
AD     significand add, leading-zero count                    5
NR     normalize, round to nearest even, pack                 6
TX     transport register toward the east edge                7
OUT    egress register at the lane's east edge                8
====== ====================================================== =====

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
that parks gives its credit back in RD.

3.8 Link start
--------------

Each ring link has a ready signal in each direction. The sender drives
``ring_out_tx_ready`` and the receiver ``ring_in_rx_ready``. Each is 1 when the
lane is out of reset and has been enabled for 8 cycles, so a ready that falls
stays 0 for at least 8 cycles and both ends see the link go down. A link is up at an end when its own ready and
the registered ready of the other end are both 1.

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

========== ======================================= ========= ======
Clock      Source                                  Period    Mode
========== ======================================= ========= ======
``clk``    port ``clk``                            909 ps    func
``clk_axi`` ICG on the core root, ``clk_axi_en``    1,818 ps  func
``clk``    port ``clk``, from the tester           10 ns     shift
========== ======================================= ========= ======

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

The chain count of the lane was set from its first synthesis. The lane holds
11,349 flops after the scan swap, which would make 16 chains of 710 flops, so
it has 17 chains of at most 668. The top's 10 chains hold its own flops.

8. Floorplan
============

The block is a 5:4 rectangle, wider east-west. The four lanes are stacked
north to south in one orientation, lane 0 northmost, each spanning the block
from its west column to its east margin, because every lane's data flows west
to east. The west column holds the tracker, scheduler, control and the two top
SRAMs. The pass-through stages sit in the channel between lanes 0 and 1 and in
the channel between lanes 2 and 3, routed on M7. The sizes are derived from the
first synthesis in the run records.

9. Power grid
=============

The package bumps lie on a 50 um grid over the block, VDD and VSS in a
checkerboard, and are the only feed points of the top's IR analysis. The top
grid has M9 vertical and M8 horizontal meshes aligned to the bumps and M7
straps that land on the lanes' M6 straps. The M8 and M9 straps are 2.0 um
wide, one strap of each net every 10 um. A lane has M1 and M2 followpins, M5
vertical straps every 2.7 um, M6 horizontal straps every 5.4 um, and its
supply pins on M6. The IR limit of
3% at 1.25 times peak power is 2.4% at the peak workload, shared as 1.8% for
the top and 0.6% for a lane.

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
