.. ======================================================================
.. seventh_route.rst
.. Run 23: core margin, shift tree aims, clean rebuild and sign-off
.. ======================================================================

==================================================
Seventh Pass, a Core Margin and Aimed Shift Trees
==================================================

1. Core Margin
==============

Run 22's GDS reached past the outline by 0.24 um at the west and east
edges and 0.63 um at the south and north edges, because the core filled
the die and the cells' NWell and Metal1 rail shapes reach past their
rows. Commit 73041b2 stands the core in from the die by two sites (0.96
um) at the west and east edges and one row (3.78 um) at the south and
north edges, so the core is 3644.16 x 2797.20 um inside the frozen
3646.08 x 2804.76 um outline. The memories and blockages are placed in
core coordinates, flush with the core's edges; the TopMetal1 straps keep
their die positions, where the pins' reach depends on them; and the
TopMetal2 straps end 2 um inside the core, 5.78 um inside the south and
north edges. The floorplan check judges the aspect and the netlist
utilization on the die (51.963%, against 52.131% over the core) and has a
new item, core_margin, which tests/cases/floorplan_margin_bad fails alone
(a west margin of one site).

Measured through placement on run 22's netlist, the placed utilization
was 53.899% and setup at placement +0.123 ns, and ``make early`` passed.

2. Tree Changes
===============

The tree stage took four changes after run 22, each from what a tree
showed:

- **Late leaves** (commit d992029). A leaf more than 0.12 ns early gets
  buf_2 delay buffers reckoned at 0.08 ns each, but one driving a leaf
  buffer's input adds about twice that: in experiment 22y the latest
  registers of groups 0 and 3 sat behind two such buffers, 0.23 to 0.30 ns
  after their group's mean. Up to three rounds now take the last delay
  buffer back from every delayed leaf whose registers arrive more than
  0.12 ns after their group's mean. A delay buffer that also drives
  another leaf is kept (commit 5a2d821).
- **Measured step kept** (commit c3695b8). A shift delay buffer's
  measured step is kept through rounds that change nothing; before, a
  round back at the nominal 0.10 ns step could take a buffer out that the
  measured 0.20 ns step had kept.
- **Aimed shift trees** (commit 5abe870, run 23b). Each group's shift
  output is aimed at the middle of its registers' func range rather than
  at its func mean, and no leaf is moved onto a delay buffer's net.
- **ECO margins** (commit d992029). The ECO stage repairs setup to 0.10
  ns and hold to 0.06 ns (from 0.05 and 0.03): in run 22 the final
  database kept 0.034 ns less setup and 0.020 ns less hold than the
  repair's own view.

A first tree with commit 5a2d821's stage, built from a placement with the
core margin and judged at trial route, missed the shift register spread:
0.503 ns against 0.5 ns, with skew 0.503 ns, insertion 2.679 ns and
stagger at flip-flop pairs 2.134 to 2.877 ns. Group 3 spanned 0.472 ns
alone, its shift output came 0.135 ns before func because a round at the
nominal step took out a buffer that the measured step had kept, and group
0's latest registers were on a late leaf that a round had moved onto a
delay buffer (0.245 ns after the group's mean). Commits c3695b8 and
5abe870 answer the last two. That tree was not routed.

3. Runs 23 and 23b
==================

Both runs were built by ``make final`` at six threads from synthesis on,
on clean clones with build/ linked to an empty folder, side by side: run
23 at commit c3695b8 and run 23b at commit 5abe870. Their databases were
byte-identical through placement (3_place.odb), and setup at placement was
+0.123 ns.

The shift rounds of the tree stage, on the placement estimate, are listed
below (shift output after func, in ns).

=======  ===========================  ===========================
Group    Run 23                       Run 23b (aimed)
=======  ===========================  ===========================
0        +0.035 (4 buffers)           +0.035 (aimed +0.052)
1        +0.020                       +0.020 (aimed -0.023)
2        +0.031                       +0.031 (aimed +0.054)
3        +0.056 (1 buffer, step       -0.135 (aimed -0.082; its
         0.203 kept)                  buffer taken out)
=======  ===========================  ===========================

Group 3's single buffer step of 0.19 to 0.20 ns is coarser than its aim,
so run 23b's round took it out and overshot.

``scripts/clock_report.tcl`` on each 5_1_grt.odb in shift mode at slow,
nominal capacitance, from the global-route guides:

==========================  ==============  ==============  ============
Figure at global route      Run 23          Run 23b         Target
==========================  ==============  ==============  ============
insertion                   2.741           2.641           3.0
skew                        0.490           0.481           0.6
register spread             0.490           0.481           0.5
group means apart           0.071           0.135
stagger, pairs              2.204 to 2.990  2.124 to 2.887  2.0 to 3.0
group 3 span                0.393           0.482
setup after repair          -0.872          -0.874
hold after repair, fast     +0.066          +0.080
==========================  ==============  ==============  ============

In run 23 the spread runs from group 2's earliest register
(u_bank5.addr_q[8], 2.251 ns) to group 3's latest (u_bank4.addr_q[3],
2.741 ns); in run 23b it lies within group 3 alone, from
u_out_tx.g_entry[6].entry_q[38] (2.159 ns) to
u_mbist_ctrl.compare_q1[7] (2.641 ns). A group's offset can narrow run
23's spread but not run 23b's.

