.. ======================================================================
.. fifth_route.rst
.. Read path, clock tree rework and incremental ECO, runs 20 and 21
.. ======================================================================

=================================================
Fifth Pass, Clock Tree Rework and Incremental ECO
=================================================

1. Changes Ahead of the Runs
============================

Four changes to the design and floorplan came first. Each one answers a
figure of run 19 (fourth_route.rst).

- **Lagrange half products (RTL, commit 5b6e66a).** Run 19's one setup
  miss, -0.073 ns from u_addr_unit.m_q[5] to half_high_q[33], ran through
  the select of mc_q or m_q in front of both 17 x 18 multipliers. The
  second factor is now registered a cycle ahead (half_b_q), so the
  multipliers start at a register. The bench passes 19 of 19 items.
- **Read capture registers (global_place.tcl).** Run 19 had the 608 read
  capture registers up to 200 um from their pins, some behind repair
  buffers. Each register is now put in one of the four rows beside its
  memory's pin edge, as near its pin as the rows allow, and held there
  through global placement. Legalisation keeps every one within 18.4 um of
  its pin.
- **Outline (floorplan.tcl, settings.tcl).** The outline was sized from the
  netlist, so the RTL change (2,985 um2 less logic) narrowed the die to
  3644.64 um. The outline is now held at the RTL freeze size of 3646.08 x
  2804.76 um. Run 20 still had the narrower die, and run 21 has the frozen
  one.
- **Supply taps (signoff/fdn_core.toml).** The sign-off's [power] sources
  stood 1.7 to 8.4 um from the taps that the grid stage writes. They now
  match power_sources.toml.

2. Clock Tree
=============

2.1 Why the Routed Tree Came Late
---------------------------------

Run 19's tree was timed twice in func mode at slow: on its placement
estimate with Metal5's wire values, as it was built, and on the routed
extraction at the sign-off's spread. From estimate to routing, the gated
branches of each group gained 0.20 to 0.31 ns on average (0.39 ns at most),
and the free registers 0.11 to 0.21 ns (0.36 ns at most).
The latest register, u_bank0.rd_q[28], arrived at 2.873 ns routed against
2.530 ns estimated. Every stage of its path gained 0.03 to 0.07 ns, and the
leaf net that drives its gate had 0.255 ns of slew routed against 0.160 ns.

The final DEF gave the reason. The tree's non-trunk wire was routed 27% on
Metal2, 39% on Metal3, 14% on Metal4 and 20% on Metal5 (187 mm in all),
while the trunks ran 96% on Metal4 and Metal5. Metal2 and Metal3 carry 2.2
to 3.7 times Metal5's resistance and twice its capacitance a micron. No
single wire value fits the tree either: on run 20's first tree, the mix
overestimated the long upper nets, which global routing put on Metal4 and
Metal5, by up to 0.36 ns at the top of the tree.

2.2 Changes to cts.tcl
----------------------

- The tree builder and the repair after it use the routed mix (1.51 ohm and
  0.158 fF a micron) in place of Metal5's values.
- Every correction measures the tree on a trial global route (detailed
  placement, global_route, estimate_parasitics -global_routing), about two
  minutes a round. The stage now takes about 30 minutes.
- Late leaves move up the tree within reach (300 um in run 20, 600 um from
  run 21 on), and a move that does not help is undone. Early leaves and
  early gated branches get small delay buffers (from run 21 on).
- Memory clocks are aimed 0.10 ns ahead of their interface registers and
  trimmed above 0.20 ns. Run 19 aimed at 0.25 ns and gave 0.268 to
  0.418 ns at slow.
- Late branches move up their own clock path (commit 1b51ed9, after runs
  20 and 21).
- The mux shift inputs are balanced on probe clocks at the scan clock
  ports, in place of copies of the func buffer counts (commit 1b51ed9).

2.3 Trees Compared at Global Route
----------------------------------

