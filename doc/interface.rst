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

(Port tables to follow.)

3. Registers
============

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. Every register
is 32 bits wide at a word-aligned address. ``wstrb`` must be all ones; a write
with another strobe is answered with ``SLVERR`` and not performed. An address
outside the map is answered with ``DECERR``. Reserved bits read as 0 and
ignore writes. The slave takes one access at a time: it accepts a write when
``axi_awvalid`` and ``axi_wvalid`` are both 1, and holds ``axi_arready`` at 0
while a write is in progress. Accesses are performed in the order accepted.

3.1 Register map
----------------

The registers are listed below.

======== ============ ====== ==============================================
Offset   Name         Access Contents
======== ============ ====== ==============================================
0x0000   ID           RO     0x52534501
0x0004   CTRL         RW     [3:0] LANE_EN, reset 0xF; [8] BIST_START, W1
0x0008   STATUS       RO     [3:0] LANE_BUSY; [4] BIST_BUSY; [5] BIST_DONE;
                             [6] BIST_FAIL; [7] TRK_IDLE
0x000C   IRQ_STATUS   RW1C   [0] DONE, 1 while the done queue is not empty,
                             not cleared by a write; [1] ERROR, 1 while ERR is
                             not 0, not cleared by a write; [2] BIST, set when
                             a memory test ends
0x0010   IRQ_ENABLE   RW     [2:0], reset 0; ``irq`` is 1 when
                             IRQ_STATUS AND IRQ_ENABLE is not 0
0x0014   ERR          RW1C   [0] NODESC; [1] LANE; [2] DONE_OVERFLOW;
                             [3] DESC_BUSY
0x0018   DONE         RO     reading pops one entry of the 16-entry done
                             queue: [31] VALID, [23:8] TAG, [7:0] CHUNK;
                             0 when the queue is empty
0x001C   BIST_RESULT  RO     [3:0] lane L failed; [4] descriptor SRAM
                             failed; [5] arrival-state SRAM failed
0x0020   PARKED0      RO     [6:0] parked flits of lane 0 (also 0x24, 0x28,
                             0x2C for lanes 1 to 3)
0x0800   DESC         RW     descriptor of chunk c: word 0 at 0x0800 + 8c,
                             word 1 at 0x0804 + 8c
======== ============ ====== ==============================================

3.2 Descriptors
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
31:16  TAG        returned in the done queue
====== ========== ===================================================

A write of word 0 goes to a holding register. A write of word 1 writes both
words to the descriptor SRAM and sets the descriptor's valid bit. A write to
either word of a descriptor whose valid bit is 1 is answered with ``SLVERR``,
sets ``ERR.DESC_BUSY`` and changes nothing. A read returns the stored word,
whether or not the descriptor is valid.