Both were carried on to the final database. Run 23's ECO stage stopped at
first with ``eco: 7023 slew violations reported, 7022 read``: one pin
(_148281_/A) stood at the slew limit with a slack of 0.0000, which the
stage's pattern had taken for no violation. Commit 4d49f4b reads every
line marked VIOLATED and names an unread one in the error; the ECO stage
was run again on run 23's routed database and went on to the end. Run
23b had no such line, and reads the same pins with the new pattern.

The flow's own figures, at slow unless marked:

==========================  ==============================  ==============================
Stage                       Run 23                          Run 23b
==========================  ==============================  ==============================
Tree and repair             setup +0.133, hold +0.070       setup +0.115, hold +0.070
                            slow, +0.069 fast               slow, +0.069 fast
Global route, repaired      setup -0.872, hold +0.066 fast  setup -0.874, hold +0.080 fast
Detailed route              2,212 s, diode rounds 1 and 0   1,770 s, 51 diodes, then 0
ECO before repair           setup -0.590, hold -0.059 fast  setup -0.518, hold -0.046 fast
ECO repair                  53 cells added, 15 resized;     40 cells added, 15 resized;
                            setup +0.107, hold +0.051 fast  setup +0.151, hold +0.062 fast
Final                       setup +0.110, hold +0.036 fast  setup +0.158, hold +0.049 fast
==========================  ==============================  ==============================

The ECO stage sized 12 memory inputs for slew in each run. In run 23 one,
u_bank0.u_ram/A_BIST_ADDR[5], stayed at 0.622 ns on the repair's view
(against 0.536 ns, 0.9 of the Liberty limit) with its driver at
sg13g2_buf_16, the largest; the sign-off's electrical check passed (section
4).

``make clock-modes`` on each final database, at the sign-off's
capacitance spread:

==========================  ==============================  ==============================
Mode and corner             Run 23                          Run 23b
==========================  ==============================  ==============================
func, capture, bist slow    insertion 2.807, skew 0.570,    insertion 2.872, skew 0.644
                            memory leads 0.067 to 0.256     (fail), memory leads 0.057 to
                                                            0.262
shift slow                  insertion 2.843, spread 0.488,  insertion 2.737, spread 0.519
                            stagger 2.233 to 2.988          (fail), stagger 2.045 to 2.877
func, capture, bist fast    insertion 1.325, skew 0.310     insertion 1.367, skew 0.357
shift fast                  insertion 1.337, spread 0.246,  insertion 1.301, spread 0.307,
                            stagger 2.341 to 2.746          stagger 2.249 to 2.706
Verdict                     every run passes                4 of 8 runs fail
==========================  ==============================  ==============================

Run 23b's group 3 spans 0.518 ns in func mode at slow, from
u_out_tx.g_entry[6].entry_q[38] (2.354 ns) to u_bank4.addr_q[3] (2.872
ns). The latest register hangs from clkbuf_leaf_460, one of eight leaves
of group 3 that the tree stage found 0.14 to 0.32 ns late with no upper
net in reach, and run 23b's stage moved no leaf onto a delay buffer's
net, which run 23's does. The aimed shift output of group 3 (-0.135 ns)
then put its earliest registers ahead of every other group's. Commit
2ee3f64 takes the tree stage back to commit c3695b8's, so that the
committed flow remakes run 23, whose every clock target holds.

4. Run 23 Sign-off and Own Checks
=================================

