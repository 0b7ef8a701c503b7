.. ------------------------------------------------------------------
.. protocol_models.rst    Afognak-RSE protocol models and findings
.. ------------------------------------------------------------------

===========================
Afognak-RSE protocol models
===========================

1. Design
=========

Two Murphi models check the message protocols of Afognak-RSE by explicit
state enumeration with Rumur. The link protocol model
(``model/link_protocol.m``) holds one lane with its upstream sender, its DMA
and the tracker's release path. The tracker pipeline model
(``model/tracker_pipeline.m``) holds the tracker's entries, SRAM ports and
ready registers cycle by cycle. Both are synchronous: one rule is one clock
cycle, and its parameters are the inputs of that cycle, so every interleaving
of inputs is explored.

Each model has configuration constants at its top. Their values in the files
are the configuration that passes, which includes the corrections of section
5. A run overrides some of them, and each run has an expected outcome, either
no error or one named error. ``make model`` runs the Python self-test of the
reference model and every run below, and fails when an outcome differs from
its expectation, when a tool is missing or when a run takes more than 5
minutes. The runs use 4 threads. The target is not part of continuous
integration because it takes about 9 minutes.

A model is made small by shrinking the buffers and chunks to the smallest
sizes at which requests collide, keeping the pipeline delays of the
specification where a rule depends on them.

2. Link protocol model
======================

2.1 Contents
------------

The model has two configurations, selected by ``TRAFFIC``. The traffic
configuration contains the following, with the sizes listed.

==================== ========================================= ==========
Element              Modelled as                               Size
==================== ========================================= ==========
Upstream lane        sends any chunk's next flit with a credit 3 chunks
Chunk                RS flits only, index order on the link    3 flits
Ingress buffer       IN register, buffer, credit register      2 places
Staging banks        A and B, two fill beats per flit          3 flits
DMA                  one beat per cycle when the bank accepts  \-
Parking buffer       header table and written flag per entry   2 entries
Release register     one flit                                  \-
Tracker release      completion reaches parking 3 cycles later \-
``trk_ready``        free input in every cycle                 \-
Egress               credits, a park returns its credit in RD  2 credits
==================== ========================================= ==========

DEC applies the reservations and the release priority of section 3.4 of the
specification, including the limit of 3 cycles ahead of waiting heads. RD performs the staging read or the park write. A bank is
staged from the cycle after its last beat until the RD read of its last flit,
and the completion is sent in its first staged cycle.

The link start configuration contains the sender's credit counter, its six
pipeline stages from RD to OUT, one link register on the flit path and one on
the credit path, the ready signals with their registers (two cycles from a
change to its use at the other end), and the receiver's buffer, owed credits
and 8-cycle wait. Either end can be reset for at least 16 cycles, which
discards its buffered flits and credits, or disabled for at least
``DISABLE_MIN`` plus one cycles, which keeps them. Flits carry no identity in
this configuration.

The model leaves out data values (covered by the reference model and the
directed vectors), all-gather flits, the stages after RD in the traffic
configuration, the tracker's counting (covered by the tracker model), the
other three lanes and the reuse of chunk numbers.

2.2 Properties
--------------

Every property below is an assertion or invariant unless stated.

- A flit that arrives at a full ingress buffer, or a credit beyond the buffer's
  places, is an error, as is a release read of an entry that is not written.
- Ownership: a chunk is filled once and never staged in both banks, and a flit
  is never both parked and reduced.
- Data: a flit is reduced exactly once, from a staged bank of its own chunk,
  and from a word that its chunk's fill has written.
- Order: a flit never parks after its chunk's completion, and a release never
  reaches a parked entry before that entry's park write.
- Deadlock freedom: every flit is eventually reduced (a Rumur liveness
  property, reachable from every state). A direct check flags the state in
  which the head needs a parking entry, every entry holds a flit of a chunk
  that is not staged, and both banks hold chunks with flits behind the head.
- Credit conservation: with both ends up, nothing in flight and nothing owed,
  the sender's credits and the occupied places add up to the buffer size.

2.3 Runs
--------

The runs of the link protocol model are listed below. Times are on one
machine with 4 threads. A run that ends at an error counts the states explored
until then, which vary from run to run with thread timing.

