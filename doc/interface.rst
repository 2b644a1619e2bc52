=========================================
ORB keypoint extractor: interface
=========================================

This page gives what you see at the ports and in the registers of ``orb_top``:
enough to drive the block and to check it. The functions behind the records
are given bit by bit in the specification.

Ports
=====

====================  =====  =====  ==========  ===========================================
Port                  Dir    Width  Clock       Function
====================  =====  =====  ==========  ===========================================
``clk``               in     1      -           core clock, 941 ps
``rst_n``             in     1      async       core reset, active low, at least 8 cycles
``ring_clk``          in     1      -           register ring clock, 10 ns
``ring_rst_n``        in     1      async       ring reset, active low
``ring_in_data``      in     8      ring_clk    ring bytes from the previous node
``ring_in_valid``     in     1      ring_clk    ``ring_in_data`` holds a byte
``ring_out_data``     out    8      ring_clk    ring bytes to the next node
``ring_out_valid``    out    1      ring_clk    ``ring_out_data`` holds a byte
``m_axi_aw*``         -      -      clk         AXI4 write address (ID 4, address 40 bits)
``m_axi_w*``          -      -      clk         AXI4 write data (128 bits, strobes 16)
``m_axi_b*``          -      -      clk         AXI4 write response
``m_axi_ar*``         -      -      clk         AXI4 read address
``m_axi_r*``          -      -      clk         AXI4 read data (128 bits)
``m_axis_tdata``      out    64     clk         record beats
``m_axis_tvalid``     out    1      clk         AXI4-Stream valid
``m_axis_tready``     in     1      clk         AXI4-Stream ready
``m_axis_tlast``      out    1      clk         last beat of a record
``scan_en``           in     1      -           scan shift enable (0 in use)
``test_mode``         in     1      -           test mode (0 in use)
``scan_in``           in     8      -           scan chain inputs
``scan_out``          out    8      -           scan chain outputs (0 until stitched)
====================  =====  =====  ==========  ===========================================

The AXI4 master has the full signal set: ``id``, ``addr``, ``len``, ``size``,
``burst``, ``lock``, ``cache``, ``prot``, ``qos``, ``valid``, ``ready`` on AW and
AR; ``data``, ``strb``, ``last``, ``valid``, ``ready`` on W; ``id``, ``resp``,
``valid``, ``ready`` on B; ``id``, ``data``, ``resp``, ``last``, ``valid``,
``ready`` on R. Every output of the AXI4 and AXI4-Stream ports comes straight
from a register.

AXI4 master
===========

* Bursts are INCR, size 16 bytes (``size`` = 4), at most 16 beats, and never
  cross a 256-byte boundary (so never a 4 KB one). Every burst starts on a
  16-byte boundary, since frame and scratch bases and strides are multiples
  of 16, so ``araddr[3:0]`` and ``awaddr[3:0]`` are always 0. ``lock``, ``cache``,
  ``prot`` and ``qos`` are 0, 0011, 000 and 0.
* The level reader's bursts (ID 0) are at most 4 beats and never cross a
  64-byte boundary: a row of a level is read as bursts that end at each
  64-byte boundary and at the row's last beat, rows top to bottom and
  addresses ascending. The tile fetch's bursts (ID 1) and the writes follow
  the 16-beat, 256-byte rule above. At 1280x800 and the workload's budgets a
  frame takes about 1.55 times as many ARs as with 16-beat level bursts
  (7,451 against 4,801 in the bench's workload run).
* Reads use ID 0 for the level reader and ID 1 for the tile fetch. Read data of
  the two IDs may be interleaved, and the NoC may also return them in the
  order of their ARs. Space for every beat is reserved when the AR is issued,
  so ``m_axi_rready`` stays high once it has risen after reset. The level
  reader's buffer holds 4 + ceil(306 x ``NUM_LANES`` / 16) beats (24 at one
  lane): it covers the 150 cycles of read latency that the specification
  assumes, 8 cycles inside the block and a whole tile of ID 1 data (148 beats)
  returned ahead of a level burst, without a gap in the pixel stream.
* Writes use ID 0. AW is issued with or before the first W beat of its burst.
  ``m_axi_bready`` stays high once it has risen after reset. A response other
  than OKAY is counted in ``STATUS`` and otherwise ignored, as is a read
  response other than OKAY (its data is used as given).