With the pending list emptied (every clock target now met),
``signoff run signoff/fdn_core.toml --release`` ran on run 23's build,
beside ``make own-checks``. The command refuses ``--release`` together
with ``--record`` ("CI and releases compare figures with the record;
write it in a run of your own"), so the release run compared its figures
with run 22's record. It took 2,364 s and held 11.0 GB at most, and
ended::

    SIGNOFF FAIL fdn_core (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

Every other check passed, DRC (clean in every deck, 2,352 s into the run)
and LVS among them, and the record check passed 17 of 17 against run 22's
figures. The clocks check failed the clock pin slew item in every mode at
the typical corner::

    fail slew/func/typ_1p20V_25C: 190.79 ps (at most 150), u_mbist_ctrl.bist_men[8]$_SDFF_PN0_/CLK; 3 of 6980 pins over

The three pins are u_mbist_ctrl.bist_men[8], mismatch_q[8] and
compare_q2[6] (191, 188 and 171 ps; the next pin is at 144 ps). Each hangs
alone from an upper net of group 3's register tree, 0.5 to 1.1 mm from the
sg13g2_buf_16 that drives it, so the slew at the pin is that of the long
wire; on the routed extraction at slow a fourth, mismatch_q[1], is over
0.150 ns too. The worst slacks were setup +0.110 ns at slow (func and
bist) and hold +0.036 ns at fast (func, capture and bist), with shift
hold +0.252 ns at slow and +0.036 ns at fast.

``make own-checks`` took 4,445 s and ended ``OWN CHECKS PASS``:

==========================  =====================================================
Check                       Result on run 23
==========================  =====================================================
xcheck                      pass, 2,600 cycles
floorplan-check             pass
chains-check                pass, 16 chains of 429 to 432
scan-shift-final            pass, 16 chains, 1,296 shift cycles
clock-modes                 pass, every mode at both corners (section 3)
hold-area                   pass, hold buffers 1.50% of cell area
ir-drop                     pass, 0.873% VDD and 1.021% VSS at 1.25 times the
                            82.014 mW workload; shift 43.805 mW
tm2-spacing                 pass, 4 wide straps 5.78 um and more inside the
                            outline, 6.0 um apart
reset-drivers               pass
timed-reset                 pass
scan-shift-timed            pass, clocks 2.5 ns apart, at slow
bist-final                  pass, 3 runs, zero delay
scan-capture                pass, 6 patterns, 41,436 bits known and equal to
                            zero delay, timed at slow
==========================  =====================================================

The IR drop is higher than run 22's (0.715% and 0.837% at about the same
power), still under half the 2% limit. The grid changed with the core
margin; the cause of the rise was not analysed.

5. Run 23e, Clock Pins by ECO
=============================

The clock pin slew was mended on run 23's routed database by the ECO
stage, as a scripted step before its timing repair, on a copy of run 23's
build at six threads. Every register clock pin over 0.150 ns of slew at
slow on the routed extraction is treated; on run 23 these are the three
pins of the sign-off and mismatch_q[1] (0.182 to 0.237 ns), and the next
pin is at 0.140 ns.

- **First try** (commit 65819ee) gave each pin a sg13g2_buf_4 of its
  own, placed at the register. Those registers were among the block's
  latest, and the buffers made them later still: clock-modes at slow
  gave func skew 0.599 ns, shift register spread 0.515 ns and stagger up
  to 3.015 ns (mismatch_q[8] at 2.871 ns, against 2.843 ns for run 23's
  latest register). It was not signed off.
- **Second try** (commit 298e2c9) moves each pin onto the nearest leaf net
  of its own branch (below the same mux or gate, through buffers only)
  that drives registers only, lies within 200 um, has room for a load and
  whose driver arrives at least 0.02 ns before the branch's latest other
  register. The four pins moved to leaves 49 to 133 um away:
  bist_men[8] and mismatch_q[8] to clknet_leaf_457, compare_q2[6] to
  clknet_leaf_433 and mismatch_q[1] to clknet_leaf_436. The ECO stage
  then took 1,562 s (54 cells added, 15 resized, 154 nets touched), and
  the final database read setup +0.110 ns at slow and hold +0.032 ns at
  fast.

``make clock-modes`` on the second try, at the sign-off's capacitance
spread:

==========================  =====================================================
Mode and corner             Result
==========================  =====================================================
func, capture, bist slow    insertion 2.823 ns, skew 0.597 ns, memory leads 0.067
                            to 0.254 ns (pass)
shift slow                  insertion 2.859 ns, register spread 0.504 ns (fail),
                            stagger at flip-flop pairs 2.229 to 3.004 ns (fail)
func, capture, bist fast    insertion 1.342 ns, skew 0.333 ns (pass)
shift fast                  insertion 1.354 ns, spread 0.271 ns, stagger 2.351 to
                            2.763 ns (pass)
==========================  =====================================================

The latest register is now u_bank4.addr_q[10] at 2.859 ns in shift mode
(2.843 ns for u_bank4.addr_q[0] in run 23). The arrival of every register
clock pin in shift mode at slow, read by scripts/clock_report.tcl on both
final databases with their slow SPEF and compared pin by pin, shows three
effects:

- The registers of clknet_leaf_457, which took bist_men[8] and
  mismatch_q[8] and went from 8 loads and 11.8 fF to 10 loads and
  24.9 fF, came 0.051 ns later. They are not among the latest (2.60 ns),
  but the leaf broke the fanout limit (section 6).
- The leaves clknet_leaf_456, 459 and 460 below clknet_7_20, the upper
  net that mismatch_q[8] left, came 0.038 to 0.044 ns later.
  u_bank4.addr_q[10] hangs from clknet_leaf_460. The ECO stage routes
  every net under the clock_trunk rule again, clknet_7_20 among them; with
  its pins changed it came back at about the same length (1,179 um against
  1,176 um) in 86 route segments against 37, with 306 um of Metal3 against
  192 um, and the slew at clkbuf_leaf_456's input rose from 0.227 to
  0.274 ns.
- clknet_leaf_455 below clknet_7_21, which bist_men[8] left, came
  0.023 ns earlier.

An earlier version of this record put u_bank4.addr_q[10] on
clknet_leaf_457; the comparison shows that it is on clknet_leaf_460. The
move is to judge a leaf by the arrival of its registers and respect the
fanout limit; the reroute of the upper net that a pin leaves is a spread
of its own, of the order of 0.04 ns, against a margin of 0.012 ns in run
23.

6. Run 23e Sign-off, Own Checks and Hand-off
============================================

``signoff run signoff/fdn_core.toml --record`` ran on run 23e's build,
with shift_clocks on the pending list, beside ``make handoff`` and the own
checks. It passed every check that it reached but one: lock, design, bench,
size, structure, antenna, equiv, crossings, grid, placement, mutants,
macros, gatesim, power, parasitics, slack (84 of 84), corners, routing,
exceptions, clocks (41 of 41: the clock pin slew now passes),
constrained, sdc, ir, rtl and lvs, LVS at 1,696 s. electrical failed 12
of 37 items, every one the fanout of clkbuf_leaf_457 (10 against 8) in
each mode and corner: the leaf that took two moved pins. An earlier
version of this record listed electrical as passed. Its DRC ran six
decks (extra0 to extra5) that run 23's release run did not run, and two
of them were still running after 30 minutes when the session ended, so it gave no verdict and wrote no
record. runs/signoff.csv still holds run 22's figures, which run 23's
release run matched within the record check's bounds.

The own checks were run one by one in three streams on the same build,
since ``make own-checks`` runs them in turn and would have taken about 75
minutes. A first try ran them as parallel ``make`` targets, and two makes
in one build raced on the stage stamps (``mv: cannot stat
'build/flow/stamps/cts_repair.sha.new'``), which stopped ir-drop after xcheck,
floorplan-check and chains-check had passed; the other checks were then
started again as the targets' own commands, with no stamp check. clock-modes had run on the final database before (section
5). The results:

