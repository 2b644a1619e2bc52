===============================================
Run 3: front-end stages split, tile buffer gone
===============================================

Run 3 took commit 08aa9f2 through placement with ``make place THREADS=8``.
Against run 2 the RTL had the front-end stages split for 941 ps (FAST, Harris,
resampler), the tile read buffer removed, and the orientation and BRIEF made
smaller.

Figures
=======

==============================  ==========================
Synthesized cells               138,663
Cell and macro area             34,924 um2
Core                            320.76 x 213.84 um (68,591 um2), 53.93%
Placed worst setup slack        +4.1 ps (func, slow corner, ideal clocks)
Placed total negative slack     0 ps
Stall path slack                +133.8 ps
Line-buffer word path slack     +582.0 ps
==============================  ==========================

The worst endpoints moved from the resampler to the orientation unit's
weighted sums:

.. code-block:: text

   u_backend.u_orient/part_weighted_q[12]$_DFFE_PP_/D  903.7  899.6    4.1 (MET)
   u_backend.u_orient/part_weighted_q[11]$_DFFE_PP_/D  894.6  889.6    5.0 (MET)

The stall path's worst endpoint is a level-reader buffer register, reached
from ``u_axi_wr/wr_stall`` through the pixel take. Placement runs no timing
repair, so these figures are before repair. The layout picture of the README
is this run's.