* A level is read only after every write response of that level has returned,
  since AXI4 does not order a read after a write to the same address. Reads of
  the frame and writes of the scratch area never overlap if the two areas do
  not overlap; that is the user's part. The scratch area must hold about 2.12
  times the frame (specification, section "Pyramid levels").
* From the first ``clk`` edge at which ``rst_n`` is low until the core leaves
  reset, every valid and ready output is low. ``m_axi_rready`` and
  ``m_axi_bready`` rise at the first ``clk`` edge after the core leaves reset
  (the third after ``rst_n`` rises).

Register ring
=============

The ring carries 6-byte packets, one byte per ``ring_clk`` cycle in which
``*_valid`` is high (a sender may leave gaps). Only one request may be on the
ring at a time: the ring master waits for the response to a request before it
sends the next.

Request: ``header, address, data[7:0], data[15:8], data[23:16], data[31:24]``.
Header bit 7 is 1, bit 6 is 1 for a write and 0 for a read, bits 5:0 are the
hop count. A node that receives a request with hop count 0 executes it and
sends a response in its place; otherwise it forwards the request with the hop
count decremented. Responses (header bit 7 = 0) are forwarded unchanged. A
forwarded byte leaves one ``ring_clk`` cycle after it arrives.

Response: ``header, address, data[7:0] .. data[31:24]``. Header bit 7 is 0,
bit 6 echoes the write bit, bits 5:0 give the status. A read returns the data;
a write returns zero data. A response with a non-zero status carries zero
data.

======  ==============  ===================================================
Status  Name            Meaning
======  ==============  ===================================================
0       OK
1       BAD_ADDRESS     unmapped address, a write to a read-only register, or a
                        read of ``PUSH``
2       BAD_DESCRIPTOR  ``PUSH`` with a field out of range (see below)
3       QUEUE_FULL      ``PUSH`` with four frames waiting
4       CORE_RESET      a core reset came before the core's answer reached the
                        ring node, and nothing of the request remains (see
                        `Resets`_)
======  ==============  ===================================================

Registers
---------

========  ===================  ======  ============  ===========================================
Address   Name                 Access  Reset         Fields
========  ===================  ======  ============  ===========================================
0x00      ``ID``               RO      0x4F524201    block identifier
0x01      ``THRESH``           RW      0x00000714    [7:0] ``thr_high``, [15:8] ``thr_low``
0x02      ``FRAME_BASE_LO``    RW      0             frame base address bits 31:0
0x03      ``FRAME_BASE_HI``    RW      0             [7:0] frame base address bits 39:32
0x04      ``SCRATCH_BASE_LO``  RW      0             scratch base address bits 31:0
0x05      ``SCRATCH_BASE_HI``  RW      0             [7:0] scratch base address bits 39:32
0x06      ``SIZE``             RW      0             [11:0] width, [27:16] height
0x07      ``STRIDE``           RW      0             [15:0] frame stride in bytes
0x08      ``TAG``              RW      0             [15:0] frame tag
0x09      ``BUDGET01``         RW      0x01000100    [8:0] level 0, [24:16] level 1
0x0A      ``BUDGET23``         RW      0x01000100    [8:0] level 2, [24:16] level 3
0x0B      ``BUDGET45``         RW      0x01000100    [8:0] level 4, [24:16] level 5
0x0C      ``BUDGET67``         RW      0x01000100    [8:0] level 6, [24:16] level 7
0x10      ``PUSH``             WO      -             any write queues a frame (see below)
0x11      ``STATUS``           RO      -             [2:0] frames waiting, [3] frame in
                                                     progress, [7:4] AXI error count
                                                     (saturating), [15:8] frames completed
                                                     (modulo 256), [31:16] dropped candidates
                                                     (saturating)
========  ===================  ======  ============  ===========================================

Unused bits read as 0 and ignore writes. The RW registers (0x01 to 0x0C) are
in the ring domain and are answered without the core. ``PUSH`` and ``STATUS``
cross to the core and are answered when the core has acted.

