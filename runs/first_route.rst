.. ======================================================================
.. first_route.rst
.. First clock tree, routing and GDS
.. ======================================================================

==================================
First Clock Tree, Route and GDS
==================================

1. Input
========

This pass started from the scan-stitched placement of the RTL before the
macro clock gates were closed in shift (the state between runs F and G of
the placement record), so its netlist is one step older than commit
59e242c. It ran the stages directly at four threads, eight for detailed
routing, and its figures are estimates for the current RTL.

2. Clock Tree
=============

OpenROAD's own tree gave 3.32 ns of insertion with buffers every 200 um and
3.17 ns at 400 um, because it moved the four group muxes to the middle of
their trees. cts.tcl keeps the muxes at the corner, driven straight from the
clk pin, runs each group's trunk north along the west corridor and east
along the middle channel with a buf_16 every 400 um on a double-width,
double-spacing Metal4 and Metal5 rule, and moves the memory clock gates up
their paths for the macro lead. The figures at the slow corner with
estimated wires are listed below.

================================  =============  ===============  =========
Figure                            After repair   Target           State
================================  =============  ===============  =========
Insertion from the corner pin     2.880 ns       at most 3.0 ns   met
Skew, macro pins included         0.527 ns       at most 0.6 ns   met
Register spread, four groups      0.374 ns       at most 0.35 ns  missed
Spread of group means             0.043 ns       at most 0.1 ns   met
Macro clock lead                  0.194-0.327    0.25-0.30 ns     missed
================================  =============  ===============  =========

Repair after the tree removed 184 chained buffers left by placement repair,
held slews to 0.8 ns, gave each tie load its own cell, and added 331 hold
buffers with a 0.08 ns margin. With estimated wires the setup slack was
-0.540 ns at slow and +2.033 ns at fast, and hold +0.093 ns and +0.071 ns.

3. Route and GDS
================

The results of the routing stages are listed below.

================================  ==========================================
Figure                            Value
================================  ==========================================
Global route overflow             0 (Metal2 29%, Metal3 28%, Metal4 18%,
                                  Metal5 12%)
Antennas after global route       313 repaired to 0 (222 diodes, 52 jumpers)
Detailed route                    5.66 m of wire, 577,529 vias, 1 violation
Antennas after detailed route     37 nets, 38 pins
Setup, extracted                  +1.070 ns slow, +2.323 ns fast
Hold, extracted                   -0.558 ns slow, -0.227 ns fast,
                                  total -181 ns
Stage times                       tree 201 s, tree repair 570 s, global
                                  route 622 s, detailed route 1,454 s,
                                  final 44 s, GDS 12 s
================================  ==========================================

The remaining violation is a Metal2 short between clk and VSS at (21.4,
0.15) um beside the clk pin. The hold misses lie on u_state.u_ram/B_DIN at
slow and u_coef.u_ram/A_DIN at fast, where the macro lead of 0.19 to 0.33
ns and the routed wires no longer leave the margin that repair assumed.
Twenty-two clock buffers at the roots of gated branches and on jtag_tck
drive 16 loads against the kit's limit of 8, and the A_BIST_EN net, held by
case analysis, was left at 12 ns of slew. The shift, capture and bist modes,
the stagger and the clock figures on the routed database were not measured.
runs/routed.png shows the routed layout.

4. Sign-off Groups on the Routed Database
=========================================

``signoff run --only placement,macros,grid,routing,antenna,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` was run on
this routed database with its own extraction. Its results are listed
below. Its setup figure differs from the flow's own extraction by about
2 ns, and the sign-off figure is the one that counts.

==================  =======  ==================================================
Check               Result   Figure
==================  =======  ==================================================
placement           pass     3 of 3
macros              pass     15 of 15
grid                pass     7 of 7
corners             pass     18 of 18
sdc                 pass     47 of 47
constrained         pass     33 of 33
exceptions          pass     3 of 3
routing             fail     1 short, VSS to clk on Metal2 at (21.58, 0.05) um
antenna             fail     37 nets, worst ratio 515 on Metal3
parasitics          fail     12 clock delay nets without parasitics
slack               fail     setup -0.956 ns (Hadamard to out_tx overflow flag,
                             246 endpoints), hold -0.119 ns fast (69 endpoints)
clocks              fail     clock pin slew 155 ps at typical on one register
electrical          fail     A_BIST_EN slew 12.75 ns, A_DOUT loads up to 101 fF,
                             fanout 16 on 22 clock buffers
==================  =======  ==================================================
