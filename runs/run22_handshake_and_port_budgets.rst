=======================================================================
Run 22: ring handshake, STATUS and the port budgets' reference register
=======================================================================

Run 22 builds the ring handshake and STATUS mends (commits 01b6355 and
909ee9e) and the flow's new order of parasitics and constraints (fdbc1d7 and
705ecb6) from synthesis on, with the build folder emptied before the first
attempt, in one command, ``make -k -j4 signoff THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record``. Two attempts were stopped and the run started again
from the stage that changed:

#. 19:11 UTC on 23 December 2026, commit fdbc1d7. Stopped in global route:
   the clock tree stage had repaired against a tree without wires (below).
#. 20:04, commit 705ecb6, from the clock tree stage. Stopped in the clock
   tree stage: the refusal of 01b6355 rewrote the answer holding registers
   (below), so the RTL changed again.
#. 20:19, commit 909ee9e, from synthesis. This is run 22. Its sign-off run
   read the configuration of commit 4a4e016, which changes no stage's input
   (documents, unit benches, ``signoff/orb.toml`` and ``signoff/pending``).

Stage ends: synthesis 20:24, floorplan 20:24, power grid 20:26, placement
20:30, scan 20:31, clock tree 20:41, global route 21:01, detailed route 21:36,
ECO 22:15, V1 repair 22:35, final 22:38.

The answer of a request refused after a core reset
===================================================

The first mend (01b6355) refused a request that was already high when the
core left reset by loading CORE_RESET into the answer holding registers and
raising the acknowledge. A scratch simulation of ``orb_top`` (outside the
repository) found that after a command taken just before a short core reset,
the ring node may still read those registers for the earlier acknowledge,
which its synchroniser still shows, while the refusal rewrites them: 223 of
1,500 resets of 8 to 11 ``clk`` cycles at 941 ps loaded them within a
``ring_clk`` cycle of the node's read, 20 ps before it at the closest. In
silicon such a read can mix the two answers. Commit 909ee9e gives the refusal
a flag of its own (``core_refuse``, through its own ``orb_sync``), and the
holding registers are loaded only by a taken command. The same scratch
simulation on 909ee9e at 941 ps and 10 ns: register accesses answered 3
``ring_clk`` cycles after the last byte, ``PUSH`` and ``STATUS`` 7 with the
core out of reset and 4 with it in reset, the latest answer after a short
reset 55.4 ns after ``rst_n`` rose (bound 55.6 ns), and no frame kept
against its answer. Its count of reloads keys on the refusal and no longer
counts a change of the registers.

Constraints after the parasitics
================================

``at_mean_arrival`` picks the port budgets' reference register from the clock
arrivals at the moment the constraints are read. Run 21's ECO and final
stages read them before their parasitics (issue on the ring handshake, part
3). Commit fdbc1d7 reads them after the parasitics in the clock tree, global
route, ECO and final stages.