Each tree was judged on its global-route estimate, in func mode at slow
and nominal capacitance (``CLOCK_GLOBAL_ROUTE=1 scripts/clock_report.tcl``).
On run 19, this estimate read 0.17 ns less insertion and 0.09 ns less
register spread than the routed extraction at the spread. The trees are
listed below.

========================================  =========  =====  ======  ============  ============
Tree                                      Insertion  Skew   Spread  Shift spread  Macro lead
========================================  =========  =====  ======  ============  ============
Run 19 (Metal5 values)                    2.701      0.592  0.558   0.558         0.214..0.384
Run 20 first tree, mix, placement         2.632      0.480  0.480   0.443         -0.159..0.142
corrections
Same, tree built with Metal5's values     2.713      0.643  0.505   not run       -0.297..0.137
Run 20, trial-route corrections           2.931      0.704  0.704   0.715         0.107..0.203
Run 21, with the leaf changes             2.774      0.469  0.469   0.565         0.005..0.151
Experiment 21x, with late branches        2.772      0.434  0.423   0.517         0.074..0.179
========================================  =========  =====  ======  ============  ============

In run 20, about 70 group-3 registers (the MBIST controller and the
output stream, far from the rest of the group) arrived 0.25 to 0.47 ns
after the group mean, on leaves with no upper net within 300 um. The late
branch move took the worst of them back, as experiment 21x shows. In
shift mode the four mux inputs (A1) carried copies of the func counts and
arrived 0.056 to 0.144 ns after A0, unevenly, which set the shift spread.
The balance of commit 1b51ed9 has not yet run in a full tree.

3. Incremental ECO
==================

3.1 Why the Router Opened Untouched Clock Nets
----------------------------------------------

The smallest case was a new session on run 19's 6_final.odb with nothing
changed and one detailed_route (four threads, 982 s). It left the same 79
trunk nets open as the incremental experiment of fourth_route.rst and
changed 168 trunks. The router leaves some short stubs beside a trunk's
pins at the default width (178 stubs on 106 trunks in that database).
When it reads a routed trunk back from the database, it widens every
segment to the clock_trunk rule. Its first iteration then reported 255
spacing faults on 119 trunks and 26 other nets, where its own checker
finds 8 on the unchanged database, and in clearing them it dropped trunk
segments. On clock_trunk_1_0 the Metal5 path ended as a single point,
which is where the Min_Area marks of that experiment lay. The rule, the
guides of all 75,847 routed nets, the clock layer setting, the track grids
and the wire types were all in the database, and the router options
matched the detailed-route stage. The detailed-route stage never reads a
trunk back: it starts from no wires, and its diode rounds run in the same
session.

With the trunks' wires taken out first, the same case finished with 0
violations and 0 open nets in 888 s, and only trunk nets changed. This is
taken to be the router's own fault, shown on that case.

3.2 The Stage
-------------

eco.tcl (commit 07046b9) now takes out the wires of the touched nets (new
nets, changed pins, or a changed master or place of a cell on the net) and
of every net on the clock_trunk rule, and routes those alone. On run 19's
chain at four threads it routed 391 nets (83 touched and 309 trunks) with
0 violations. The sign-off's routing item passed (0 of 82,799 signal nets
open) and LVS passed. The stage took 1,990 s, about the same as the full
reroute at eight threads, because the router sweeps the whole die in its
first two iterations.

Setup did not improve: -0.071 ns, against -0.073 ns for run 19's full
reroute. The 0.12 ns that run 19 lost after the repair is an error of the
repair's own view, not a routing cost. Read again in the same session with
no routing in between, the extraction gave -0.095 ns where the repaired
view gave +0.046 ns: the repair estimates the nets around the cells that
it changes, and read 0.014 pF as 0.009 pF on one of them. The stage now
reads the extraction again after the repair and writes
5_2_eco_extracted_timing.rpt (commit 22fdf7c). A second repair on that
view stopped with RSZ-0074 and is not in the stage.

4. Checks on Run 19's Final Netlist
===================================

The test and hand-off scripts were written and run on run 19's final
database while the layout runs went on. Their results are listed below.

