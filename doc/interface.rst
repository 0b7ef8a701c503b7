.. ------------------------------------------------------------------
.. interface.rst    Afognak-RSE ports and registers
.. ------------------------------------------------------------------

============================
Afognak-RSE interface
============================

1. Overview
===========

This document gives every port and register of ``rse_top`` and of the lane
partition ``rse_lane``, with the outcome wherever two requests can meet on one
address or resource. Behaviour behind the ports is in the specification
(Afognak-RSE ring reduce-scatter engine).

2. Ports
========

2.1 Conventions
---------------

Every port is timed on the rising edge of the core clock ``clk`` or of the AXI
clock ``clk_axi``. The block gates ``clk_axi`` from ``clk`` as the
specification describes (Afognak-RSE ring reduce-scatter engine, section 5.1).
Cycle n is the core clock period that begins at rising edge n, and a value
driven in cycle n is sampled at edge n+1. An AXI edge is a core edge that ends a core cycle in which
``clk_axi_en`` is 1. Every other core edge is an AXI edge, and an AXI cycle is
two core cycles long.

The resets are active low and every other control signal is active high. A
header, data or chunk bus has a meaning only in a cycle in which its valid
signal is 1.

The budget column gives the share of the clock period that the constraints
leave to the outside of the block. An input arrives at most that long after
the clock edge, and an output leaves the block at least that long before the
next edge. The budgets hold in function and in at-speed capture. In scan shift
every functional port of ``rse_top`` has 2,000 ps of the 10 ns period.

The block has one set of ring and fill ports for each lane. Their names carry
the lane number L, 0 to 3, for example ``ring_in2_valid``, and the tables list
them once with L in place of the number.

2.2 Ports of rse_top
--------------------

The clock, reset and test ports are listed below.

.. list-table:: rse_top clock, reset and test ports
   :header-rows: 1
   :widths: 16 5 6 9 7 14 43

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - (clock)
     - north
     - none
     - Core clock, 909 ps in function and 10 ns in scan shift.
   * - ``clk_axi_en``
     - in
     - 1
     - ``clk``
     - north
     - 455 ps
     - Enable of the AXI clock gate. The parent drives it to 1 on alternate
       core cycles.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - none, 909 ps from pin to synchronizer
     - Core reset, sampled by two flops on ``clk``.
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - none, 909 ps from pin to synchronizer
     - Reset of the AXI4-Lite slave, sampled by two flops on ``clk_axi``.
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - none
     - 1 in scan shift and capture. It bypasses both reset synchronizers.
   * - ``scan_enable``
     - in
     - 1
     - static
     - south
     - none
     - 1 in scan shift. Every scan flop then takes its scan input and every
       clock gate, the AXI gate included, is open.

The ring ingress ports of lane L are at the west edge, beside the lane.

.. list-table:: rse_top ring ingress ports of lane L
   :header-rows: 1
   :widths: 20 5 6 7 7 8 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``ring_inL_valid``
     - in
     - 1
     - ``clk``
     - west
     - 410 ps
     - A flit is on ``ring_inL_hdr`` and ``ring_inL_data``.
   * - ``ring_inL_hdr``
     - in
     - 32
     - ``clk``
     - west
     - 410 ps
     - Flit header (the specification, section 2.1).
   * - ``ring_inL_data``
     - in
     - 256
     - ``clk``
     - west
     - 410 ps
     - Flit data, eight 32-bit slots.
   * - ``ring_inL_credit``
     - out
     - 1
     - ``clk``
     - west
     - 410 ps
     - Credit to the previous hop (section 2.4).
   * - ``ring_inL_rx_ready``
     - out
     - 1
     - ``clk``
     - west
     - 410 ps
     - Receive ready of lane L (section 2.4).
   * - ``ring_inL_tx_ready``
     - in
     - 1
     - ``clk``
     - west
     - 410 ps
     - Transmit ready of the previous hop.

The staging fill ports of lane L are at the west edge, beside the lane.

.. list-table:: rse_top staging fill ports of lane L
   :header-rows: 1
   :widths: 20 5 6 7 7 8 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``fillL_valid``
     - in
     - 1
     - ``clk``
     - west
     - 410 ps
     - A beat is on ``fillL_data``, ``fillL_chunk`` and ``fillL_last``.
   * - ``fillL_ready``
     - out
     - 1
     - ``clk``
     - west
     - 410 ps
     - Lane L can take a beat (section 2.5).
   * - ``fillL_data``
     - in
     - 128
     - ``clk``
     - west
     - 410 ps
     - Half a flit of the local contribution.
   * - ``fillL_chunk``
     - in
     - 8
     - ``clk``
     - west
     - 410 ps
     - Chunk number, the same on every beat of a chunk.
   * - ``fillL_last``
     - in
     - 1
     - ``clk``
     - west
     - 410 ps
     - Last beat of the chunk.

The ring egress ports of lane L are at the east edge, beside the lane.

