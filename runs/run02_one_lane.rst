==========================
Run 2: one lane, placement
==========================

The second run took the RTL with one detector lane through placement. The RTL
was the working state of about 00:30 on 2026-12-20, after the FAST stage split
and before the resampler and Harris splits; the run did not record its commit.

Figures
=======

==============================  ==========================
Synthesized cells               157,471 (about 11,800 buffers)
Flops                           24,477
Cell and macro area             37,458 um2
Core                            332.5 x 221.7 um, 53.98%
Placed cells                    152,513, 51% utilization
Placed worst setup slack        -35.4 ps (func, slow corner)
Placed total negative slack     -306.5 ps
Stall path slack                +129.5 ps
Line-buffer word path slack     +537.1 ps
SLVT share                      19.0%
``make early``                  SIGNOFF PARTIAL, 5 of 5 checks passed
==============================  ==========================

The three worst endpoints were all in the resampler's vertical step
(``u_frontend/u_resample/u_vertical.q_o``). Placement runs no timing repair,
so these figures are before repair.

Result
======

The placed slack is within the 47 ps (5% of the period) that the trial
netlist allows. The resampler path was split a stage earlier in the next
RTL.