=================================  =========================================================
Check                              Result on run 19
=================================  =========================================================
make bist-final                    MBIST through the TAP, zero delay, all ten memories pass
                                   (status 0002); u_bank5 and u_state faults fail as
                                   expected (0106, 1006); a u_coef fault where none is
                                   expected fails the check (bad case)
make scan-capture                  6 patterns through 16 chains, one capture edge: 0 unknown
                                   bits, 0 in the 608 read capture registers, timed response
                                   equal to zero delay at slow and fast; an unknown bit and a
                                   netlist edit fail it (bad cases)
make chains-check                  passes; 2,160, 429, 429 and 3,871 flip-flops in groups 0 to
                                   3, each the sum of its chains and the count under its mux
make chains-cross-group            planted cross-group links fail the chain check, and a
                                   forward link fails shift hold by 2.131 ns (slow) and
                                   2.651 ns (fast)
signoff --only slack,exceptions    shift hold +0.201 ns slow, +0.038 ns fast with the narrowed
                                   exceptions; 18 exceptions, none unmatched
make clock-cases                   the pair stagger and memory lead checks fail on their bad
                                   inputs
make handoff, handoff-check        every view builds and reads back; the check fails on 5
                                   items (section 6)
=================================  =========================================================

The read capture registers take their scan input at the capture edge, so
scan does not test the path from the memory outputs into them. MBIST
covers it.

5. Run 20
=========

Run 20 ran the stage scripts one by one at six threads, from synthesis of
the RTL of commit 5b6e66a on. The placement stages were those of commit
7151ce3, so the die was still sized from the netlist (3644.64 um wide).
The tree stage was cts.tcl of commit b50c685 without its leaf changes
(reach 300 um, no early-leaf delays), the routing stages those of commit
bfd67e4, and the ECO stage that of commit 07046b9. The stage times came to
8,431 s, of which the tree took 1,771 s, detailed routing 3,135 s and the
ECO 1,144 s. The flow's own figures are listed below, at slow unless
marked.

==========================  =====================================================
Stage                       Result
==========================  =====================================================
Placement                   setup +0.018 ns; 608 read capture registers within
                            18.4 um of their pins
Tree and repair             setup -0.011 ns, hold +0.061 ns fast
Global route, repaired      setup -0.712 ns, hold +0.013 ns
Detailed route              0 violations; diode rounds 43, 2, then 0 nets
ECO before repair           setup -0.161 ns (g_lane[1] b_q[20] to pp_hh_q[31]),
                            hold -0.031 ns fast, at the sign-off's spread
ECO repair                  12 memory inputs sized up, 15 cells resized, 6 added;
                            setup +0.114 ns, hold +0.033 ns fast in its view
ECO reroute                 52 touched nets and 322 trunks, 0 violations, 0 nets
                            over the antenna ratio
Final                       setup -0.051 ns, hold +0.015 ns fast; worst read
                            data load 9.89 fF (u_bank4, was 64.57 fF in run 19)
==========================  =====================================================

The full sign-off ran with ``--record`` on a clone of commit b4b349f whose
build folder held run 20. It took 7,058 s and ended ``SIGNOFF FAIL fdn_core
(not signed off): 26 passed; failed: clocks, electrical; open: slack``, and
wrote runs/signoff.csv. DRC was clean in every deck, and gatesim, routing,
LVS, antenna, IR, goals and the rest passed. Clocks failed on the clock
pin slew of six MBIST registers (370.66 ps at typical against 150 ps). Its
slack item gave the items below.

- **Setup:** -0.051 ns in func and bist at slow, on one endpoint,
  g_lane[1].u_lane.b_q[20] to pp_hh_q[31]. The ECO's repaired view had
  +0.114 ns on the same path, and its data path grew by 0.18 ns once the
  repaired cells' nets were rerouted (section 3.2).
- **Hold:** -0.086 ns at fast and -0.020 ns at typical in every mode, on
  one endpoint, scan_in[14] to u_bank4.men_q/SCD.