.. list-table:: rse_top ring egress ports of lane L
   :header-rows: 1
   :widths: 20 5 6 7 7 8 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``ring_outL_valid``
     - out
     - 1
     - ``clk``
     - east
     - 410 ps
     - A flit is on ``ring_outL_hdr`` and ``ring_outL_data``.
   * - ``ring_outL_hdr``
     - out
     - 32
     - ``clk``
     - east
     - 410 ps
     - Flit header.
   * - ``ring_outL_data``
     - out
     - 256
     - ``clk``
     - east
     - 410 ps
     - Flit data.
   * - ``ring_outL_credit``
     - in
     - 1
     - ``clk``
     - east
     - 410 ps
     - Credit from the next hop (section 2.4).
   * - ``ring_outL_rx_ready``
     - in
     - 1
     - ``clk``
     - east
     - 410 ps
     - Receive ready of the next hop.
   * - ``ring_outL_tx_ready``
     - out
     - 1
     - ``clk``
     - east
     - 410 ps
     - Transmit ready of lane L (section 2.4).

The AXI4-Lite ports and the interrupt are at the north edge. They are on
``clk_axi`` and have 900 ps of its 1,818 ps period.

.. list-table:: rse_top AXI4-Lite and interrupt ports
   :header-rows: 1
   :widths: 16 5 6 9 7 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``axi_awvalid``
     - in
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Write address valid.
   * - ``axi_awready``
     - out
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Write address ready.
   * - ``axi_awaddr``
     - in
     - 16
     - ``clk_axi``
     - north
     - 900 ps
     - Write byte address.
   * - ``axi_wvalid``
     - in
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Write data valid.
   * - ``axi_wready``
     - out
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Write data ready.
   * - ``axi_wdata``
     - in
     - 32
     - ``clk_axi``
     - north
     - 900 ps
     - Write data.
   * - ``axi_wstrb``
     - in
     - 4
     - ``clk_axi``
     - north
     - 900 ps
     - Write strobes (section 3).
   * - ``axi_bvalid``
     - out
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Write response valid.
   * - ``axi_bready``
     - in
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Write response ready.
   * - ``axi_bresp``
     - out
     - 2
     - ``clk_axi``
     - north
     - 900 ps
     - Write response code.
   * - ``axi_arvalid``
     - in
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Read address valid.
   * - ``axi_arready``
     - out
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Read address ready.
   * - ``axi_araddr``
     - in
     - 16
     - ``clk_axi``
     - north
     - 900 ps
     - Read byte address.
   * - ``axi_rvalid``
     - out
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Read data valid.
   * - ``axi_rready``
     - in
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Read data ready.
   * - ``axi_rdata``
     - out
     - 32
     - ``clk_axi``
     - north
     - 900 ps
     - Read data, defined only with the response OKAY.
   * - ``axi_rresp``
     - out
     - 2
     - ``clk_axi``
     - north
     - 900 ps
     - Read response code.
   * - ``irq``
     - out
     - 1
     - ``clk_axi``
     - north
     - 900 ps
     - Interrupt, a level (section 2.9).

The pass-through bus enters at the north edge and leaves at the south edge,
and the scan chains enter and leave at the south edge.

.. list-table:: rse_top pass-through and scan ports
   :header-rows: 1
   :widths: 14 5 6 7 7 16 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``pass_in``
     - in
     - 530
     - ``clk``
     - north
     - 455 ps
     - Crossbar bus of the neighbouring port block.
   * - ``pass_out``
     - out
     - 530
     - ``clk``
     - south
     - 455 ps
     - ``pass_in`` delayed by two core cycles. The stages have no reset and
       no control.
   * - ``scan_in``
     - in
     - 78
     - ``clk``
     - south
     - 455 ps, 2,000 ps in shift
     - Chain inputs. Bits 9 to 0 feed the top's chains and bit 10+17L+k
       feeds chain k of lane L.
   * - ``scan_out``
     - out
     - 78
     - ``clk``
     - south
     - 455 ps, 2,000 ps in shift
     - Chain outputs, numbered as ``scan_in``. Before the chains are stitched
       the RTL drives them to 0.

2.3 Ports of rse_lane
---------------------

The lane partition has the ports below. The top connects the lane's ring and
fill ports straight to the block's ports of that lane, so sections 2.4 and 2.5
hold for both, and only the budgets differ. A lane's budget includes the top's
route between the lane's pin and the block's pin.

The lane's clock, reset and test ports are at its west edge.

.. list-table:: rse_lane clock, reset and test ports
   :header-rows: 1
   :widths: 14 5 6 7 7 8 53

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - (clock)
     - west
     - none
     - Core clock, from the top's clock root.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - 250 ps
     - Synchronous core reset from the top's reset pipeline. The lane
       registers it once more before use.
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 250 ps
     - Test mode. The lane's logic does not use it.
   * - ``scan_enable``
     - in
     - 1
     - static
     - west
     - 250 ps
     - Scan shift. Every scan flop takes its scan input and every clock gate
       of the lane is open.

The lane's ring ingress and staging fill ports are at its west edge.