==========================  =====================================================
Check                       Result on run 23e
==========================  =====================================================
xcheck                      pass
floorplan-check             pass
chains-check                pass, 16 chains of 429 to 432
scan-shift-final            pass, 16 chains, 1,296 shift cycles
clock-modes                 fail, shift mode at slow (section 5)
hold-area                   pass, hold buffers 1.50% of cell area
ir-drop                     pass, 0.873% VDD and 1.021% VSS at 1.25 times the
                            82.013 mW workload; shift 43.805 mW
tm2-spacing                 pass
reset-drivers               pass, 755 registers, none with a live reset
timed-reset                 pass
scan-shift-timed            pass, clocks 2.5 ns apart, at slow
bist-final                  pass, status 0x0002, 0x0106 (u_bank5), 0x1006
                            (u_state), zero delay
scan-capture                pass, 6 patterns, 41,436 bits known and equal to
                            zero delay, timed at slow
==========================  =====================================================

``make handoff`` built every view in 617 s, ``make handoff-check`` read
them back in 159 s (``HANDOFF CHECK PASS``; the GDS outline item passes
with the core margin), and ``make handoff-cases`` refused every spoiled
copy in 370 s.

7. Open
=======

- **Shift clock spread and stagger at slow** (pending shift_clocks),
  0.004 ns over in run 23e. The ECO stage's clock pin move is to judge a
  leaf by the arrival of its registers and the load it takes, not by its
  driver's arrival alone; run 23's tree, before the move, met every
  clock target. Better still, the tree stage should not leave a register
  alone on an upper net: its late-leaf handling left eight group-3 leaves
  0.14 to 0.32 ns late with no upper net in reach, and the four
  u_mbist_ctrl registers on long upper-net branches.
- **Sign-off of run 23e.** Its DRC decks and its verdict are still to be
  run; ``make signoff`` on a clean checkout has not been run since run 22.
- **Margins.** Setup +0.110 ns and hold +0.032 ns at the final database
  (flow report; run 23's sign-off: +0.110 and +0.036 ns); the ECO stage's
  repair margins are 0.10 and 0.06 ns.
- ``signoff run --release`` was not run on run 23e: the pending item is
  open, and the release bars allow nothing open. Release 1.0 is not made.
