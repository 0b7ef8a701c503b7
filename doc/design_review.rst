.. ------------------------------------------------------------------
.. design_review.rst    review findings and their coverage
.. ------------------------------------------------------------------

=========================
Afognak-RSE design review
=========================

1. Findings
===========

The architecture was reviewed before design work by reviewers who had no part
in it, each working concrete cases through the plan. Every finding below was
shown with a failing case and fixed in the specification before the RTL was
written. The table gives the failing case, its severity, the fix and the bench
run or script that covers it. Bench runs are named by their ``+test`` plusarg.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The credit loop between two lanes is 12 to 13 cycles while a lane held
       8 credits, so a lane ran at 205 to 225 Gb/s and queued flits broke the
       latency bound.
     - high
     - The loop is derived as 11 cycles DEC to DEC (specification 3.9) and the
       ingress buffer holds 16 flits.
     - ``loop``
   * - R2
     - Two early flits of an unstaged chunk reach DEC with one parking entry
       left. The second is dropped or overwrites an entry. A parked flit also
       kept its egress credit.
     - high
     - A flit that may park enters DEC only with a parking entry reserved, and
       a parked flit returns its credit (specification 3.4).
     - ``park``
   * - R3
     - The last fill beat of chunk X is written while flit F of X is in DEC.
       The lane reads nothing for F, while the tracker could answer reduce or
       release F before it is parked.
     - high
     - The lane decides every verdict from the bank state that drives the read
       and sends verdicts and completions as one ordered stream. The park write
       precedes any release (specification 3.3, 4.1, 4.4).
     - tracker pipeline model, ``fillrace``
   * - R4
     - A divider inside the block, restarted by reset, set the AXI phase, so a
       master one core cycle off saw 9 ps of its budget.
     - high
     - ``clk_axi_en`` from the parent's clock controller gates the root in an
       ICG (specification 5.1).
     - generated clock in the SDC, RTL assertion on ``clk_axi_en``,
       ``reset_axi``
   * - R5
     - Twenty released flits of one chunk delay a staged flit that arrives
       behind them by 20 cycles.
     - high
     - A released flit enters DEC only when the head cannot, apart from the
       bounded case of specification 3.4.
     - ``release``
   * - R6
     - Refilling a bank only after the tracker counted every flit loses 3
       cycles a chunk, since fill and demand balance exactly.
     - high
     - The lane frees a bank on the read of its last flit from its own read
       counter (specification 3.5).
     - ``workload`` (128-flit and 32-flit chunks)
   * - R7
     - A tracker lookup that misses had no path within the flit's pipeline.
     - medium
     - The tracker is off the flit path, and a miss allocates an entry in the
       same cycle (specification 4.2).
     - tracker pipeline model, ``tracker``
   * - R8
     - A core reset left stale arrival counts, and the platform's SRAM models
       OR each write into the old word.
     - high
     - Valid bits in flops cover the descriptor and arrival-state words, and
       own overwriting models simulate every SRAM (specification 4.6).
     - ``reset_core``, four-state reset simulation, memory test
   * - R9
     - The plan's flops filled 96% of 12 chains of 700 and most of the lane
       area.
     - medium
     - 17 chains per lane (16 would hold 710 flops each) and 10 at the top,
       and the lane outline is derived with scan flops at their real size.
     - own scan-chain check
   * - R10
     - An even IR split left the top less than it needs.
     - medium
     - The top gets 1.8% and a lane 0.6% of the drop at the peak workload.
     - sign-off IR check with bumps as sources, own combined IR map

2. Second review
================

A second reading of the plan found the cases below. Each was settled in the
specification before the units concerned were written.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Banks hold staged chunks P and Q while 64 flits of an unstaged chunk X
       park. The next flit of X finds no entry and blocks the flits of P and Q,
       so the lane hangs. A flit of a staged chunk could also be held for a
       parking entry that it never needs.
     - high
     - The DMA fills each lane's chunks in ring arrival order with at most two
       RS chunks open on a link (specification 4.5), and the head is matched
       against the banks before DEC (specification 3.2).
     - link protocol model, ``park``
   * - S2
     - 257 requests in 256 cycles on one lookup port overflow a queue, and
       4-flit chunks need more arrival-state accesses than one SRAM port
       gives.
     - high
     - Completions have their own port per lane, park verdicts allocate
       nothing, the common path needs no arrival-state access, and a lane
       admits requests only with ``trk_ready`` (specification 4.1 to 4.3).
     - tracker pipeline model, ``tracker``
   * - S3
     - A reset of one end of a ring link leaves the other end with a wrong
       credit count.
     - high
     - Link ready signals in both directions. A sender holds zero credits
       while the link is down, and the receiver grants its free places once
       the link is up (specification 3.8).
     - link protocol model, ``loop``
   * - S4
     - An asynchronous reset assertion reaches synchronous-reset flops at
       different edges, so a write can be performed with a cleared address.
     - high
     - Both reset edges pass a two-flop synchronizer without reset, and the
       cycles are counted in the minimum lengths (specification 5.2).
     - ``reset_axi``, ``reset_both``
   * - S5
     - A released flit that waits for an idle ingress cycle holds its bank,
       and the fill loses about 255 cycles.
     - medium
     - A release may enter ahead of the head when only parked flits hold its
       bank, within the 3 spare cycles (specification 3.4).
     - ``workload``, ``release``
   * - S6
     - Forcing the AXI clock gate open in test mode clocks the AXI domain at
       the core rate during at-speed capture.
     - medium
     - The gate's test enable is ``scan_enable``, so capture clocks the AXI
       domain by ``clk_axi_en`` as in function (specification 5.3).
     - ``bist`` capture case