.. list-table:: rse_lane ring ingress and staging fill ports
   :header-rows: 1
   :widths: 18 5 6 7 7 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - 450 ps
     - As ``ring_inL_valid``.
   * - ``ring_in_hdr``
     - in
     - 32
     - ``clk``
     - west
     - 450 ps
     - As ``ring_inL_hdr``.
   * - ``ring_in_data``
     - in
     - 256
     - ``clk``
     - west
     - 450 ps
     - As ``ring_inL_data``.
   * - ``ring_in_credit``
     - out
     - 1
     - ``clk``
     - west
     - 450 ps
     - As ``ring_inL_credit``.
   * - ``ring_in_rx_ready``
     - out
     - 1
     - ``clk``
     - west
     - 450 ps
     - As ``ring_inL_rx_ready``.
   * - ``ring_in_tx_ready``
     - in
     - 1
     - ``clk``
     - west
     - 450 ps
     - As ``ring_inL_tx_ready``.
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - west
     - 450 ps
     - As ``fillL_valid``.
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - west
     - 450 ps
     - As ``fillL_ready``.
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     - west
     - 450 ps
     - As ``fillL_data``.
   * - ``fill_chunk``
     - in
     - 8
     - ``clk``
     - west
     - 450 ps
     - As ``fillL_chunk``.
   * - ``fill_last``
     - in
     - 1
     - ``clk``
     - west
     - 450 ps
     - As ``fillL_last``.

The lane's ring egress ports are at its east edge, which is the block's east
margin.

.. list-table:: rse_lane ring egress ports
   :header-rows: 1
   :widths: 18 5 6 7 7 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - 425 ps
     - As ``ring_outL_valid``.
   * - ``ring_out_hdr``
     - out
     - 32
     - ``clk``
     - east
     - 425 ps
     - As ``ring_outL_hdr``.
   * - ``ring_out_data``
     - out
     - 256
     - ``clk``
     - east
     - 425 ps
     - As ``ring_outL_data``.
   * - ``ring_out_credit``
     - in
     - 1
     - ``clk``
     - east
     - 425 ps
     - As ``ring_outL_credit``.
   * - ``ring_out_rx_ready``
     - in
     - 1
     - ``clk``
     - east
     - 425 ps
     - As ``ring_outL_rx_ready``.
   * - ``ring_out_tx_ready``
     - out
     - 1
     - ``clk``
     - east
     - 425 ps
     - As ``ring_outL_tx_ready``.

The tracker ports are at the lane's west edge. The request stream feeds the
tracker's one-cycle lookup without a register at the top, so the lane keeps
only 259 ps of the cycle for it.

.. list-table:: rse_lane tracker ports
   :header-rows: 1
   :widths: 18 5 6 7 7 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``trk_req_valid``
     - out
     - 1
     - ``clk``
     - west
     - 650 ps
     - A verdict is on ``trk_req_chunk`` and ``trk_req_kind``.
   * - ``trk_req_chunk``
     - out
     - 8
     - ``clk``
     - west
     - 650 ps
     - Chunk of the verdict.
   * - ``trk_req_kind``
     - out
     - 2
     - ``clk``
     - west
     - 650 ps
     - Verdict code (section 2.6).
   * - ``trk_cmp_valid``
     - out
     - 1
     - ``clk``
     - west
     - 650 ps
     - A staging completion is on ``trk_cmp_chunk``.
   * - ``trk_cmp_chunk``
     - out
     - 8
     - ``clk``
     - west
     - 650 ps
     - Chunk that has become staged.
   * - ``trk_ready``
     - in
     - 1
     - ``clk``
     - west
     - 200 ps
     - The tracker can take verdicts that may allocate an entry.
   * - ``trk_rel_valid``
     - in
     - 1
     - ``clk``
     - west
     - 200 ps
     - A release is on ``trk_rel_chunk``.
   * - ``trk_rel_chunk``
     - in
     - 8
     - ``clk``
     - west
     - 200 ps
     - Chunk whose parked flits are released.

The configuration, status and memory test ports are at the lane's west edge.
They run between lane registers and the top's register file and memory test.

.. list-table:: rse_lane configuration, status and memory test ports
   :header-rows: 1
   :widths: 15 5 6 7 7 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``csr_enable``
     - in
     - 1
     - ``clk``
     - west
     - 250 ps
     - The lane's bit of ``CTRL.LANE_EN``.
   * - ``csr_busy``
     - out
     - 1
     - ``clk``
     - west
     - 300 ps
     - The lane holds or handles a flit or a beat, or has a chunk staged.
   * - ``csr_parked``
     - out
     - 7
     - ``clk``
     - west
     - 300 ps
     - Parking entries in use, 0 to 64.
   * - ``csr_error``
     - out
     - 1
     - ``clk``
     - west
     - 300 ps
     - 1 for each cycle with a lane fault (section 3.2, ``ERR``).
   * - ``mbist_start``
     - in
     - 1
     - ``clk``
     - west
     - 250 ps
     - One-cycle pulse that starts the lane's memory test.
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - west
     - 300 ps
     - The memory test has ended. It stays 1 until the next start.
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - west
     - 300 ps
     - A lane SRAM failed. It is valid while ``mbist_done`` is 1.

The lane has 17 scan chains. They enter at its west edge and leave at its east
edge, and bit k of each port is chain k.

.. list-table:: rse_lane scan ports
   :header-rows: 1
   :widths: 12 5 6 7 7 18 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``scan_in``
     - in
     - 17
     - ``clk``
     - west
     - 250 ps, 4,000 ps in shift
     - Inputs of chains 16 to 0.
   * - ``scan_out``
     - out
     - 17
     - ``clk``
     - east
     - 250 ps, 4,000 ps in shift
     - Outputs of chains 16 to 0. Before the chains are stitched the RTL
       drives them to 0.

