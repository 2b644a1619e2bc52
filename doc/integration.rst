=================
Integration notes
=================

These notes list what you must provide around ``orb_top`` when you place it
in the SoC. The ports and registers are given in the interface description,
the functions and budgets in the specification.

Clocks
======

* ``clk`` runs at up to 1.0625 GHz (941 ps). The block's clock tree is
  planned for at most 350 ps of insertion delay from the ``clk`` pin, which the
  NoC port's budget of 470 ps assumes.
* ``ring_clk`` runs at up to 100 MHz and is asynchronous to ``clk``.
* In scan shift both clocks run at 100 MHz, with ``scan_en`` and ``test_mode``
  high. Tie both low in use.

Resets
======

* Hold ``rst_n`` low for at least 8 ``clk`` cycles, so that every register
  behind a closed clock gate sees the reset.
* Reset the NoC port (the AXI4 slave) and the keypoint sink (the AXI4-Stream
  slave) with ``rst_n``. Both protocols share the reset with their peer, and a
  record cut by ``rst_n`` is not finished.
* ``ring_rst_n`` must reset every node of the register ring and the ring
  master together, since ring packets carry no delimiter.
* Each domain leaves reset two edges of its own clock after its reset input
  rises.

Memory
======

* The scratch area holds the pyramid levels 1 to 7 and needs about 2.12 times
  the frame (2,168,768 bytes at 1280x800). It must not overlap a frame that is
  queued or in progress.
* A frame must stay in memory until its frame-end record has left, since the
  back end reads the tiles of level 0 from it.
* The block issues INCR bursts of 16-byte beats that never cross a 256-byte
  boundary, with IDs 0 and 1 on reads and ID 0 on writes, and keeps
  ``m_axi_rready`` and ``m_axi_bready`` high out of reset.

Power and layout
================

* Supplies ``VDD`` and ``VSS`` are on the M8/M9 mesh; signal routing uses M1
  to M7.
* The static IR drop budget of the block is 3% per rail, shared with the
  levels above it, since their drops add.