==================== ============================== =========== ======== ====
Run                  Configuration                  Outcome     States   Time
==================== ============================== =========== ======== ====
traffic_rules        traffic rules, free-bank fill  no error    936,664  118 s
traffic_alternate    fill alternates (spec 3.5)     deadlock    504,190   56 s
traffic_open_three   3 RS chunks open               deadlock    214,440    4 s
traffic_fill_order   DMA out of arrival order       deadlock      4,451    0 s
link_disable         ready low at least 6 cycles    no error      5,945    0 s
link_reset_only      resets only, 16 cycles         no error      5,878    0 s
link_short_disable   ready low 5 cycles             credit error  5,163    0 s
==================== ============================== =========== ======== ====

3. Tracker pipeline model
=========================

3.1 Contents
------------

The model has 2 lanes with 4 entries each. Lane 0 owns chunks 0, 1 and 2 and
lane 1 owns chunk 3. Chunk 2 expects the RS phase only and the others both
phases, so lane 0 has 5 chunk phases for 4 entries and its quota is reached.
Every chunk phase has 2 flits. The thresholds keep their full-size values,
because they follow from the pipeline delays and not from the entry count.

A lane decides at most one verdict per cycle in DEC when its copy of
``trk_ready`` is 1, for any chunk phase of its own with flits left. The
cycle of one verdict is given below.

===== ===============================================================
Cycle Event
===== ===============================================================
d     DEC decides the verdict on the lane's ``trk_ready`` register
d+1   request in the west-edge register, lookup, update or allocation
d+1   descriptor and arrival-state reads issued if the port is free
d+2   read data returned and applied, completion in the same cycle
===== ===============================================================

Each SRAM takes one read per cycle, lowest lane then lowest entry first,
and the arrival-state SRAM takes a write-back only in a cycle without a
read. ``trk_ready`` is set in the tracker register from the lane's free
entries and copied into the lane register one cycle later. An entry freed by
completion or write-back can be allocated from the next cycle. Park verdicts,
staging completions, the done queue, descriptor writes and ``ERR.LANE`` are
left out.

3.2 Properties
--------------

- No request is lost: a verdict admitted with ``trk_ready`` at 1 finds a hit
  or a free entry.
- Counts are exact: an entry never counts past the chunk's length, and it
  completes only after the last verdict of its chunk phase.
- No entry completes with a load pending (the completion rule, checked
  through the two properties above).
- At most one entry holds a chunk phase, and a completed phase holds none.
- No deadlock with full tables: a lane whose ready is 0 with nothing in
  flight or loading is below the write-back threshold, and every chunk is
  eventually done (liveness, in a run with 3 chunks).

3.3 Runs
--------

The runs of the tracker pipeline model are listed below.

==================== ================================= =========== ========= ====
Run                  Configuration                     Outcome     States    Time
==================== ================================= =========== ========= ====
tracker_fixed        ready and write-back below 4      no error    7,189,125 158 s
tracker_after        3, counted after the updates      no error    4,639,205 130 s
tracker_live         as fixed, 3 chunks, liveness      no error      197,197  19 s
tracker_ready_three  3, counted from registers (spec)  lost        1,459,745  17 s
tracker_split        ready 4, write-back below 3       stuck lane        882   0 s
tracker_shared_word  one arrival word per chunk        early done    155,378   1 s
==================== ================================= =========== ========= ====

4. Decisions taken in the models
================================

The specification leaves the following open. Each model takes the choice
below, and the RTL should take the same or check its own.

- The reads of simultaneous allocations are served one per cycle by each SRAM,
  lowest lane then lowest entry first. The entry's load stays pending until
  its read returns.
- An entry completes in the cycle in which its last count or its last load
  arrives.
- The receiver ignores ``ring_in_valid`` and sends no credits during the
  8-cycle wait as well as while the link is down, and its owed credits are the
  free places until the wait ends.
- The sender drops a flit that reaches OUT while its egress link is down. The
  link start runs also pass when it sends such a flit instead.
- In the condition for a release to enter ahead of a head, the parked flits of
  the chunk include the one in the release register and the read in RD.
- The head's match against the banks is taken in the same cycle. A match
  registered one cycle earlier only reserves a parking entry more often.

5. Findings
===========

5.1 Alternating fill deadlocks within the traffic rules
--------------------------------------------------------