2.4 Ring link
-------------

A ring link joins the egress ports of one lane to the ingress ports of the
next hop's lane. It carries flits against credits and has a ready signal in
each direction (the specification, sections 3.2, 3.8 and 3.9). The rules
below hold at the lane's ports and at the block's ports of the lane.

- A flit is sent in a cycle with ``ring_in_valid`` at 1 and is sampled at the
  end of that cycle. At most one flit is sent per cycle, and a sender sends one
  flit for each credit that it holds.
- Each cycle with ``ring_in_credit`` at 1 grants one free place of the 16-flit
  ingress buffer. The lane returns the credit of a flit in the cycle after the
  flit leaves the buffer for DEC. A flit sampled at edge n that enters DEC at
  once, in cycle n+1, has its credit on ``ring_in_credit`` in cycle n+2.
- ``ring_in_rx_ready`` and ``ring_out_tx_ready`` are 1 while the lane is out
  of reset and has been enabled for 8 cycles. They follow the lane's bit of
  ``CTRL.LANE_EN``, the lane's ``csr_enable``, two cycles late when it falls
  and ten cycles late when it rises, so a ready that falls stays 0 for at
  least 8 cycles (the specification, section 3.8). The 8 cycles also start
  again when the lane leaves a core reset.
- The ingress link is up in cycle n when ``ring_in_rx_ready`` is 1 and edge n
  sampled ``ring_in_tx_ready`` at 1. The egress link is up in cycle n when
  ``ring_out_tx_ready`` is 1 and edge n sampled ``ring_out_rx_ready`` at 1.
- A flit is written into the ingress buffer only if the ingress link is up in
  the cycle after the edge that samples it. Any other flit is discarded
  without an error. Flits already in the buffer stay there while the link is
  down, and only a core reset discards them.
- While the ingress link is down the lane sends no credits and owes the number
  of free buffer places. When the link comes up in cycle u, the first owed
  credit is on ``ring_in_credit`` in cycle u+9, and the rest follow one per
  cycle. Credits for flits that leave the buffer meanwhile are added to the
  owed ones.
- While the egress link is down the lane holds no credits and ignores
  ``ring_out_credit``. A flit that reaches the transport register while the
  egress link is down is dropped, so ``ring_out_valid`` is 1 only while the
  link is up.
- The lane holds at most 16 egress credits. A credit beyond 16 is a lane fault
  and is lost.
- A flit sampled at edge n that enters DEC at once is on the egress ports in
  cycle n+7 and is sampled by the next hop at edge n+8. Waits at DEC add to this,
  within the bound of 11 cycles. The lane never reorders the flits that leave
  it.

2.5 Staging fill
----------------

The DMA fills one chunk at a time into the lane's staging banks over a
valid and ready handshake (the specification, section 3.5).

- A beat is taken at an edge at which ``fill_valid`` and ``fill_ready`` are
  both 1. ``fill_data``, ``fill_chunk`` and ``fill_last`` are sampled with it.
  The DMA may hold or drop ``fill_valid`` freely.
- Beat 2i carries bits 127:0 of flit i and beat 2i+1 bits 255:128. The last
  beat of a chunk carries ``fill_last``, so a chunk of n flits takes 2n beats,
  n being 1 to 128. A 256th beat ends the chunk even without ``fill_last``.
- Each chunk goes to a free bank, bank A when both are free (the
  specification, section 3.5). Strict alternation between the banks would
  deadlock a lane.
- ``fill_ready`` is a register. It is 1 when the lane is out of reset and
  enabled, no memory test runs, no earlier beat waits inside the lane and the
  bank being filled is free.
- A last beat taken at edge n is written in cycle n. The chunk is staged from
  cycle n+1, and the lane sends its completion on ``trk_cmp_valid`` in cycle
  n+1.
- A bank whose last flit is read in DEC in cycle t is free from cycle t+2.
  ``fill_ready`` for the next chunk of that bank is 1 in cycle t+2 at the
  earliest, and a beat that the lane already holds is written in cycle t+2.

A beat whose ``fill_chunk`` differs from the first beat of its chunk, a
``fill_last`` on an even beat and a 256th beat without ``fill_last`` are lane
faults. The chunk is still staged, with the chunk number of its first beat and
the length that its beats cover.

2.6 Tracker interface
---------------------

The lane sends the tracker one ordered request stream and receives a ready
signal and releases (the specification, sections 4.1, 4.3 and 4.4). No
request has a handshake. The tracker takes every request in the cycle in which
it is on the ports.

- ``trk_req_valid``, ``trk_req_chunk`` and ``trk_req_kind`` carry in cycle
  t+1 the verdict of the flit that was in DEC in cycle t. There is at most one
  verdict per cycle.
- ``trk_cmp_valid`` and ``trk_cmp_chunk`` carry a staging completion in the
  same cycle as the verdict decided in the cycle in which the chunk's last beat
  was written. The tracker applies the verdict before the completion.
- The lane registers ``trk_ready`` and admits a reduce, pass or release flit
  into DEC only while its registered copy is 1. A flit that parks does not
  need it. The tracker drives ``trk_ready`` to 1 in cycle t+1 when in cycle t
  the lane has at least 3 free entries after that cycle's allocation, and to 0
  otherwise.
