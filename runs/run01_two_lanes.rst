===============================================
Run 1: first synthesis and placement, two lanes
===============================================

The first full-size run took the RTL with two detector lanes through
synthesis, floorplan, power grid and placement (``make place``). The RTL was
the working state of about 23:25 on 2026-12-19, before the front-end stage
splits; the run did not record its commit.

Figures
=======

==============================  ==========================
Synthesized cells               184,424 (about 12,200 buffers)
Flops                           25,295
Cell and macro area             40,452 um2 (macros 17,610)
Core                            345.1 x 230.0 um, 54.0%
Placed worst setup slack        -113.7 ps (func, slow corner)
Placed total negative slack     -41.1 ns
==============================  ==========================

The synthesis report gave the largest units as the level-reader buffer
(21,423 cells, 32 beats of 128 bits), the Gaussian (20,602), each lane
(19,723), the tile read buffer (10,347) and BRIEF (10,787).

Diagnosis
=========

The worst paths ran from the line-buffer word registers through the
resampler's vertical multiply-add, and through the lanes' FAST arc maxima,
both over 1 ns of logic in one stage:

.. code-block:: text

   Startpoint: u_frontend/u_linebuf/u_column.g_bank[1].bank_q[49]$_DFF_P_
   Endpoint: u_frontend/u_resample/u_vertical.q_o[15]$_DFF_P_
   ...
                             1018.8   data arrival time
                             -124.8   slack (VIOLATED)

The cell count was 3.7 times the 50,000 of the requirements' estimate and
over the 150,000 logic cells that the size check allows.

Fix
===

* One detector lane: the workload run sustains 0.91 pixel a cycle
  (0.97 Gpixel/s) against 0.76 Gpixel/s, and a lane is 19,700 cells.
* The tile read buffer removed, since the tile fetch takes every beat as it
  arrives.
* FAST, the resampler and the Harris products split over more stages.