Section 3.5 fills the banks alternately. With a chunk longer than the parking
buffer, this deadlocks under the traffic rules of section 4.5. Chunk Z is
staged in bank A and its second flit comes late, chunk X is staged in bank B
and completes, and chunk Y then arrives. Bank B is free, but the next fill
must go to bank A, which frees only when Z's second flit has been read.
That flit is behind Y's flits, which fill the parking buffer and then block
the head. Two RS chunks are open at every point (Z with X, then Z with Y),
and the DMA fills in the order of first arrival.

The corrected rule is: the DMA fills a chunk into a free bank, bank A when both
are free. The argument of section 4.5 then holds, because the bank that the
next read frees is the one that the next chunk is filled into. Run
traffic_rules proves this configuration free of deadlock.

5.2 Traffic outside the rules
-----------------------------

Runs traffic_open_three and traffic_fill_order confirm that a full parking
buffer deadlocks the lane when either traffic rule is broken, even with the
free-bank fill. With three RS chunks open, two staged chunks X and Y each have
a flit reduced and their other flits behind the flits of a third chunk Z that
fill the parking buffer. With the DMA out of arrival order, both banks hold
chunks whose flits are behind the parked flits of the first chunk to arrive.
Section 4.5 says that a lane stays correct under such traffic. Note that
"correct" does not include progress: the lane stops until a reset.

5.3 Ready low time after a disable
----------------------------------

The link start of section 3.8 loses credit conservation when a ready signal is
0 for only a few cycles, which a write of ``CTRL.LANE_EN`` to 0 and back to 1
can produce. The receiver grants credits until it sees the sender's ready
fall. When the sender's ready rises again before those credits arrive, the
sender counts them in its new session, and the receiver then grants all its
free places again. The sender holds more credits than the buffer has places,
so a flit can arrive at a full buffer. The 8-cycle wait does not help,
because it delays the new grants but not the old ones.

A ready must stay 0 for the ready delay plus the credit delay from grant to
the sender's counter. With one link register on each path this is 2 + 4 = 6
cycles, and without them 1 + 3 = 4 cycles. The corrected rule is: once a
lane's ready output falls, it stays 0 for at least 8 cycles. Resets already
meet it through their 16-cycle minimum. With this rule the wait is needed only
to cover flits in flight, and the runs pass with any wait of 2 cycles or more.

5.4 Tracker ready threshold
---------------------------

Section 4.3 sets ``trk_ready`` in the cycle after one in which the lane has at
least 3 free entries. Counted from the entry registers, this loses a request.
The free count of cycle t does not include the allocation of cycle t, so the
requests that reach the tracker in cycles t to t+3 are four, not three. A
write-back can make room, but none happens when the arrival-state SRAM is
busy with reloads in cycles t+1 and t+2.

Either of two corrected rules passes. The tracker sets ``trk_ready`` for lane L
in the cycle after one in which lane L has at least 4 free entries in its
registers, and writes back while it has fewer than 4 (run tracker_fixed).
Or it keeps the threshold of 3 and counts the free entries after the updates
of the cycle (run tracker_after), which puts the lookup and allocation in the
path of the ready register. The first is recommended for timing. With 8
entries and at most 4 in use under the traffic rules, it still never writes
back under those rules.

5.5 Write-back threshold equals the ready threshold
----------------------------------------------------

If the ready threshold is raised to 4 and the write-back threshold stays at 3,
a lane with exactly 3 free entries holds ``trk_ready`` at 0 and never writes
back. No request reaches its entries, none completes, and the lane stops (run
tracker_split). The two thresholds must be the same number.

5.6 Arrival-state word per phase
--------------------------------

Section 4.2 adds the count of the chunk's arrival-state word when it is valid,
and section 4.6 has one 32-bit word and one valid bit per chunk. A chunk's RS
and AG entries count separately, so when the RS entry has been written back,
an allocation for the AG phase adds the RS count to the AG entry, which then
completes early (run tracker_shared_word). The corrected rule is: the
arrival-state memory holds a count and a valid bit for each chunk and phase,
and a write-back or reload of one phase leaves the other phase's count
unchanged. The 256x32 SRAM has no write mask, so this needs either a word per
chunk and phase or a read before the write of a half word. The tracker model
keeps one count per chunk and phase.