- The tracker sends ``trk_rel_valid`` and ``trk_rel_chunk`` for chunk C in the
  cycle after the cycle in which ``trk_cmp_valid`` for C is on the ports. The
  lane registers it and marks every parked flit of C in the next cycle.

The verdict codes on ``trk_req_kind`` are listed below.

==== ======= ==================================================
Code Verdict Flit
==== ======= ==================================================
0    REDUCE  RS flit whose chunk is staged
1    PARK    RS flit whose chunk is in no staged bank
2    PASS    AG flit
3    RELEASE released parked flit, whose chunk is staged
==== ======= ==================================================

2.7 Configuration, status and memory test
-----------------------------------------

The lane's configuration, status and memory test ports behave as follows.

- ``csr_enable`` is a level. From the cycle after it falls no flit enters
  DEC, and from the second cycle ``ring_in_rx_ready``, ``ring_out_tx_ready``
  and ``fill_ready`` are 0.
- ``csr_busy``, ``csr_parked`` and ``csr_error`` are registers that show the
  lane's state of the cycle before. ``csr_busy`` is 1 while a flit is in the
  ingress buffer or in the pipeline after DEC, while a beat is in flight, a
  chunk is being filled or a chunk is staged, and while a parking entry or the
  release register is in use.
- ``csr_parked`` counts a parking entry from the second cycle after the
  flit's park verdict until the second cycle after its release read starts.
- ``mbist_start`` is a one-cycle pulse. The lane then discards its fill
  progress, staged chunks and parked flits, clears ``mbist_done`` and
  ``mbist_fail`` and runs March C- on its nine SRAMs. ``mbist_done`` rises
  1,284 cycles after the cycle in which ``mbist_start`` is 1, together with the
  result on ``mbist_fail``.

2.8 AXI4-Lite
-------------

The slave follows AXI4-Lite with the rules below. Its inputs are sampled and
its outputs change only at AXI edges. ``clk_axi_en`` must be 1 on alternate
core cycles, which an assertion in the RTL checks outside reset and test mode.

- The slave takes one access at a time.
- It accepts a write when ``axi_awvalid`` and ``axi_wvalid`` are both 1. It
  raises ``axi_awready`` and ``axi_wready`` together, so both handshakes
  complete at the same AXI edge. An address or data presented alone waits.
- A ready signal rises in the AXI cycle after the one in which the idle slave
  sees the valid signals, and the handshake completes at the end of that AXI
  cycle.
- When a write and a read are both presented in one AXI cycle, the write is
  accepted first. A read presented while only one of ``axi_awvalid`` and
  ``axi_wvalid`` is 1 is accepted.
- Once an access is accepted, no ready signal is 1 before the second AXI cycle
  after its response handshake. Reads are therefore held off during a write,
  and writes during a read.
- ``axi_bvalid`` and ``axi_rvalid`` stay 1 until ``axi_bready`` or
  ``axi_rready`` is 1.

The response follows the accepting AXI edge by the number of AXI cycles below,
and its valid signal is 1 from the AXI edge that ends them.

.. list-table:: Response latency
   :header-rows: 1
   :widths: 70 30

   * - Access
     - Response after
   * - Register at 0x0000 to 0x002C, any access answered with ``DECERR``, any
       write with a partial strobe
     - 2 AXI cycles
   * - Descriptor write of word 0, or refused
     - 3 AXI cycles
   * - Descriptor write of word 1, performed
     - 3 AXI cycles or more
   * - Descriptor read
     - 4 AXI cycles or more

A descriptor read or a performed word-1 write takes longer when the tracker
reads the descriptor SRAM at the same time (section 4). With ``axi_bready`` and ``axi_rready`` held at 1
and the next access presented at once, a register access completes every 5 AXI
cycles.

The response codes are listed below. The slave never answers ``EXOKAY``.

.. list-table:: Response codes
   :header-rows: 1
   :widths: 10 12 78

   * - Code
     - Name
     - Answer to
   * - 0b00
     - OKAY
     - every access not listed below
   * - 0b10
     - SLVERR
     - a write with ``axi_wstrb`` not all ones, a write to a valid descriptor
       (section 3.3), and an access accepted and not answered before a core
       reset (section 5.2)
   * - 0b11
     - DECERR
     - an address outside the register map (section 3.1), also with a partial
       strobe

2.9 Interrupt
-------------

``irq`` is a level, 1 while ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is not 0. It
passes one core register and one register on ``clk_axi``, so it follows a
change of either register at the second or third core edge. After a write to
``IRQ_ENABLE``, ``IRQ_STATUS`` or ``ERR``, ``irq`` shows the result from the
AXI cycle in which ``axi_bvalid`` rises. ``irq`` is 0 while either reset is in
effect.

3. Registers
============

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. Every register
is 32 bits wide at a word-aligned address, and bits 1 and 0 of the address are
ignored. ``wstrb`` must be all ones, and a write with another strobe is not
performed. An access to an address outside the map is not performed either.
Reserved bits read as 0 and ignore writes. A write to a read-only register or
field is answered with ``OKAY`` and changes nothing. The handshakes and the
response codes are given in section 2.8.

3.1 Register map
----------------

The registers are listed below. Reset values are those after a core reset.