Its electrical item failed only on the pending list: every electrical
limit was met, and the row kept for run 19's read-data load had nothing
under it. The row is removed.

The own checks on run 20's final database are listed below. The clock
figures are at the sign-off's capacitance spread.

==========================  =====================================================
Check                       Result
==========================  =====================================================
clock-modes, func slow      insertion 3.088 ns, skew 0.708 ns, register spread
                            0.703 ns, memory leads 0.117 to 0.312 ns (fail)
clock-modes, shift slow     insertion 3.275 ns, spread 0.818 ns, stagger at
                            flip-flop pairs 2.166 to 3.318 ns (fail)
clock-modes, fast           every item passes: insertion 1.545 ns, skew 0.491 ns,
                            memory leads 0.068 to 0.167 ns, stagger 2.331 to
                            2.996 ns
hold-area                   1.47% of the standard-cell area (pass)
chains-check                6,906 scan flip-flops in 16 chains of 429 to 432, every
                            element on its group's mux (pass)
floorplan-check, reset-     pass
drivers, tm2-spacing
ir-drop                     0.758% VDD, 1.119% VSS at 1.25 times the workload
                            (82.6 mW; shift 44.0 mW) (pass)
xcheck, timed-reset,        pass
scan-shift-timed,
scan-shift-final
bist-final                  all ten memories pass, u_bank5 and u_state faults
                            found, after the script was given the shared SRAM
                            model core (its first run stopped at compile)
scan-capture                6 patterns, 41,436 captured bits known and equal to
                            zero delay, after the simulator's warnings were kept
                            out of the response log (its first run failed on a
                            response line that a warning had split)
==========================  =====================================================

The tree of run 20 came out worse than run 19's in insertion and no better
in spread. Its late tail is the far group-3 branch of section 2.3, which
its leaf corrections could not reach, and its shift mode carries the
uneven mux inputs.

6. Hand-off Views
=================

``make handoff`` built every view from run 19's final database in 9 min 25 s
(two threads): GDS, the netlist with and without physical cells, SPEF at
slow and fast, an abstract LEF with its supply pins, Liberty models of func
and shift at slow and fast (one session each, from an SDC without
set_driving_cell) and one flat SDC for each mode and corner. ``make
handoff-check`` read every view back in 3 min 7 s and failed on 5 items,
which stand as listed misses:

- **Liberty input setup and hold (4 items).** With the SDC's derates the
  models are optimistic by 0.13 to 0.19 ns at slow and 0.06 to 0.08 ns at
  fast. The model writer leaves set_timing_derate out. With the derates at 1
  on both sides, the models match the flat block on inputs exactly and on
  outputs within 0.6 ps.
- **GDS outline (1 item).** Shapes reach 0.24 um past the west and east
  edges (cells at the row ends on the well and implant layers) and 0.63 um
  past the south and north edges (Metal1 rails and TopMetal1 straps). The
  core fills the whole die, with no margin.

Two further limits are stated in the integration notes. A Liberty arc
carries the longest path only, so a hold check at the outputs needs the
flat netlist and SPEF. The inner supply straps (VSS on the south edge, VDD
on the north) lie behind the other rail's outer strap, so the chip can
reach them on TopMetal2 only at their west and east ends, and no IR
analysis has fed them so.

7. Run 21
=========

