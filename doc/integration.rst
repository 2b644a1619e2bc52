=================
Integration notes
=================

.. |rtl commit| replace:: 909ee9e
.. |views run| replace:: run 23

``orb_top`` is the ORB keypoint extractor block: one flat ASAP7 block of
about 88,000 cells (fill and taps aside) and ten SRAM macros, with an AXI4 master to the NoC, an
AXI4-Stream output of keypoint records and an 8-bit register ring. What
happens at the ports and in the registers is given in the interface
description, and the functions in the specification.

The views match the RTL of release 1.1, last changed in commit
|rtl commit|. The figures below come from |views run|, the release run of
release 1.1 (commit b25985c), unless a figure names another source. Each
figure names its run, so you can tell which ones a later release run has
replaced.

Release 1.1 is not signed off, because its synthesized-cell target is
missed (see `What is not signed off`_, which also lists what rests on
estimates).

Changes from release 1.0
========================

Release 1.1 takes out area that serves no function and keeps the block's
function bit for bit, and mends the register ring's handshake and
``STATUS``. What changes for you from release 1.0 (commit bcc771d, run 20):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.0 (run 20)
     - Release 1.1 (|views run|)
   * - Outline
     - die 311.202 x 208.170 um (64,782.9 um2), fixed
     - die 295.812 x 197.910 um (58,544.2 um2), computed from the netlist at
       54% starting utilization
   * - Pins
     - AXI4 north, AXI4-Stream east, ring, clocks and scan west
     - the same edges and layers; positions follow the smaller outline and
       the new macro places (`Pin map`_, from release 1.1's LEF)
   * - AXI4 read bursts
     - level reads of at most 16 beats within 256 bytes
     - level reads (ID 0) of at most 4 beats within 64 bytes, about 1.55
       times the ARs; tile reads (ID 1) and writes unchanged (interface
       description, AXI4 master)
   * - Register ring
     - a ``PUSH`` or ``STATUS`` that meets a core reset could be answered
       CORE_RESET although the core queued the frame; ``STATUS`` could count
       an ending frame twice
     - the answer agrees with what the core did, and ``STATUS`` counts each
       frame once (interface description, Register ring and Resets;
       specification, Crossings)
   * - Synthesized cells
     - 105,742
     - 85,709
   * - Clock insertion ``clk`` (final, slow corner)
     - 254.3 / 305.5 / 339.8 ps (min / mean / max)
     - 245.8 / 287.8 / 328.8 ps
   * - Port timing, slow corner (block, nominal, from the clock port)
     - ``m_axi_arvalid`` clock-to-output 417.2 ps; ``m_axi_rdata[0]`` setup
       -55.9 ps, hold 118.2 ps
     - ``m_axi_arvalid`` 430.4 ps; ``m_axi_rdata[0]`` setup -36.8 ps, hold
       84.0 ps
   * - Power, IR drop
     - 81.8 mW at full load at TT (sign-off, an estimate); IR drop VDD
       0.94%, VSS 0.86%
     - 61.7 mW; IR drop VDD 1.02%, VSS 0.97% (`Power and IR drop`_)

The release 1.1 figures are from |views run|'s views (``make handoff``: every
view check passed; the Liberty models agree with the block within 5.4, 6.6
and 8.1 ps at the slow, typical and fast corners). Run 23 rebuilt run 22's
database exactly (the same final DEF and netlist).

Hand-off views
==============