In the clock tree stage that order first gave a tree without wires. The
stage reads its constraints with ideal clocks, and an estimate made with
ideal clocks leaves the clock nets without parasitics. Trials on the clock
tree database of the first attempt (one session each, both corners, fast
corner hold):

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold
     - ``tile_r_data[85]`` (read-data port)
     - ``row_addr_q[15]`` scan input
   * - constraints after an estimate with ideal clocks (fdbc1d7)
     - +6.0 ps
     - +11.7 ps
     - +22.1 ps (clock 112.3 / 114.1 ps)
   * - the same, estimated again afterwards (the stage's own report)
     - -34.8 ps
     - -23.3 ps
     - -34.8 ps (clock 149.0 / 208.3 ps)
   * - estimate's SPEF, then the constraints, in the sign-off's order
     - -34.8 ps
     - -27.9 ps
     - -34.8 ps
   * - clocks propagated, estimate, then the constraints (705ecb6)
     - -34.8 ps
     - -27.9 ps
     - -34.8 ps
   * - constraints, then estimate and the SPEF (run 21's order)
     - -34.8 ps
     - -23.3 ps
     - -34.8 ps

Commit 705ecb6 propagates the clocks before each stage's estimate. The last
two rows differ only on the port paths, by the reference register: 4.6 ps on
this path.

Figures by stage
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 85,709 standard cells, 15,740 flops (``tools/measure_synth.py``:
       over the 80,000 target)
   * - floorplan
     - core 293.652 x 195.750 um, die 295.812 x 197.910 um (58,544.2 um2),
       utilization 53.85%
   * - placement
     - density 0.559 (free utilization 0.359); HPWL 401,474 um; worst slack
       +10.0 ps
   * - clock tree
     - latest clock pin 339.1 ps (placement estimates); 1,763 hold buffers
       (137 driving only scan inputs); setup +12.1 ps, hold +9.0 ps
   * - global route
     - 0 congested cells, 753,102 um; 251 hold buffers (47 scan-only);
       setup +10.7 ps, hold +8.9 ps
   * - detailed route
     - 0 violations, 594,081 um of wire, 964,823 vias
   * - ECO (extracted parasitics, constraints read after them)
     - before repair setup +30.5 ps, hold +3.5 ps; 18 buffers, 7 of them for
       hold (2 scan-only); after repair setup +36.2 ps, hold +6.1 ps; 0
       router markers
   * - V1 repair
     - 1 router V1 pair under 23 nm before repair, 1 net routed again
   * - final
     - setup +28.2 ps (an AXI read buffer gate enable), hold +4.1 ps, TNS 0;
       reference registers within 0.1 ps of the mean arrival at both
       corners (``clk``: 266.1 ps slow, 170.5 ps fast)

Hold buffers by stage (``tools/count_hold_buffers.tcl``)::

    stage     present    scan_only      new     new_scan
    cts          1763          137     1763          137
    grt          2014          184      251           47
    eco          2021          186        7            2

Sign-off
========

The sign-off run inside ``make signoff`` (``-j 8 --record``, configuration of
4a4e016, run from a second checkout whose parent folder holds no locked
files, so ``lock`` was not applicable there) gave ``SIGNOFF FAIL orb (not
signed off): 25 passed; failed: crossings, slack, record``, all three on the
configuration:

* crossings: ``u_seq.u_port.settle_q[0]`` (``clk``) to
  ``u_ring_node.u_sync_ready.meta_q`` (``ring_clk``) had no entry. The ready
  flag is now the first settle register, which the netlist keeps under
  that name, and the synchroniser entry named ``core_ready``.
* slack: ``nothing fails under the pending row orb:slack:hold/func/TT`` and
  ``/FF``: hold passes at every corner.
* record: ``nothing fails under the pending row orb:record``; the run wrote
  its 22 figures to that checkout's ``runs/signoff.csv`` without comparing.

Commit d13e817 names the register in the synchroniser entry and removes the
two hold rows and the record row. A sign-off run of d13e817 in the main
checkout on run 22's database (``signoff run signoff/orb.toml -j 6 --record
--out build/orb/signoff/release``, 22:57 UTC) gave::

    SIGNOFF PASS orb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 22 figures to ``runs/signoff.csv``. Port skew 27.3 ps (SS),
clock-pin slew 53.7 ps at TT, power 61.68 mW at TT (an estimate, the SRAMs
having typical-only models), IR drop VDD 1.02% and VSS 0.97%. The same four
mutants survive as on 97093ed.

Sign-off timing (``build/orb/signoff/release/timing``), worst slack in ps:

====== ====== ====== ====== ====== ====== ======
Mode   Setup                Hold
------ -------------------- --------------------
\      SS     TT     FF     SS     TT     FF
====== ====== ====== ====== ====== ====== ======
func   +28.2  +203.2 +268.7 +27.4  +14.9  +4.1
shift  +504.9 +634.9 +708.0 +27.4  +14.9  +4.1
====== ====== ====== ====== ====== ====== ======

The worst setup path runs from the core reset synchroniser
(``u_rst_sync.sync_q``) to the enable of a level read buffer entry's clock
gate (every gate enable includes the synchronised reset); the worst hold
endpoint is ``u_seq/u_level_reg.g_bank[2].bank_q[2]``.

Run 21's hold miss
==================

Run 21's sign-off measured -17.5 ps at FF and -8.7 ps at TT on
``m_axi_rdata[2]`` to ``u_axi_rd.tile_r_data[2]``, where its final stage
read +4.0 ps. Run 22's final stage reads setup +28.2 ps and hold +4.1 ps,
and the sign-off the same figures at SS and FF, so nothing of the
difference remains. Its cause was the reference register of the port
budgets: the flow chose it before the parasitics existed, and on run 22's
clock tree database the two orders differ by 4.6 ps on one read-data path
(table above). The ECO and the global route stage now repair these port
paths against the register that the sign-off takes; the final stage reads
the reference registers within 0.1 ps of the mean arrival at both corners.

Own checks
==========

* ``make measure``: die 295.812 x 197.910 um, utilization 54.74%, 87,789
  cells (fill and taps aside), SLVT 19.85% of cells (limit 28%); ``clk``
  insertion 245.8 / 287.8 / 328.8 ps (min / mean / max), register skew
  83.0 ps, SRAM pins 250.3 to 284.4 ps, 21.2 ps under 350 ps; ``ring_clk``
  162.4 / 168.3 / 173.3 ps. Budget lines (``tools/clock_budget.tcl``): a
  tap at 72.1 ps against 62 and a sequencer queue-entry sink at 65.2 ps
  against 40 exceed their lines; the latest sink is within the 335 ps
  budget. Standard-cell power at TT: 23.17 mW at full load, 1.345 mW idle, ratio
  5.81% (limit 15%). ``tools/measure_synth.py``
  fails: 85,709 synthesized cells against 80,000 (pending).
* Scan shift test on the final netlist: 0 mismatches on all eight chains
  (2,169 or 2,170 flops on ``clk``, 540 on ``ring_clk``).
* Four-state test: ``FOURSTATE PASS`` on the RTL and on the final netlist.
* Hand-off view checks: every one passes; the Liberty models are within 5.4,
  6.6 and 8.1 ps of the block at the slow, typical and fast corners.
* Unit benches (``make -C tests/units/infra check`` on 6d543be): the ring
  bench's core reset sweep (9,950 cases at clk 941 ps, 13.7 ns and 37 ns),
  the sequencer's STATUS sweep and pop check, and their planted faults
  (``ring_fault``, ``seq_fault``, ``pop_fault``) pass.

Not checked
===========

* The ring sweep tells the old handshake from the mended one only at clk
  941 ps; at 13.7 ns and 37 ns neither the old RTL nor the planted fault
  fails it, since a core on a clock slower than ``ring_clk`` cannot leave
  reset and take the request before the node withdraws it.
* No bench reads the answer holding registers while a refusal is raised;
  the mixed read that 909ee9e removes is a hardware effect that simulation
  does not show.
* The response times in the interface description were measured in a
  scratch simulation (not in the repository), at 941 ps on 909ee9e and at
  23.3 ns and 47 ns on 01b6355 only.
* In the RTL check, 2,124 of 48,772 compare points rest on random cycles,
  and the check notes that about 2,000 of them behind the retimed registers
  (``m_axi_rready`` and the list RAM inputs among them) never changed in
  those cycles.