``PUSH`` takes a copy of registers 0x01 to 0x0C as the frame's descriptor and
queues it. It is answered BAD_DESCRIPTOR, and nothing is queued, unless:
width and height are 16 to 2048; the frame base, scratch base and stride are
multiples of 16; the stride is at least the width; every budget is at most
256; ``1 <= thr_low <= thr_high``. It is answered QUEUE_FULL when four frames
are waiting, and CORE_RESET when it meets a core reset (see `Resets`_).
BAD_DESCRIPTOR takes precedence over QUEUE_FULL and CORE_RESET, since the ring
node checks the descriptor before the request crosses.

``STATUS`` counts since the core's reset; its counters reset with ``rst_n``.
Its answer gives the fields as they are at the ``clk`` edge at which the core
takes the request. A frame is waiting from the edge at which the core takes
its ``PUSH`` until the sequencer takes it from the queue, and in progress from
then until the ``clk`` edge after the one at which its frame-end record is
taken at the port (``m_axis_tvalid`` and ``m_axis_tready`` high). From that
edge on it is completed: bit 3 falls and [15:8] counts it at the same edge.
Bits [7:4] count one for each read burst with a response other than OKAY on
any beat, and one for each write response other than OKAY.

Response time
-------------

Response times count ``ring_clk`` cycles from the cycle in which the
request's last byte is on ``ring_in_data`` to the cycle in which the
response's header is on ``ring_out_data``, as for a forwarded byte, which
takes one. The other five bytes of the response follow in the next five
cycles, and each node on the way back to the ring master adds one cycle.

==================================================  ==========================
Request                                             Header after the last byte
                                                    (941 ps and 10 ns)
==================================================  ==========================
register access, BAD_ADDRESS or BAD_DESCRIPTOR      3 cycles
``PUSH`` or ``STATUS``, core out of reset           7 cycles
``PUSH`` or ``STATUS``, core in reset               4 cycles
``PUSH`` or ``STATUS`` withdrawn by a core reset    7 cycles
==================================================  ==========================

For a ``PUSH`` or ``STATUS`` with the core out of reset, the ring node raises
its request two ``ring_clk`` cycles after the last byte. The core takes it at
the third ``clk`` edge after that and answers at once, and the header leaves
four ``ring_clk`` cycles after the first ``ring_clk`` edge that follows. The
time is therefore 7 cycles plus the number of ``ring_clk`` edges that fall in
the 2 to 3 ``clk`` cycles from the request's rise to the core's take, at most
7 ``ring_clk`` cycles plus 3 ``clk`` cycles.

The core's ready flag is low from the first ``clk`` edge at which ``rst_n``
is low to the third ``clk`` edge after ``rst_n`` rises, and the ring node sees
it through a two-flop synchroniser. When the flag is low at the ``ring_clk``
edge that takes the last byte, the ring node answers CORE_RESET without
raising the request. If the ring node raised the request before its copy
showed the flag's fall, and the core has not taken the request, the ring node
withdraws it with CORE_RESET, but not before the third ``ring_clk`` cycle
after the request rose. The header then leaves 7 cycles after the last byte,
or 4 cycles after the first ``ring_clk`` edge that follows the flag's fall,
whichever is later, and never later than the core would have answered. A core
refuses with CORE_RESET a request that is high in its sample at the fourth
``clk`` edge after ``rst_n`` rises, unless the ring node has withdrawn it
first, and the header then leaves at most 5 ``ring_clk`` cycles plus 6 ``clk``
cycles after ``rst_n`` rises. A request that is low in that sample, as is any
request raised after that edge, is taken as usual.

A synchroniser whose input changes at its sampling edge can take one more
cycle of its own clock, so allow one more ``ring_clk`` cycle and one more
``clk`` cycle in a time-out. The times above also assume that the acknowledge
of the previous ``PUSH`` or ``STATUS`` has fallen when the ring node is about
to raise the request. It always has while the ``clk`` period is at most three
``ring_clk`` periods; with a slower ``clk`` the request can wait for it.

Records
=======

Records leave on the AXI4-Stream port in the order of the frames, levels 0 to 7
within a frame, and raster order (y, then x) within a level. A keypoint record
is five beats, ``m_axis_tlast`` on the fifth; a frame-end record is one beat
with ``m_axis_tlast``.

Keypoint record, beat 0:

=========  ===========================================
Bits       Field
=========  ===========================================
63:62      type, 01
61:59      level
58:54      angle bin (0 to 31, 11.25 degrees each)
53:43      y in level coordinates
42:32      x in level coordinates
31:16      Harris response (signed)
15:0       frame tag
=========  ===========================================