``make handoff`` writes the views into ``build/orb/views/`` from the final
database, one OpenROAD session for each corner, and then checks each view.
The GDS stays in ``build/orb/final/``.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - File
     - Content
     - Check (``make handoff``)
   * - ``final/orb_top.gds``
     - routed and filled block merged with the kit's cell layouts; the SRAMs
       are black boxes (outline only, the kit ships no layout for them)
     - read back in KLayout against the database: instances of every master,
       placements of every via, a label with each port's name on its pin's
       metal
   * - ``orb_top.lef``
     - abstract: pins on their edges and layers, supply straps, obstructions
       on M1 to M9 over the block
     - ports and directions against the RTL's port list, edge and layer of
       each pin against the floorplan, VDD and VSS, obstructions, outline
       against the database
   * - ``orb_top.v``
     - final netlist with scan and the clock tree, every cell (fill, taps and
       decaps included)
     - port list against the RTL, instances against the database, Icarus
       elaboration with the kit's cell models (compile only; equivalence is
       sign-off's)
   * - ``orb_top_logic.v``
     - the same without the physical-only cells
     - as for ``orb_top.v``
   * - ``orb_top_pwr.v``
     - every cell with its supply connections, for LVS
     - none beyond the view writer's own
   * - ``orb_top_CORNER.spef``
     - extracted parasitics, for ``slow``, ``typ`` and ``fast`` (one RC
       corner, see `SPEF`_)
     - read by OpenSTA with ``orb_top_logic.v``: every net that has a load
       annotated
   * - ``orb_top_CORNER.lib``
     - timing model, one session for each corner
     - read back by OpenSTA, pins against the RTL, arcs against the block's
       own timing
   * - ``orb_top_MODE.sdc``
     - integration constraints of ``func`` and ``shift``, naming ports and
       clocks only
     - read on the final database without a warning, every port with a budget
   * - ``orb_top_CORNER_clocks.txt``
     - clock arrivals of each corner
     - written by the view session
   * - ``orb_top_CORNER_arcs.rst``
     - model against block, the Liberty check's table
     - written by the Liberty check

Each check prints a line ``check_NAME: PASS`` or ``check_NAME: FAIL`` and
stops ``make handoff`` on a failure. ``make handoff-faults`` runs every check
on bad copies of the views (a port label, an instance and a via taken out of
the GDS; a pin removed, one turned round and one moved to another edge in the
LEF; an unknown cell in the netlist and a port taken out of its header; a net
left out of the SPEF; a pin direction and an arc changed in the Liberty
model; budgets removed, an internal pin named and a port misspelt in the SDC)
and passes only when each check fails and names its fault. The scripts are in
``tools/`` (``check_gds.py``, ``check_lef.py``, ``check_netlist.py``,
``check_spef.tcl``, ``block_timing.tcl``, ``check_liberty.tcl``,
``check_sdc.tcl``); the bad copies are made by
``tests/cases/handoff/break_views.py``.

On run 20's final database (release 1.0) with three threads (``make -j3
handoff THREADS=1``), the three view sessions took about 8.5 minutes together and the
checks about 7 minutes more; the longest checks were the three block timing
sessions of about 3 minutes each. ``make handoff-faults`` took about 4
minutes after the checks. In |views run| (``make -j4 signoff THREADS=8``) the
three view sessions ended two minutes after the final stage.

Pin map
=======

Every signal pin is a rectangle on the block's edge: the AXI4 master on the
north edge on M5 and M7, the AXI4-Stream port on the east edge on M4 and M6,
and the register ring, clocks, resets and scan on the west edge on M6. The
table is generated from the LEF by ``tools/pin_map.py`` (``make pin-map
PIN_MAP_SOURCE="run N's LEF"`` rewrites it); do not edit it by hand.