6. Bench scenarios
==================

6.1 Alternating fill
--------------------

The scenario runs on lane 0 at full size and replays finding 5.1. The
descriptors are listed below, each for lane 0 with RS expected.

===== ====== =============================================
Chunk Length Ring order on ``ring_in0``
===== ====== =============================================
2     2      flit 0 first, flit 1 after chunk 1's flit 64
0     4      flits 0 to 3 after chunk 2's flit 0
1     128    flits 0 to 64, then chunk 2's flit 1, then 65 to 127
===== ====== =============================================

The DMA fills chunks 2, 0 and 1 in this order as fast as ``fill0_ready``
allows. The bench sends a flit in every cycle with a credit and returns every
egress credit at once. Expected:
every flit leaves ``ring_out0`` within 2,000 cycles and each chunk appears
once in the done queue. With alternating fill, chunk 1's flit 64 stays at the
head with 64 parked flits and the bench times out.

6.2 Traffic outside the rules
-----------------------------

These replay section 5.2 and expect the lane to stop, which documents the
rules. Chunks 0 and 1 (length 4) are staged in banks A and B before any flit
arrives, and the ring order is chunk 0 flit 0, chunk 1 flit 0, chunk 2
(length 128) flits 0 to 64, then the rest of chunks 0 and 1. Chunk 2's flit 64
stays at the head. In the second scenario chunk 1 (length 128) arrives first
with flits 0 to 64, while the DMA fills chunks 0 and 2 first. Both stop with
``PARKED0`` at 64.

6.3 Short disable
-----------------

The bench acts as lane 0's upstream sender, with no link registers. It counts
``ring_in0_credit`` only in cycles in which its own ``ring_in0_tx_ready`` and its
registered copy of ``ring_in0_rx_ready`` are both 1, and clears its count in any
other cycle. After link start, while the lane grants its 16 owed credits one
per cycle, the bench drives ``ring_in0_tx_ready`` to 0 for 3 cycles. Expected:
the bench never holds more credits than the lane has free places, and no flit
arrives at a full buffer. The same check applies to the egress, with the bench
as receiver dropping ``ring_out0_rx_ready`` for 3 cycles while it returns
credits, and to a write of ``CTRL.LANE_EN`` to 0 then 1 in back-to-back AXI
writes.

6.4 Tracker ready threshold
---------------------------

The scenario replays finding 5.4 on lane 0 at full size. Chunks W1, W2, A1 to
A5, N1 and N2 have lane 0, length 4 and AG expected, so every flit is a pass.
The steps are listed below.

==== ==================================================================
Step Traffic on ``ring_in0``
==== ==================================================================
1    flit 0 of W1, W2, A1, A2, A3, A4 and A5, in this order
2    20 idle cycles, in which W1 and W2 are written back and 3 entries
     are free
3    N1 flit 0, W1 flit 1, W2 flit 1 and N2 flit 0, entering DEC in
     4 consecutive cycles
4    flits 1 to 3 of every chunk not yet complete
==== ==================================================================

In step 3 the requests reach the tracker in cycles d+1 to d+4. The reloads of
W1 and W2 take the arrival-state SRAM in cycles d+2 and d+3, so with the
threshold of 3 counted from registers N2 finds no free entry. Expected: every
chunk appears once in the done queue and ``ERR`` stays 0.

6.5 Thresholds and shared word
------------------------------

For finding 5.5, lane 0 sends flit 0 of five AG chunks of length 4 and then
their other flits. Expected: every chunk completes. With the ready threshold
above the write-back threshold, the sixth flit never enters DEC.

For finding 5.6, chunk 0 (length 4, RS and AG) is staged in bank A and chunks
1 to 5 (length 4, AG only) are described for lane 0. The ring order is chunk 0
RS flit 0, flit 0 of chunks 1 to 5, 20 idle cycles (chunk 0's RS entry is
written back), chunk 0 AG flits 0 to 2, chunk 0 RS flits 1 to 3, chunk 0 AG
flit 3, and flits 1 to 3 of chunks 1 to 5. Expected: chunk 0 appears in the
done queue only after its last AG flit, and ``ERR.NODESC`` stays 0. With one
shared word, chunk 0's AG phase completes after 3 flits and its RS count
loses one.