Beats 1 to 4 hold descriptor bits 0 to 63, 64 to 127, 128 to 191 and 192 to
255, bit i of the descriptor at bit ``i mod 64`` of its beat.

Frame-end record:

=========  ===========================================
Bits       Field
=========  ===========================================
63:62      type, 10
61:60      zero
59:48      keypoints sent for the frame
47:32      candidates dropped in the frame (saturating)
31:16      zero
15:0       frame tag
=========  ===========================================

``m_axis_tvalid`` stays high and the beat stays unchanged until
``m_axis_tready``; a record is never cut, except by ``rst_n``.

Resets
======

``rst_n`` alone
   The core returns to idle within one cycle of the synchronised reset. The
   frame in progress and the queued frames are dropped, and no record of them
   follows. No AXI4 or AXI4-Stream port accepts a transfer from the first
   ``clk`` edge at which ``rst_n`` is low until the core leaves reset, since
   every valid and ready output is low over those edges (see `AXI4 master`_;
   ``m_axis_tvalid`` is low over the same edges). The NoC port and the record
   sink must be reset with ``rst_n``, since AXI4 and AXI4-Stream share the
   reset with their peer; a record cut by the reset is not finished. The ring
   registers keep their values.

   A ``PUSH`` or ``STATUS`` that meets a core reset is answered CORE_RESET or
   by the core, and the answer agrees with what the core did. After
   CORE_RESET nothing of the request remains, so no record of a pushed frame
   follows. After OK a pushed frame was queued, although a later core reset
   may still drop it. The handshake is described in the specification,
   section Crossings.

   A ``PUSH`` or ``STATUS`` whose last byte is taken at a ``ring_clk`` edge at
   which the core's ready flag is low is answered CORE_RESET (see `Response
   time`_). After ``rst_n`` rises, that holds up to the ``clk`` edge at which
   the flag rises, the third after ``rst_n`` rises, and a request whose last
   byte is taken later is answered by the core. If the ``clk`` period is more
   than two ``ring_clk`` periods, the core also refuses a request whose last
   byte is taken after the flag rises but more than two ``ring_clk`` periods
   before the fourth ``clk`` edge after ``rst_n`` rises. Counted from the
   rise of ``rst_n``, a request is therefore answered CORE_RESET when its
   last byte comes within 2 ``clk`` cycles, and by the core when it comes
   more than 3 ``clk`` cycles later (4 ``clk`` cycles less 2 ``ring_clk``
   cycles, if that is longer). A synchroniser that resolves late can move
   these times by one ``clk`` cycle and one ``ring_clk`` cycle.

``ring_rst_n`` alone
   ``ring_rst_n`` must reset every node of the ring and the ring master
   together, since packets carry no delimiter and a node reset alone in the
   middle of a packet would lose the framing. The ring node and its registers
   return to their reset values, and
   ``ring_out_valid`` is low while the ring is in reset. A request being
   received or answered is dropped without a response. The core keeps its
   queue and finishes every queued frame with the thresholds and budgets
   that were pushed with it. A ``PUSH`` that the core had already taken stays
   queued.

Each domain leaves reset two edges of its own clock after its reset input
rises, when its reset synchroniser releases. The first ring byte may come at
the next edge.

Conflicts
=========

============================================  ===================================================
Case                                          Outcome
============================================  ===================================================
``PUSH`` with four frames waiting             QUEUE_FULL; the queue is unchanged
``PUSH`` while a frame is in progress         the frame is queued behind it
``STATUS`` during a frame                     the counts at the cycle the core takes the request
Register write during a frame                 affects only frames pushed afterwards
AXI read and write to one address             the write of level L+1 is complete (all B) before
                                              level L+1 is read; other orders are free
Two frames sharing a scratch area             the first pass of a frame waits until the
                                              previous frame-end record has been taken at
                                              the port
Level reader and tile fetch on one cycle      AR arbitration alternates between the two IDs
Candidate writer and distribution, one list   never: a list is either filling or distributing
Distribution and back end, node RAM           the next distribution waits until the back end has
                                              taken the last survivor
Gaussian write and BRIEF read, patch copies   the write goes first, BRIEF waits a cycle
Two candidates in one cycle                   both enter the FIFO, slot 0 first
============================================  ===================================================
