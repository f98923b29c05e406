.. ======================================================================
.. scan_and_trial_tree.rst
.. Scan stitching and the trial clock tree
.. ======================================================================

===============================
Scan Chains and the Trial Tree
===============================

1. Scan Groups and Chains
=========================

The first count of scan flip-flops per group on the placed design gave
2,072, 572, 572 and 3,618 for groups 0 to 3. With sixteen chains of about
427 flip-flops, groups 1 and 2 held 1.34 chains each, so no equal split
existed (design review R4). The state RAM wrapper moved to group 0 and the
two west bank interfaces (banks 0 and 4) to group 3, which gave 2,159, 429,
429 and 3,817, that is 5, 1, 1 and 9 chains. These two counts were worked
out from the first count and never taken from the stitched database, which
holds 2,160, 429, 429 and 3,871 (doc/scan_groups.rst, from run 19).

The stitching stage orders each group's flip-flops by location after global
placement, keeps synchronizer stages together and away from chain ends, and
gives the 608 read capture registers SCE on test_mode. check_chains.tcl
passed on the stitched database, and the lengths are listed below.

=========================  =====================================
Figure                     Value
=========================  =====================================
Chains                     16, each inside one group
Lengths                    429 to 432 flip-flops, 0.70% spread
Scan flip-flops in chains  6,889 of 6,889
Capture registers on SCE   608 of 608 driven by test_mode
Chain wire                 about 290 mm, longest link 1.08 mm
=========================  =====================================

scan_shift.sh wrote the netlist of the stitched, placed database and
shifted a pattern through all sixteen chains in Verilator with the four
shift clocks 2.5 ns apart (zero-delay cells). It passed with every bit in
place after 1,296 shift cycles. It failed on a copy of the netlist with one
SCD tied low (chain 9, 451 of 873 bits wrong), and check_chains.tcl failed
on copies with a chain end moved to a synchronizer's first stage and with
two chains swapped between groups.

The first shift simulation showed that the macros were clocked during
shift, because their clock gates took scan_en on SCE while their enable
registers held shift data. The macro clock gates now take the enable with
scan_en low and no test enable, so the memories are idle in shift.

2. Trial Clock Tree
===================

A trial tree was built on the placed floorplan with the tree builder's
defaults for IHP (cluster size 8), before any trunk corridor or useful skew
was applied. It was measured at the slow corner with estimated wires by
clock_report.tcl. The figures are listed below against the targets.

================================  ===============  ================  =======
Figure                            Trial            Target            State
================================  ===============  ================  =======
Insertion from the corner pin     3.168 ns         at most 3.0 ns    missed
Skew over all sinks               0.831 ns         at most 0.6 ns    missed
Register spread, four groups      0.633 ns         at most 0.35 ns   missed
Spread of group means             0.052 ns         at most 0.1 ns    met
Macro clock lead                  0.190-0.327 ns   0.25-0.30 ns      missed
================================  ===============  ================  =======

Register arrivals lie between 2.535 and 2.791 ns, except in group 3, whose
latest register is at 3.168 ns. The group means lie between 2.683 and 2.735
ns. The plan's estimate of about 3.3 ns without corridors holds, and the
reserved trunk corridors, gates at the taps and the macro lead by buffers on
the macro clock branches are the next steps (design review R5 to R7). After
the tree the hold slack was met at both corners with repair (0.135 ns slow,
0.075 ns fast), on the netlist before the return-path change.
