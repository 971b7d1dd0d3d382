.. ============================================================================
.. r01_first_synthesis.rst: first synthesis and the choice of LANES
.. ============================================================================

r01: First Synthesis and the Choice of LANES
============================================

The complete RTL was synthesized at the SS corner (0.63 V, 100 C) with RVT
and LVT cells, registers kept, at the planned size ``LANES`` = 8. The run
was made on the RTL of commit ``e03dcb0`` with the flow's synthesis stage
(``make synth``).

The figures from the synthesis report are listed below.

=============================  ==============
Figure                         Value
=============================  ==============
Cells, macros included         44,939
Registers                      12,595
Area, macros included          20,665 um2
Macro area                     14,045 um2
Standard-cell area             6,620 um2
=============================  ==============

Placement, taps, port buffers, the scan swap and repair bring the count
toward 50,000 before the clock tree and hold repair are added. A smaller
``LANES`` only removes cells (fewer rotator lanes and reduction inputs), and
``LANES`` cannot exceed 8, so ``LANES`` = 8 is the value in its range that
brings the count nearest to 50,000. It is fixed at 8, and the throughput goal
stays at 7.9 records per cycle.

The timing estimate before layout missed by about 290 ps on the path from
the ``sample_ready`` input to the output queue head, and by about 60 ps on
the segment lookup from S0 to S1. Both are RTL structure and go back to the
RTL (see r02).