======== ============ ====== ========== =========================================
Offset   Name         Access Reset      Contents
======== ============ ====== ========== =========================================
0x0000   ID           RO     0x52534501 0x52534501
0x0004   CTRL         RW     0x0000000F [3:0] LANE_EN, RW, and [8] BIST_START,
                                        W1, reading 0
0x0008   STATUS       RO     0x00000080 [3:0] LANE_BUSY, [4] BIST_BUSY,
                                        [5] BIST_DONE, [6] BIST_FAIL,
                                        [7] TRK_IDLE
0x000C   IRQ_STATUS   RW1C   0x00000000 [0] DONE, 1 while the done queue is not
                                        empty, not cleared by a write, [1] ERROR,
                                        1 while ERR is not 0, not cleared by a
                                        write, and [2] BIST, set when a memory
                                        test ends
0x0010   IRQ_ENABLE   RW     0x00000000 [2:0], one enable for each bit of
                                        IRQ_STATUS (section 2.9)
0x0014   ERR          RW1C   0x00000000 [0] NODESC, [1] LANE, [2] DONE_OVERFLOW,
                                        [3] DESC_BUSY, [7:4] LANE_FAULT, bit 4+L
                                        for lane L
0x0018   DONE         RO     0x00000000 reading pops one entry of the 16-entry
                                        done queue: [31] VALID, [23:8] TAG,
                                        [7:0] CHUNK, or 0 when the queue is empty
0x001C   BIST_RESULT  RO     0x00000000 [3:0] lane L failed, [4] descriptor SRAM
                                        failed, [5] arrival-state SRAM failed
0x0020   PARKED0      RO     0x00000000 [6:0] parked flits of lane 0 (also 0x24,
                                        0x28, 0x2C for lanes 1 to 3)
0x0800   DESC         RW     see 3.3    descriptor of chunk c: word 0 at
                                        0x0800 + 8c, word 1 at 0x0804 + 8c
======== ============ ====== ========== =========================================

The map ends at 0x002C and continues from 0x0800 to 0x0FFF. No other address
belongs to it.

3.2 Register fields
-------------------

The fields behave as described below.

``CTRL``
  A write sets ``LANE_EN`` from bits 3:0 in every case. A lane whose bit is 0
  takes no flit into DEC and no fill beat, and drops its link ready signals
  (section 2.7). A write with bit 8 at 1 starts the memory test. A start while
  a test runs is ignored, and the ``LANE_EN`` part of that write still takes
  effect. A test overwrites every SRAM, so it is started only with the
  lanes disabled and ``STATUS.TRK_IDLE`` at 1, for example by writing
  0x00000100.

``STATUS``
  ``LANE_BUSY`` bit L is lane L's ``csr_busy`` (section 2.7). ``BIST_BUSY`` is
  1 while the memory test runs. ``BIST_DONE`` rises when the test ends and
  stays 1 until the next start. It rises 2,565 core cycles after the AXI edge
  that accepts the write of ``BIST_START``, a time set by the March C- of the
  256-word top SRAMs. ``BIST_FAIL`` is 1 when ``BIST_RESULT`` is not 0, and is
  final once ``BIST_DONE`` is 1. ``TRK_IDLE`` is 1 when no tracker entry in
  flops is in use and no phase completion is pending. A count written back to
  the arrival-state SRAM does not hold it at 0.

``IRQ_STATUS``
  ``BIST`` is cleared by writing 1 to bit 2. The end of a test in the same
  cycle as the clear leaves it at 1.

``ERR``
  Each bit is set by its event and cleared by writing 1 to it. An event in the
  same cycle as the clear leaves the bit at 1. The events are listed below.

  - ``NODESC`` is set by a reduce, pass or release verdict for a chunk that has
    no tracker entry of its lane and phase and no valid descriptor. The
    verdict is dropped.
  - ``LANE`` is set when the descriptor read for a new tracker entry names
    another lane than the lane of the verdict. The entry is freed without
    counting.
  - ``DONE_OVERFLOW`` is set when a chunk is done while the done queue holds
    16 entries and none is popped in that cycle. The chunk's entry is lost.
  - ``DESC_BUSY`` is set by a write to a valid descriptor (section 3.3).
  - ``LANE_FAULT`` bit 4+L is set while lane L raises ``csr_error``. Lane L
    flags a flit that arrives on an up ingress link while its 16-flit buffer
    is full, which discards the flit, a fill fault (section 2.5) and an egress
    credit beyond 16 (section 2.4).

``DONE``
  A read returns the head of the done queue and pops it when ``VALID`` is 1.
  Bits 30:24 read 0. The next read returns the next entry. A write does not
  pop. The queue keeps every completion only while the block completes no
  more than one chunk every 10 core cycles, the rate at which ``DONE`` can be
  read.

``BIST_RESULT``
  The bits are cleared at the start of a test and hold their value until the
  next start or core reset. A lane's bit is taken when the lane's
  ``mbist_done`` rises.

``PARKEDL``
  Each reads the count of its own lane, the lane's ``csr_parked``, which
  counts the parking entries in use (section 2.7). The tracker's own count of
  parked flits is not readable.

3.3 Descriptors
---------------

A descriptor is 64 bits. Word 0 holds the fields that the tracker uses and word
1 is stored for software and not interpreted.