3. Closure findings
===================

Reading the routed layouts of the first full sign-off runs gave the causes
below. Each was confirmed with a report before it was fixed, and the closure
pass (run record of the closure pass) carries every fix.

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 5 35 32 28

   * - Row
     - Cause found
     - Fix
     - Covered by
   * - C1
     - The top's tree was split at the block's root, its registers sat 829 ps
       after the clock port and the lanes' clock pins behind up to eight BUFx4
       delay cells. The 5% derates cost 5 ps for every 100 ps of insertion
       that launch and capture do not share.
     - Insertion budget (specification 5.4). BUFx12 and BUFx16f trees, a
       buffer at each level's clock port, the lane's gate tree brought up to
       its free registers, a BUFx16f spine to the lane pins balanced against
       the top's register tree at its root, the clock pin moved beside both.
       Then, since one tree over the top's registers spread them over 226 ps,
       a tree for each region (the west column, each channel and the AXI
       gate), balanced by delay stages at the regions' roots, with the tree
       builder's own latency balance off.
     - ``flow/common/ocv_share.tcl``, sign-off ``clocks`` and ``slack``;
       at the top see C13, at the lane C14
   * - C2
     - Repair at placement and global route worked on an estimate far kinder
       than extraction.
     - Layer RC fitted to extraction at both levels, read from placement on.
       Most of the gap was the clock tree and the flow's last report, not the
       layer values, so the misses that remain go to the ECO.
     - ``make check-rc``
   * - C3
     - The lane's M5 straps were halved in pitch everywhere to cure one row
       end beside an SRAM halo.
     - M5 back at 5.4 um with short segments at the row ends.
     - sign-off ``ir``, own static analysis per grid
   * - C4
     - The lanes' scan-out buffers stood beside each chain's last flop, so
       the port nets ran 5.3 kohm across the lane.
     - A BUFx8 at each scan-out pin, the chain's last net buffered inside
       the lane.
     - ``make check-layout-lane``, flat timing
   * - C5
     - Only the lane had an ECO, and it had not run on the final lane.
     - ECO stages at both levels (``make lane-eco``, ``make top-eco``), the
       top's in both modes.
     - sign-off ``slack`` and ``electrical`` on the ECO results
   * - C6
     - The lane's egress credit, release and reduction paths and the top's
       tracker requests and scheduler held the worst misses.
     - At the lane the ECO closed them. At the top the insertion of C1 held
       most of the tracker requests' miss; the rest was one wide request
       net, which the ECO's edit round took off the path (C13). No RTL
       change was made.
     - sign-off ``slack`` (``top_signoff_9``)
   * - C7
     - The staging fill queue's second entry could never be reached.
     - One entry, with proofs that it drops no beat and equals the old queue.
     - ``make formal``, bench
   * - C8
     - Shift-mode hold missed at ``rst_n`` and at 42 outputs.
     - The tester's reference stays the mean register arrival, with the
       reason in the shift SDC, and the top's ECO repairs hold in that mode.
     - sign-off ``slack`` in the shift mode
   * - C9
     - The stitch ended a piece of chain on the core reset synchronizer's
       first stage, ahead of a lockup latch.
     - The stitch applies the rule at every piece's end.
     - sign-off ``crossings``
   * - C10
     - The lane's timing views held the lane's own paths in their setup and
       hold checks without the derates, and gave its pins no slew limit.
       Flat timing failed where the top's timing passed: hold at lane 0's
       ring inputs by 22.7 ps, and a scan input driven at 627 ps.
     - Each input's checks take what the derates cost its worst path, and
       every pin of the views and every output of the top the libraries'
       320 ps limit. The top's ECO brings the hold paths that both modes
       share to 10 ps.
     - ``make check-flat-timing``, sign-off ``slack`` and ``electrical``
   * - C11
     - The top's ECO put its hold delay cells at the lanes' input pins and
       routed the changed nets along the base route's guides, and its
       detailed route stalled at shorts with the lanes' obstruction at
       their west edges.
     - Delay cells half way between driver and pin, new cells 2 um clear of
       the edges, one global route of every net before the detailed route,
       and a second round that repairs the routed first round and routes
       only the nets it changed.
     - sign-off ``routing``, ``slack`` and ``electrical``
   * - C12
     - The top's second ECO round timed the shift mode alone in its shift
       session, which put HB4 hold buffers on four ring inputs that the
       function mode had no setup room for (setup -85.0 ps). Its repair kept
       one driver on each lane scan output that crossed two lanes to a south
       port (15 pins up to 0.479 ns).
     - The function session hands the function mode's setup room of every
       path under 150 ps to the shift session, which keeps its hold repair
       off those nets; a hold miss without room for a delay cell takes a
       slower threshold voltage on its driver; every output port net over
       80 um gets repeaters in the channels beside the lanes.
     - sign-off ``slack`` and ``electrical`` (``top_signoff_7``)
   * - C13
     - On extracted wires the top's north channel registers came 28.5 ps
       before the mean at SS (port skew 52.2 ps), one south-channel leaf
       spanned 151 um of a row (clock slew 68.7 ps at TT), and the tracker
       request's next buffer hung 23 um out on a 46-load net (setup
       -19.4 ps).
     - An edit round ahead of the ECO's last repairs: a BUFx12 stage at
       each region root more than a stage early on extracted arrivals,
       clock sinks over 60 um from their leaf moved to the nearest leaf,
       and critical buffers behind wide buffers moved to the same signal
       ahead of them; two repair rounds on the routed result.
     - sign-off ``clocks`` and ``slack`` (``top_signoff_8``,
       ``top_signoff_9``), ``make check-clock-slew-top``
   * - C14
     - The lane's port registers missed their skew at TT and FF after three
       trees: the tree builder placed the register tree's inner buffers at
       their H-tree points, up to 56 um from their loads, and the west-end
       port registers hung on 50 ps of branch wire at FF.
     - The tree step moves each inner buffer more than 15 um from its loads'
       centroid onto it, and gives a port register more than 38 ps before
       the mean a delay stage. The lane's ECO runs two more rounds on the
       routed round before, which move the one register left on an inner
       tree net to a leaf and split nets whose far loads are slow.
     - Sign-off in full (``lane_signoff_15``: SIGNOFF PASS, 28 checks;
       run record of the closure pass, section 20)
   * - C15
     - The lane's views were written with an ideal edge at every pin, so the
       top's timing through them left out what a real edge costs inside the
       lane: 12.9 ps of setup at the median for a 40 ps edge at a data
       input, and 5.2 ps of hold and of clock to output delay at FF for the
       25 ps edge that the top's spine gives the clock pin. Flat timing read
       the top 25 ps worse in setup and 3.6 ps worse in hold than the views.
     - Setup checks as tables over the clock and data pins' transitions,
       hold checks, clock to output arcs and the clock pin's tree path arcs
       over the clock pin's; the top's tree step reads the lane's insertion
       at each lane pin's slew.
     - ``make check-flat-timing`` and sign-off ``slack`` on the top built on
       these views (run record of the closure pass, section 21)
   * - C16
     - The top's hold delay cells drove the lanes' inputs from half way
       along the wire, and the lane's own delay cells and buffers stand up
       to 97 um behind its input pins, which the views give up to 29.35 fF
       (``fill_data``, 9.67 fF at the median). A lane input's setup check,
       a table over the edge at the pin, read up to 65 ps, and 26 ring and
       fill inputs missed setup by up to 51.5 ps at SS.
     - The top's edit round moves such delay cells beside the pin. A buffer
       at each lane input pin, which would make the pins light, is open.
     - sign-off ``slack`` (``top_slack_11``; the closure pass's run record,
       section 22)
   * - C17
     - Lane 0's scan outputs reach their south-edge ports over lanes 1 to
       3, where no cell can stand, and leave the lane 423 ps after their
       register's clock at SS, since nine of the lane's 17 chains end at
       ingress registers at its west end. One such output missed setup by
       82.0 ps at SS.
     - The top's edit round lays each such chain along the east and south
       margins with a repeater every 40 um. Faster scan outputs inside the
       lane, and a lane budget for them derived from the top's route, are
       open.
     - sign-off ``slack`` (``top_slack_11``; section 22)
   * - C18
     - Extracted, the lanes' registers sit 54 ps after the top's at SS and
       46 ps at FF, where the tree step had balanced them to 8.7 ps on its
       estimates. The lanes' input paths take delay cells at FF, and their
       scan outputs and tracker requests lose the same time in setup.
     - Open: the balance of the two levels' trees on extracted arrivals.
     - sign-off ``slack`` (``top_slack_11``; section 22)