Run 21 was built by ``make`` at six threads on a clone, from synthesis of
the RTL of commit 5b6e66a with the outline held at its freeze size (commit
67fab22). Its tree stage was cts.tcl of commit b50c685, with the leaf
changes (600 um reach, early-leaf delays), and its ECO stage that of
commit 07046b9, pulled into the clone between stages. The stage times
came to 8,941 s, of which the tree took 1,575 s, detailed routing 3,705 s
(beside run 20's sign-off and experiment 21x) and the ECO 962 s.

==========================  =====================================================
Stage                       Result
==========================  =====================================================
Placement                   setup +0.036 ns
Tree and repair             setup +0.127 ns, hold +0.072 ns fast
Global route, repaired      setup -0.605 ns, hold +0.080 ns fast; tree at slow
                            nominal: skew 0.469 ns, shift spread 0.565 ns
Detailed route              0 violations; diode rounds 38, 2, then 0 nets
ECO before repair           setup -0.081 ns, hold -0.017 ns fast, at the spread
ECO repair                  12 memory inputs sized up, 11 cells resized, 3 added;
                            setup +0.068 ns, hold +0.033 ns fast in its view
ECO reroute                 33 touched nets and 320 trunks, 0 violations
Final                       setup +0.068 ns, hold +0.024 ns fast; read data loads
                            7.8 to 23.7 fF
==========================  =====================================================

The sign-off ran lock, size, structure, equiv and every layout item but
DRC on a clone of commit 0ea7136 whose build folder held run 21; gatesim,
crossings and the RTL-level items were left to run 20's full run on the
same RTL. Slack was met in every mode and corner:
setup +0.068 ns at slow in func and bist, hold +0.024 ns at fast, and
+0.252 ns slow and +0.036 ns fast in shift mode with the narrowed
exceptions. Clocks passed 41 of 41 (clock pin slew met), and so did the
electrical limits, SDC, exceptions and power. Routing (0 open nets), LVS,
antenna, IR, macros and the die-area goal (10.226 mm2) passed too; the
goals item stopped only on the bench figure, since the bench was not in
the run. The slack
and electrical items failed only on the pending list, whose rows for run
19's misses had nothing under them, and those rows are removed. The flow's final report matched the sign-off exactly (+0.068 ns
and +0.024 ns).

The clock report at the sign-off's spread is listed below.

==========================  =====================================================
Mode and corner             Result
==========================  =====================================================
func, capture, bist slow    insertion 3.034 ns, skew 0.680 ns, register spread
                            0.680 ns, memory leads 0.037 to 0.202 ns (fail)
shift slow                  insertion 3.194 ns, spread 0.747 ns, stagger at
                            flip-flop pairs 2.037 to 3.247 ns (fail)
func, capture, bist fast    insertion 1.399 ns, skew 0.337 ns; one memory clock
                            0.011 ns after its interface mean (fail)
shift fast                  insertion 1.463 ns, spread 0.341 ns, stagger 2.273
                            to 2.832 ns (pass)
==========================  =====================================================

Against run 20, the leaf changes took 0.05 ns off insertion and 0.03 to
0.07 ns off skew and spread at slow, and cleared the clock pin slew. The
latest register is now a coefficient capture register
(u_coef.rd_q[1]), and the earliest one in func mode an address-unit
register.

8. Open
=======

- **Setup.** The ECO's repair times the nets around the cells it changes on
  its own estimate, which is optimistic: run 20 lost 0.165 ns from the
  repaired view to the final extraction on its one failing path. A second
  repair on the re-read extraction stopped with RSZ-0074 in a trial.
- **Hold at the ports.** The ECO read the SDC before the extraction and
  counted the port delays from another reference register than the
  sign-off (section 5). Commit 5b4f3f2 reads them in the sign-off's order;
  no layout has run with it. The earlier stages read the SDC before their
  estimates too.
- **Clock tree at slow.** The far group-3 branch and the uneven mux shift
  inputs set run 20's spread and insertion. The changes of commit 1b51ed9
  have been measured at global route only (experiment 21x).
- **Clock pin slew.** Six register clock pins of the MBIST controller had
  370.66 ps at typical in run 20 (150 ps allowed). The cause has not yet
  been read.
- **Hand-off views.** The Liberty models' input setup and hold carry no
  derate, the GDS reaches past the outline, and the inner supply straps can
  be fed only at their ends (section 6).
- **Flow.** The tree stage takes about 30 minutes with its trial routes.
  The flow scripts still walk the clock tree in more than one place.
- ``make signoff`` has not been run on a clean clone of the current
  commits.
