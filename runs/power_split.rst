.. ======================================================================
.. power_split.rst
.. Power split of release 1.1 from its sign-off run
.. ======================================================================

=============================
Power Split of Release 1.1
=============================

1. Source
=========

The split comes from run 30's sign-off of release 1.1 (``make signoff`` on
a clean clone of commit e988f78, signoff 1.6d): its report.json and
power/instances.tsv, the power of each instance in the workload run at
the typical corner with parasitics from the layout. The clock role of
each cell comes from scripts/clock_roles.tcl on the same final database
(build/eco1/flow/6_final.odb of that run), and the tables below were
written by ``scripts/power_split.py`` from the two. The logic cells of
the flat netlist carry no unit in their names, so the logic is summed as
one line and only the flip-flops and leaf clock buffers are split by
unit.

2. Tables
=========

The sign-off's power figures of the workload run are listed below.

===================  ======  =======
Part                 mW      Share
===================  ======  =======
power                50.527  100.0 %
internal power       37.821  74.9 %
switching power      12.674  25.1 %
leakage power        0.032   0.1 %
clock power          24.416  48.3 %
sequential power     17.390  34.4 %
combinational power  5.716   11.3 %
macro power          3.004   5.9 %
===================  ======  =======

The cells are grouped below by their role in the clock network (50.527 mW in all).

====================================  ======  ======  ======
Cells                                 Count   mW      Share
====================================  ======  ======  ======
clock buffers above the leaves        1134    9.598   19.0 %
leaf clock buffers                    1273    14.732  29.2 %
clock gates                           38      0.066   0.1 %
group clock muxes                     4       0.020   0.0 %
flip-flops                            6988    17.390  34.4 %
logic, repair buffers, taps and fill  406627  5.716   11.3 %
memories                              10      3.004   5.9 %
====================================  ======  ======  ======

The flip-flops and leaf clock buffers are summed by unit below. A leaf buffer's power is shared out over the flip-flops that it clocks. Gated counts flip-flops below a clock gate.

================  ==========  =====  =============  =========  =======  ==================
Unit              Flip-flops  Gated  Flip-flops mW  Leaves mW  uW each  Least flip-flop uW
================  ==========  =====  =============  =========  =======  ==================
u_ain_rx          1318        0      3.831          2.978      5.17     2.33
g_lane[0].u_lane  724         0      2.718          1.848      6.31     2.46
g_lane[1].u_lane  724         0      2.598          1.917      6.24     2.48
u_slot_sched      731         0      2.436          1.983      6.05     2.34
u_hadamard        625         0      1.562          1.651      5.14     2.43
u_addr_unit       516         0      1.529          1.532      5.93     2.37
u_out_tx          799         552    0.786          0.775      1.95     0.00
u_mbist_ctrl      102         0      0.380          0.350      7.16     3.66
u_coef            142         128    0.444          0.172      4.34     0.23
u_state           87          32     0.376          0.229      6.96     2.42
u_bank6           143         128    0.078          0.105      1.28     0.15
u_bank1           143         128    0.078          0.098      1.23     0.14
u_bank2           143         128    0.079          0.095      1.22     0.16
u_bank5           143         128    0.080          0.090      1.19     0.17
u_bank7           143         128    0.079          0.086      1.16     0.14
u_bank3           143         128    0.079          0.086      1.15     0.15
u_bank4           143         128    0.081          0.077      1.10     0.15
u_bank0           143         128    0.082          0.067      1.05     0.15
u_jtag_tap        74          0      0.085          0.057      1.93     1.05
u_rst_sync        2           0      0.007          0.016      11.60    3.73
================  ==========  =====  =============  =========  =======  ==================

3. Findings
===========

Half of the power is the clock network: 14.73 mW in 1,273 leaf buffers
(1,269 of them sg13g2_buf_16, about 11.6 uW each) and 9.60 mW above the
leaves. The flip-flops take 17.39 mW, the logic 5.72 mW and the ten
memories 3.00 mW. A flip-flop that holds costs about 2.4 uW itself (the
least flip-flop power in ain_rx, slot_sched, the lanes, the Hadamard and
the address unit is 2.33 to 2.48 uW) and 2.3 to 3.0 uW of leaf buffer, so
about 4.7 to 5.4 uW in all, more than twice the 2.2 uW a flip-flop that
the plan's review (R24) took from the Liberty, which left the leaf
buffers out.

Release 1.1's own gated registers confirm it. The write data and capture
registers of the eight banks lie behind gates that are open in 3% and
10% of the workload's cycles, and cost 1.05 to 1.28 uW a flip-flop with
their leaves, against 5.1 to 6.3 uW in the free units. The memory gates
themselves cost 1.42 to 1.66 uW each, and u_coef's capture gate, open in
half the cycles, 2.94 uW.

The specification (section 11.4) derives release 2.0's expected saving
from these figures and the workload duty of each gate.