====== ========== ===================================================
Bits   Field      Meaning
====== ========== ===================================================
6:0    LAST       the chunk's length in flits, minus one
8:7    LANE       the lane that carries the chunk
9      EXPECT_RS  the chunk is reduced by this block
10     EXPECT_AG  the chunk passes this block in all-gather
15:11  (none)     stored and returned, not interpreted
31:16  TAG        returned in the done queue
====== ========== ===================================================

A write of word 0 goes to a holding register. A write of word 1 writes both
words to the descriptor SRAM and sets the descriptor's valid bit. The holding
register is shared by all descriptors and is not reset, so word 0 and word 1
of a descriptor are written in that order, with no write of another word 0
between them. A write to either word of a descriptor whose valid bit is 1 is
answered with ``SLVERR``, sets ``ERR.DESC_BUSY`` and changes nothing. A read
returns the word stored in the SRAM, whether or not the descriptor is valid,
and never the holding register. The valid bit is cleared when the chunk is
done, by a core reset and for the whole of a memory test. The SRAM keeps its
words through a core reset.

4. Requests that meet
=====================

The table below gives, for each pair of requests that can meet on one address
or resource, which one wins and what the other sees, or that the order is
free. Cycles are core cycles.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AXI4-Lite access and the tracker on the descriptor SRAM
     - The tracker wins. A completion read, which fetches the tag and the
       expected phases of a chunk, takes the SRAM first, an allocation read
       second and an AXI4-Lite access third. The AXI4-Lite access waits for
       the first cycle without a tracker read and sees only a later response.
       A write of word 0 and a refused write need no SRAM cycle and never wait.
   * - AXI4-Lite write of word 1 and a verdict for the same chunk in one cycle
     - The verdict sees the descriptor not yet valid. It sets ``ERR.NODESC``
       and is dropped. Verdicts from the next cycle on find the descriptor
       valid, so descriptors are written before the chunk's first flit
       reaches DEC.
   * - AXI4-Lite and the arrival-state SRAM
     - AXI4-Lite has no access to it. The requests that meet there are the
       tracker's reads for a new entry and its write-backs. A write-back is a
       read followed by a write in the next cycle. A read for a new entry wins
       over the start of a write-back, which waits for a cycle without one.
       A write-back that has started keeps the SRAM for its write, and a read
       for a new entry waits that one cycle.
   * - Descriptor write to a chunk with an active tracker entry
     - The write is refused with ``SLVERR`` and sets ``ERR.DESC_BUSY``. An
       entry is allocated only for a valid descriptor, and the valid bit falls
       only when the chunk is done, so the entry keeps working from the stored
       descriptor.
   * - Descriptor write and the completion of its chunk
     - A write performed up to the cycle in which the chunk is found done is
       refused. Once the chunk can be read from ``DONE``, a write to its
       descriptor is accepted.
   * - AXI4-Lite writes and reads of one register
     - They are performed one at a time in the order of acceptance, each
       before its response. A write presented in the same AXI cycle as a read
       is accepted first. A read returns the result of every write accepted
       before it.
   * - Register write and a hardware update of the same bit in one cycle
     - In ``ERR`` a new event wins over a clear and the bit stays 1. In
       ``IRQ_STATUS`` the end of a memory test wins over a clear of ``BIST``.
       In the done queue a pop and a push in one cycle are both performed, and
       a push into a full queue succeeds when a pop happens in the same cycle.
   * - ``CTRL.LANE_EN`` cleared while the lane carries traffic
     - The lane stops taking flits into DEC two cycles after the write is
       performed and drops its link ready signals a cycle later. Flits that
       have passed DEC and not yet left are dropped with the egress link. The
       ingress buffer keeps its flits, and the lane grants its free places
       again when the link comes up.
   * - Staging completion and a flit of that chunk in DEC in one cycle (the
       specification, sections 3.3 and 4.1)
     - The flit is decided on the bank state of that cycle, in which the chunk
       is not yet staged, so an RS flit parks. Its park verdict and the
       completion reach the tracker in one cycle, the verdict first. The
       release reaches the parking buffer two cycles after the park write, so
       the flit is released and reduced. Flits of the chunk that reach DEC in
       later cycles are reduced at once.
   * - Release of a chunk and the parks of its flits
     - The release marks every parked flit of the chunk that is in the buffer
       in the cycle after ``trk_rel_valid``. Every flit of the chunk decided
       in or before the completion cycle is parked by then (the specification,
       section 4.4), and no flit of a staged chunk parks.
   * - Released flit and an ingress flit at DEC (the specification, section
       3.4)
     - One flit enters DEC per cycle and the other waits, so nothing is lost.
       The head of the ingress buffer enters unless it cannot. The released
       flit enters ahead of a head that could enter only when its bank holds
       no unread flit other than released ones, and at most 3 times between
       two cycles with an empty ingress buffer.
   * - Fill into a bank and that bank's last read (the specification, section
       3.5)
     - They never share a cycle. The bank stays staged until the RD cycle of
       its last flit, and the first beat of the next chunk is written in the
       cycle after that at the earliest. The other bank is a separate set of
       SRAMs and is filled while this one is read.
   * - Park write and release read on the parking SRAM
     - The park write wins. The release read waits for the next cycle without
       a park write.
   * - AXI4-Lite access during a core reset
     - The slave holds ``axi_awready``, ``axi_wready`` and ``axi_arready`` at
       0 from the first AXI edge that sees the core domain in reset until it
       has left reset. An access accepted before and not answered is answered
       with ``SLVERR`` at the next AXI edge. Such a write may or may not have been
       performed, and the reset clears whatever it wrote except a descriptor
       word in the SRAM.
   * - Traffic during an AXI reset
     - Traffic, the registers, the tracker and the done queue are not
       disturbed. An access accepted before the slave's reset takes effect is
       performed by the register file, and its response is dropped. ``irq``
       is 0 during the reset.
   * - First access after each reset
     - The master may present an access in the first AXI cycle after both
       resets have ended. The slave holds its ready signals at 0 until it can
       take it (section 5.4). The first access finds every register at its
       reset value after a core reset, and unchanged after an AXI reset alone.
   * - Memory test and functional traffic
     - The test owns every SRAM for its whole run, and functional requests to
       the SRAMs are lost. Fill beats are refused, reduce flits read test data,
       parked flits lose their data, release reads stop, descriptor writes are
       answered ``OKAY`` and not kept, and descriptor reads return test data.
       The registers stay accessible. The test does not stop DEC, so it is run
       with the lanes disabled and the tracker idle.