.. pin map: begin (generated by tools/pin_map.py from run 23's LEF; do not edit)

Outline 295.812 x 197.910 um. Positions are pin centres along the edge, from the
west end of the north edge and from the south end of the east and west edges;
for the supply straps, which run south to north over the block, from its west edge.

======================  ======  ======  ======  =========  =======
Port                    Edge    Layers  Shapes  From (um)  To (um)
======================  ======  ======  ======  =========  =======
``m_axi_araddr[39:0]``  north   M5/M7   40      21.804     52.176
``m_axi_arburst[1:0]``  north   M5/M7   2       52.956     53.776
``m_axi_arcache[3:0]``  north   M5/M7   4       54.540     56.848
``m_axi_arid[3:0]``     north   M5/M7   4       57.660     59.984
``m_axi_arlen[7:0]``    north   M5/M7   8       60.780     66.192
``m_axi_arlock``        north   M5      1       66.972     66.972
``m_axi_arprot[2:0]``   north   M5/M7   3       67.792     69.328
``m_axi_arqos[3:0]``    north   M5/M7   4       70.092     72.464
``m_axi_arready``       north   M5      1       73.212     73.212
``m_axi_arsize[2:0]``   north   M5/M7   3       74.000     75.536
``m_axi_arvalid``       north   M5      1       76.332     76.332
``m_axi_rdata[127:0]``  north   M5/M7   128     77.148     180.624
``m_axi_rid[3:0]``      north   M5/M7   4       181.404    183.824
``m_axi_rlast``         north   M5      1       184.668    184.668
``m_axi_rready``        north   M7      1       185.488    185.488
``m_axi_rresp[1:0]``    north   M5/M7   2       186.300    187.088
``m_axi_rvalid``        north   M5      1       187.932    187.932
``m_axi_awaddr[39:0]``  north   M5/M7   40      198.492    212.560
``m_axi_awburst[1:0]``  north   M5/M7   2       212.940    213.264
``m_axi_awcache[3:0]``  north   M5/M7   4       213.660    214.736
``m_axi_awid[3:0]``     north   M5/M7   4       215.100    216.144
``m_axi_awlen[7:0]``    north   M5/M7   8       216.540    219.024
``m_axi_awlock``        north   M5      1       219.420    219.420
``m_axi_awprot[2:0]``   north   M5/M7   3       219.792    220.496
``m_axi_awqos[3:0]``    north   M5/M7   4       220.860    221.904
``m_axi_awready``       north   M5      1       222.300    222.300
``m_axi_awsize[2:0]``   north   M5/M7   3       222.672    223.376
``m_axi_awvalid``       north   M5      1       223.740    223.740
``m_axi_wdata[127:0]``  north   M5/M7   128     224.080    269.820
``m_axi_wlast``         north   M7      1       270.160    270.160
``m_axi_wready``        north   M5      1       270.540    270.540
``m_axi_wstrb[15:0]``   north   M5/M7   16      270.928    276.300
``m_axi_wvalid``        north   M7      1       276.688    276.688
``m_axi_bid[3:0]``      north   M5/M7   4       277.020    278.096
``m_axi_bready``        north   M5      1       278.460    278.460
``m_axi_bresp[1:0]``    north   M5/M7   2       278.864    279.180
``m_axi_bvalid``        north   M7      1       279.568    279.568
``m_axis_tdata[63:0]``  east    M4/M6   64      2.508      46.544
``m_axis_tlast``        east    M4      1       47.196     47.196
``m_axis_tready``       east    M6      1       47.888     47.888
``m_axis_tvalid``       east    M4      1       48.588     48.588
``ring_clk``            west    M6      1       51.216     51.216
``ring_rst_n``          west    M6      1       53.712     53.712
``ring_in_data[7:0]``   west    M6      8       56.144     73.232
``ring_in_valid``       west    M6      1       75.728     75.728
``ring_out_data[7:0]``  west    M6      8       78.160     95.312
``ring_out_valid``      west    M6      1       97.744     97.744
``clk``                 west    M6      1       100.176    100.176
``rst_n``               west    M6      1       102.608    102.608
``scan_en``             west    M6      1       105.104    105.104
``test_mode``           west    M6      1       107.536    107.536
``scan_in[7:0]``        west    M6      8       109.968    127.120
``scan_out[7:0]``       west    M6      8       129.552    146.640
``VSS``                 straps  M9      14      3.080      283.880
``VDD``                 straps  M9      14      5.080      285.880
======================  ======  ======  ======  =========  =======

.. pin map: end

Layers and supplies
-------------------

Signals inside the block use M1 to M7. The abstract obstructs M1 to M9 over
the whole outline, so you cannot route over the block; reach each pin from
outside its edge on the pin's own layer. ``VDD`` and ``VSS`` are 14 straps
each on M9, 1.6 um wide at a 21.6 um pitch, running the height of the block
(the last rows of the table). Connect your supply to these straps. M8 carries
the block's own mesh under them.

Clocks
======

``clk`` runs at up to 1.0625 GHz (941 ps) and ``ring_clk`` at up to 100 MHz.
The two are asynchronous. Inside the block, requests and acknowledges cross
through two-flop synchronisers, so you need no relation between them. The
specification describes the handshake (section Crossings). A ``PUSH`` or
``STATUS`` is answered after cycles of both clocks, with the response header 7
``ring_clk`` cycles after the request's last byte at 941 ps and 10 ns. Set
your ring master's time-out from the interface description, section Response
time. In scan shift both run at 100 MHz.

Insertion delay is the late arrival of the active clock edge at every
register and SRAM clock pin, from the clock port driven by a ``BUFx4`` with
the 5% late derate, on the final database with its extracted parasitics.
The mean arrival is the one from which the port budgets count: midway between
early and late arrival, over the registers alone (sign-off's
``mean_clock_arrival``).

======  ====================  ============  ====================  ============
Corner  ``clk`` insertion     ``clk``       ``ring_clk``          ``ring_clk``
        min, mean, max        mean arrival  insertion             mean arrival
======  ====================  ============  ====================  ============
slow    245.8, 287.8, 328.8   266.1         162.4, 168.3, 173.3   157.0
typ     185.5, 219.2, 252.0   202.6         118.6, 123.8, 128.5   115.6
fast    154.8, 184.7, 216.1   170.6         96.5, 101.5, 106.3    94.8
======  ====================  ============  ====================  ============

Times are in ps. Source: the views of |views run|'s final database
(``orb_top_CORNER_clocks.txt``, written by ``flow/views.tcl``); at the slow
corner ``tools/measure_clock.tcl`` (``make measure``) reads the same
insertion figures. The 350 ps insertion target of the specification is
met with 21.2 ps to spare at the latest register.

Port budgets count from the mean arrival at the block's registers: an input
has its budget after the clock edge reaches the block's registers on
average, and an output must arrive within its budget before the next such
edge. The budgets assume that the registers on the other side (the NoC port,
the matching engine, the ring neighbours) are clocked at that same time. Your
clock tree must therefore reach the block's ``clk`` pin about 266 ps (slow
corner) ahead of those registers' clock pins, or you must take the
difference out of the outside budget. The same holds for ``ring_clk`` with
157 ps, although the ring's 4 ns budget leaves ample room.

