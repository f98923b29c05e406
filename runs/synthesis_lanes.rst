.. ======================================================================
.. synthesis_lanes.rst
.. First synthesis and the choice of LANES
.. ======================================================================

============================
First Synthesis and LANES
============================

1. Runs
=======

The full-size RTL was synthesized by the flow (ORFS Yosys with slang, slow
corner, Booth multipliers) at both allowed lane counts. ABC maps for delay
and buffers every net before any wire exists, and the floorplan stage
removes those buffers before it sizes the outline, so both counts are given.

The counts are listed below.

=====================================  =============  =============
Figure                                 LANES = 2      LANES = 3
=====================================  =============  =============
RTL                                    cdccd1a        before ca0c75e
Cells from Yosys                       119,519        141,530
ABC buffers among them                 62,446         73,844
Cells after buffer removal             57,029         67,634
Flip-flops                             6,908          7,587
Standard-cell area, buffers removed    0.886 mm2      1.023 mm2
Core at 52% utilization, 1.3:1         3656 x 2812    3703 x 2850
=====================================  =============  =============

The LANES = 3 netlist was taken from the RTL before its last schedule and
return-path edits, which change the lane count's cost by a few hundred
cells at most. It was not synthesized again.

2. Decision
===========

LANES is set to 2, the value whose count is nearer 31,000 (design review
R11). Both counts lie well above the plan's estimate of 31,000 cells. The
excess comes from the per-slot input storage and queue of ain_rx (about
4,000 cells and 1,300 flip-flops), the split 32 x 32 multipliers, the
Lagrange arithmetic of the address unit, and the 39-bit Hadamard network.
The LANES = 2 count stays under the locked ceiling of 62,000 cells, and the
bench confirms that the third lane would carry work (its slot-samples pass
every run with the coefficient port busy for 128 cycles).