5. Reset at the ports
=====================

5.1 Minimum lengths
-------------------

``rst_n`` and ``axi_rst_n`` are asynchronous. Each is held at 0 for at least 16
core cycles (the specification, section 5.2). The block needs no order
between them.

5.2 Core reset
--------------

In the table below, edge e is the first edge that samples ``rst_n`` at 0, and
edge r the first that samples it at 1 again.

.. list-table:: Ports around a core reset
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During the reset
     - After the reset
   * - ``ring_inL_rx_ready``, ``ring_outL_tx_ready``, ``fillL_ready``
     - 0 from cycle e+5.
     - ``ring_inL_rx_ready``, ``ring_outL_tx_ready``: 1 from cycle r+14, and
       ``fillL_ready`` from cycle r+6, with ``LANE_EN`` at its reset value
       0xF.
   * - ``ring_inL_credit``, ``ring_outL_valid``
     - 0 from cycle e+5. Every flit in the lane, buffered, parked or in the
       pipeline, is discarded, and so are staged chunks and fill progress.
     - Credits start 9 cycles after the ingress link comes up (section 2.4).
   * - ``ring_inL_valid``, ``ring_outL_credit``, ``fillL_valid``
     - Ignored from edge e+5.
     - Taken again once the link is up or ``fillL_ready`` is 1.
   * - ``trk_ready``, registers, tracker and scheduler
     - ``trk_ready`` is 0 and the registers hold their reset values from cycle
       e+4. Tracker entries, descriptor and arrival-state valid bits and the
       done queue are cleared.
     - ``trk_ready`` is 1 from cycle r+4, and the registers and the tracker
       work from edge r+4.
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - 0 from the first AXI edge at or after edge e+4.
     - Raised for a waiting access from the first AXI edge at or after edge
       r+6.
   * - ``axi_bvalid``, ``axi_rvalid``
     - An accepted access not yet answered is answered with ``SLVERR`` from
       the second AXI edge at or after edge e+4.
     - As in function.
   * - ``irq``
     - 0 from the first AXI edge at or after edge e+5.
     - Follows the reset registers, so it is 0.
   * - ``pass_out``
     - Not affected.
     - Not affected.

5.3 AXI reset
-------------

In the table below, AXI edge a is the first AXI edge that samples
``axi_rst_n`` at 0, and AXI edge b the first that samples it at 1 again.

.. list-table:: Ports around an AXI reset alone
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During the reset
     - After the reset
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``
     - 0 from the AXI edge after edge a. A response not yet taken is
       withdrawn.
     - The slave is idle from the AXI edge after edge b and raises a ready
       signal from the AXI edge after that.
   * - ``irq``
     - 0 from the second AXI edge after edge a.
     - Follows ``IRQ_STATUS`` AND ``IRQ_ENABLE`` again from the second AXI
       edge after edge b.
   * - Ring, fill, pass-through and scan ports
     - Not affected.
     - Not affected.

5.4 First use
-------------

The first cycle in which each interface can be used is listed below.

.. list-table:: First use after reset
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - First use
   * - AXI4-Lite after ``rst_n``, alone or with ``axi_rst_n``
     - An access presented from the first AXI cycle after both resets have
       ended is accepted at the first AXI edge at or after edge r+8. When
       ``axi_rst_n`` was asserted too, it is accepted no earlier than the third
       AXI edge after edge b.
   * - AXI4-Lite after ``axi_rst_n`` alone
     - An access presented from AXI edge b on is accepted at the third AXI
       edge after edge b.
   * - Staging fill
     - The first beat is taken at edge r+7, the end of the first cycle with
       ``fillL_ready`` at 1.
   * - Ring ingress
     - The neighbour sends after it holds credits, the first of which is on
       ``ring_inL_credit`` 9 cycles after the ingress link is up.
   * - Ring egress
     - The lane takes credits once its egress link is up, and sends once it
       holds one.
   * - Descriptors
     - A descriptor is valid only once both its words have been written after
       the core reset. Traffic of a chunk starts after that.