Port budgets
------------

=====================================  ===============  ================  ====================
Ports                                  Clock            Outside, func     Outside, shift
=====================================  ===============  ================  ====================
``m_axi_*``                            ``clk``          470 ps            470 ps
``m_axis_*``                           ``clk``          330 ps            330 ps
``ring_in_*``, ``ring_out_*``          ``ring_clk``     4 ns              4 ns
``scan_in[6:0]``, ``scan_out[6:0]``    ``clk``          376 ps            4 ns
``scan_in[7]``, ``scan_out[7]``        ``ring_clk``     4 ns              4 ns
``rst_n``                              asynchronous     941 ps to the     4 ns, no hold
                                                        synchroniser, no
                                                        hold
``ring_rst_n``                         asynchronous     4 ns, no hold     4 ns, no hold
``scan_en``, ``test_mode``             static           tied low          held high
=====================================  ===============  ================  ====================

Each budget is the largest delay outside the block on that side, counted as
above, with the hold side at 0 ps. The budgets assume a ``BUFx4`` or
stronger driver at each input and at most 10 fF on each port, which the SDC
states as ``set_driving_cell`` and ``set_load``. Every AXI4 and AXI4-Stream
output comes straight from a register; ``m_axis_tready`` feeds a skid
buffer.

Constraints
-----------

``orb_top_func.sdc`` and ``orb_top_shift.sdc`` are written by
``tools/write_port_sdc.py`` from the templates ``flow/integration_func.sdc``
and ``flow/integration_shift.sdc``, with the mean arrivals of every corner
filled in. They name the block's ports and clocks only. Each budget is given
against a virtual clock (``clk_at_registers``, ``ring_clk_at_registers``)
whose latency is the mean arrival of the table above; set the Tcl variable
``orb_corner`` to ``slow``, ``typ`` or ``fast`` before you read the file
(``slow`` by default). The files carry the specification's clock
uncertainties and the crossing bounds, but no OCV derates: set your own. The
flow's own SDC, which names a register clock pin for each budget, is not
handed off.

Timing models
=============

Each ``orb_top_CORNER.lib`` is written by ``write_timing_model`` in a session
with only that corner's libraries loaded, from the functional constraints
without their input drivers (a driver would be counted into every arc). The
SRAMs are read at every corner with their single typical view.

Use the models as follows:

* Time them with propagated clocks. The model carries the block's clock
  insertion as clock tree path arcs on ``clk`` and ``ring_clk``; with ideal
  clocks OpenSTA shortens every clock-to-output arc by it.
* The arcs are nominal: no OCV derate and no clock uncertainty. Your own
  derates and uncertainty apply to them as to any cell. The block's 10%
  derate on its typical-only SRAMs is not in the model either.
* Each output has one clock-to-output arc, the late one. At the top the
  model therefore gives each output's early arrival 3 to 26 ps later than the
  block's own earliest path (table below), which is optimistic for hold on
  paths that start at the block's outputs: keep that margin in your hold
  repair.
* ``VDD`` and ``VSS`` appear as plain input pins without any arc. Leave them
  out of your timing netlist's connections.

The Liberty check compares each model, timed in a wrapper, with the block's
own timing at that corner (the final database, that corner's SPEF, the same
constraints) for eight ports. In |views run|'s views:

======  =====================  ================  =====================
Corner  Late clock-to-output   Setup and hold    Early clock-to-output
======  =====================  ================  =====================
slow    -5.4 to -0.5 ps        within 0.1 ps     +8.1 to +26.0 ps
typ     -6.6 to -0.4 ps        within 0.1 ps     +5.2 to +20.7 ps
fast    -8.1 to -0.5 ps        within 0.1 ps     +3.1 to +17.4 ps
======  =====================  ================  =====================

Each figure is the model less the block, over the eight ports. The check
passes when the late clock-to-output, setup and hold arcs agree within
10 ps. ``orb_top_CORNER_arcs.rst`` gives the figures port by port,
with the block's figures under its 5% derates and clock uncertainty beside
them. For example, at the slow corner ``m_axi_arvalid`` leaves 429.3 ps after
the clock edge at the ``clk`` pin in the model (block 430.4 ps, 452.0 ps with
derates), and ``m_axi_rdata[0]`` has a setup of -36.8 ps and a hold of
84.0 ps after the edge at the pin.

SPEF
----

The platform's extraction rules hold one RC corner, so the three SPEF files
are the same extraction; the corners differ by their cells alone. 27
drivers have no D_NET in |views run|'s views: the unread inputs
``m_axi_bid`` and ``m_axi_rid[3:1]``, 18 SRAM read-data bits that nothing
reads and two cell outputs whose nets nothing reads. None of these nets has a
load or a wire, and every net with a load is annotated
(``tools/check_spef.tcl`` in ``make handoff``).

Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the ring node and its
registers. Both are active low, asserted asynchronously and released through
a two-flop synchroniser in their own domain, so each domain leaves reset two
edges of its own clock after its reset input rises. You need not synchronise
either one.

* Hold ``rst_n`` low for at least 8 ``clk`` cycles, so that every register
  behind a closed clock gate sees the reset.
* Reset the NoC port (the AXI4 slave) and the record sink (the AXI4-Stream
  slave) with ``rst_n``. From the first ``clk`` edge at which ``rst_n`` is low
  until the core leaves reset, every AXI4 and AXI4-Stream valid and ready
  output is low, so no port accepts a transfer. ``m_axi_rready`` and
  ``m_axi_bready`` rise at the first ``clk`` edge after the core leaves reset
  (the third after ``rst_n`` rises). A record cut by ``rst_n`` is not
  finished.
* ``rst_n`` alone drops the frame in progress and the queued frames. The ring
  registers keep their values. A ``PUSH`` or ``STATUS`` whose last byte
  reaches the block while the core's ready flag is low, from the first
  ``clk`` edge at which ``rst_n`` is low to the third after it rises, is
  answered CORE_RESET. A CORE_RESET answer leaves no record of its frame. The
  interface description gives the exact window (section Resets).
* Reset every node of the register ring and the ring master together with
  ``ring_rst_n``, since ring packets carry no delimiter. ``ring_rst_n`` alone
  keeps the core's queue: every queued frame is finished with the settings
  pushed with it.

Memory
======

* The scratch area holds pyramid levels 1 to 7 and needs about 2.12 times the
  frame (2,168,768 bytes at 1280x800). It must not overlap a frame that is
  queued or in progress.
* A frame must stay in memory until its frame-end record has been taken at
  the AXI4-Stream port, since the back end reads the tiles of level 0 from it.
* The block issues INCR bursts of 16-byte beats that never cross a 256-byte
  boundary, with IDs 0 and 1 on reads and ID 0 on writes. It keeps
  ``m_axi_rready`` and ``m_axi_bready`` high from the third ``clk`` edge after
  ``rst_n`` rises until the next reset.

Scan and test mode
==================

Every flop but those of the synchronisers is on one of eight scan chains,
stitched by location after placement. Each chain holds the flops of one
clock domain. From |views run|'s scan stage (``scan/chains.json``):

=====  ============  ===============  ================  ======  ==========
Chain  Clock         Input            Output            Flops   Output
=====  ============  ===============  ================  ======  ==========
0      ``clk``       ``scan_in[0]``   ``scan_out[0]``   2,169   inverted
1      ``clk``       ``scan_in[1]``   ``scan_out[1]``   2,169   inverted
2      ``clk``       ``scan_in[2]``   ``scan_out[2]``   2,170   as shifted
3      ``clk``       ``scan_in[3]``   ``scan_out[3]``   2,169   inverted
4      ``clk``       ``scan_in[4]``   ``scan_out[4]``   2,170   as shifted
5      ``clk``       ``scan_in[5]``   ``scan_out[5]``   2,169   inverted
6      ``clk``       ``scan_in[6]``   ``scan_out[6]``   2,170   as shifted
7      ``ring_clk``  ``scan_in[7]``   ``scan_out[7]``   540     as shifted
=====  ============  ===============  ================  ======  ==========

The scan flop (``SDFH``) has an inverting output only, so every link inverts:
a chain of odd length returns its input inverted. The 10 synchroniser flops
and the 4 reset synchroniser flops are not scanned.

In use, tie ``scan_en`` and ``test_mode`` low. To shift:

#. Hold ``rst_n`` and ``ring_rst_n`` high and set ``test_mode`` high. Test
   mode bypasses the reset synchronisers, so the resets reach every register
   directly and must stay released.
#. Set ``scan_en`` high. Every flop then takes its scan input, and every
   clock gate passes the clock.
#. Run ``clk`` and ``ring_clk`` at 100 MHz (10 ns), the shift mode's period.
   Drive each ``scan_in`` on the falling edge of its chain's clock and read
   each ``scan_out`` on the same edge. A bit appears at the output after as
   many clock cycles as its chain has flops.

The shift mode's budgets (4 ns outside on every scan pin) are in
``orb_top_shift.sdc``. The project's flush test (``make scan-test``, on
|views run|'s final netlist) shifted a sequence through every chain in this way
with no mismatch. Capture cycles, ATPG patterns and stuck-at coverage have
not been run.

Power and IR drop
=================

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Figure
     - Value
     - Source
   * - Full load
     - 61.68 mW at the typical corner over the workload's sustained
       window (4,053.8 to 258,793 ns of the bench's ``workload`` run), SRAMs
       at the requirements' 2 mW a macro and 3 mW a 2048x39 macro
     - |views run|, sign-off power check
   * - Idle, standard cells
     - 1.345 mW at the typical corner over the bench's ``idle`` run (6,806.7
       to 25,626.7 ns: clock running, no frame queued)
     - |views run|, ``tools/measure_power.py``
   * - Full load, standard cells
     - 23.17 mW at the typical corner over the same sustained window
     - |views run|, ``tools/measure_power.py``
   * - Static IR drop
     - VDD 1.02%, VSS 0.97% (limit 3% per rail), fed at the block's M9 straps
     - |views run|, sign-off ir check

The figures are from the final netlist with its routed SPEF. The sign-off
figure and the two standard-cell figures come from different scripts and
are not meant to be added up: use the first for your supply budget at full
load and the other two for the ratio of idle to full load (5.81%). Power has
not been read at the slow corner, where leakage is several times higher.

The IR drop is the block's own, with every point of its M9 straps held at
the supply. Your drop up to those straps adds to it, so with the
specification's 3% per rail you have 1.98% on VDD and 2.03% on VSS left for
the levels above the block.

SRAM models
===========

The ten SRAMs are the kit's ``fakeram`` macros. Their Liberty has a typical
view only, which is read at every corner with a 10% derate inside the block,
and the kit ships no layout for them: the GDS has their outline alone, so
your DRC and LVS see them as black boxes. Every figure that rests on the
SRAMs is therefore an estimate: their timing at the slow and fast corners,
the SRAM part of the power (the requirements' 2 to 3 mW a macro), and the
block's DRC and LVS inside their outlines.

What is not signed off
======================

|views run|'s sign-off run ended with ``SIGNOFF PASS`` (28 checks passed), and
the project's own checks of the same database passed: clock insertion
(328.8 ps at the latest sink against 350 ps), area and SLVT share, the
idle-to-full-load power ratio, the four-state test, the scan shift test and
the floorplan check. One target of the specification is open, release
1.1's synthesized-cell count (85,709 against at most 80,000); it bears on
the block's size, not on the views. What
rests on estimates is listed under `SRAM models`_: the SRAMs' timing at the
slow and fast corners, their part of the power, and the block's DRC and LVS
inside their outlines. The sign-off DRC draws 120 of the block's 600
windows.

The hand-off checks do not prove the views equivalent to the RTL; that is
sign-off's equivalence check, which passed in |views run|'s sign-off run.
