.. ======================================================================
.. fourteenth_route.rst
.. Release 2.0: tree, ECO and closing stage mends, runs 41a to 45
.. ======================================================================

===============================================================
Release 2.0: Tree, ECO and Closing Stage Mends, Runs 41a to 45
===============================================================

1. Causes and Mends
===================

1.1 After Run 41
----------------

Run 41 (runs/thirteenth_route.rst) missed every clock target, the sign-off's
clock slew limit and setup at slow. Its own reports were read again with a
trial global route of its 4_cts.odb and the extractions of its 5_route.odb
and 6_final.odb, each register clock pin timed at slow in func mode with the
path up its tree. The causes found, and the mends, are listed below.

- **Tree stage, clock pin slew pass.** The pass moved
  u_slot_sched.tap_line[0] onto clkbuf_leaf_32 of group 3's gate tree, a
  net that drives clock gates and is therefore brought early for their
  branches. A pin now moves only onto a leaf with no clock gate or memory
  clock below it, whose registers arrive within 0.30 ns of the branch's
  latest (commit a5d1126).
- **Tree stage, leaf pass.** The pass judged clkbuf_leaf_32 by tap_line[0]
  alone, 0.9 ns early, and put twelve delay buffers ahead of it, and with
  them the clock gates of u_bank0 and u_bank4 din_clk and u_addr_unit p1_2
  and c2_1. Their 162 registers reached 3.33 to 3.59 ns on the trial route,
  where every other register arrived by 2.94 ns. The gate branches' 0.96 ns
  lateness that the pass then reported came from that chain, since each
  leaf was measured after the changes made to the leaves before it. A leaf
  is now judged by every register below it, through clock gates, every
  leaf of a group is measured before any is changed, and a leaf with a
  gate or memory clock below it gets no delay buffers (a5d1126). The late
  leaves are moved first and the early ones measured again afterwards, so
  that a moved leaf that lands early is delayed like any other (3476ca6,
  after run 42, section 3).
- **ECO stage, late ceiling and lifts.** On run 41's first route the median
  register arrived at 2.887 ns, so the ceiling of 2.90 ns took 2,786 of the
  6,682 registers outside the delay chain as late, and 145 branches were
  lifted, up to seven onto one clock gate buffer's net, whose own registers
  then arrived later (group 1's latest from 3.049 to 3.180 ns). The ceiling
  is now the 3.0 ns target less the tree stage's 0.05 ns in hand (2.95 ns),
  and a net above takes one lifted branch at most, only where every
  register below it, other than those below the buffer passed, arrives
  0.10 ns before the ceiling (d063df0).
- **ECO stage, clock pin moves.** The late-register step moved tap_line[0]
  onto the net of the fifth delay buffer of that chain, a sg13g2_buf_2, and
  its clock pin slew came out at 521 ps at the typical corner, the
  sign-off's slew miss. A pin now moves only onto a net that a tree buffer
  drives (sg13g2_buf_4, _8 or _16) (4d1e8ad).
- **Closing stage.** Its pin swaps were judged on the extraction of the old
  pins and rerouted 15 to 20% heavier. The stage now repairs by sizing
  alone, without pin swaps or buffering, and runs twice, the second run on
  the first one's own extraction (66019d4). Section 2 gives the mend on run
  41's database.
- **ECO stage, shift clock inputs.** The tree stage matches each group's
  scan clock path to its func path in steps of one sg13g2_buf_16, 0.188 ns
  at group 2's mux on run 43's trial route, and left group 2's shift output
  0.076 ns ahead of func. The ECO stage now times the four mux outputs on
  the extraction both ways and puts one sg13g2_buf_2 ahead of A1 for each
  0.08 ns of such a lag (9189518).
- **ECO and closing stages, RSZ-0074.** Run 43's ECO stage stopped in its
  first setup repair on _098774_, whose incremental global route reached 1
  of its 5 loads. A repair that stops so is run again with that net and its
  driver kept out (set_dont_touch), up to six attempts, each listed
  (81cb0ba). On the run that followed, the repair did not stop, so the
  retry was not exercised.

1.2 After Run 43
----------------

Run 43 (section 4) missed insertion at slow and setup at slow. Run 44, a
second build of the same scripts, was read on its trial route and its
first route's extraction (section 5). The causes found, and the mends:

- **Tree stage, group balance.** The delay buffers that bring the earlier
  groups to the latest group's mean stood ahead of each mux's A0, and the
  first of each chain loaded the clk pin's net, which the SDC drives from a
  sg13g2_buf_4: group 3's mux input came at 0.080 ns instead of 0.019 ns,
  and group 3's mean rose from 2.610 to 2.710 ns between the two balance
  rounds with no buffer of its own, every group with it. The buffers now
  stand between each mux and its first trunk buffer (cfda271).
- **Tree stage, clock pin buffers.** The slew pass buffered nine register
  clock pins that hung far out on branch nets, each from its own net, so
  that each buffer added its delay to the branch's: five came out 0.13 to
  0.38 ns after their group's mean with no upper net in reach, the latest
  u_bank4.wen_q's, 669 um from the driver of clknet_5_4_0, and
  u_bank4.wen_q was run 43's latest register once routed (3.113 ns at slow
  in shift mode). Such a buffer is now fed from the net one level up where
  that net has a pin within 250 um of the register (d67b8c5, c00b5f3).
- **ECO stage, late registers left.** The 49 late registers that found no
  earlier leaf stayed late, and the early floor came from the latest of
  the others (2.945 ns), so the spread in shift mode stayed 0.526 ns. Every
  register that arrives more than 0.42 ns before the latest of all, those
  left late included, now gets sg13g2_buf_2 delay cells of its own, one for
  each 0.08 ns, at most three (d0bcff8).
- **ECO stage, setup repair.** The repair buffered, swapped pins and
  cloned gates on nets that it then timed on global-route estimates, and
  the extraction contradicted its view every time (section 4.2). It now
  sizes only, as the closing stage does, so that every net keeps its
  extraction (d0bcff8).
- **ECO stage, gated capture skew.** The worst path, u_out_tx.left_q[0] to
  left_q[50] (-0.241 ns on the first route), runs from the first to the
  third of the gates that share the 53-bit return sum. The capture clock
  was 0.039 ns behind the launch clock at their latest arrivals, and the
  step held its delay cells to that lag, while the check set the launch
  clock's late arrival 0.168 ns after the capture clock's early one, net
  of the common path's credit; it added no cell. A gate is now delayed by
  what the path lacks, within its own registers' launch slack and the
  block's latest register, and paths that end below the same gate no
  longer limit it (d0bcff8, c58761a).
- **ECO stage, scan clock inputs.** Each scan clock port reaches its
  group's mux through the flow's sg13g2_buf_1 input buffer. With the group
  delay buffers off the clk pin's net, run 45's trial tree had each group's
  shift output 0.08 to 0.13 ns after its func output, which the tree stage
  can only lengthen. The ECO stage now takes the input buffers out and
  matches the shift paths one sg13g2_buf_2 at a time (5b4362c).

1.3 After Run 45
----------------

- **Tree stage, clock pin buffers.** Run 45's slew pass fed the buffers of
  u_bank6.men_q and ren_q from group 2's register tree root net, which then
  drove 10 loads against the kit's fanout limit of 8, and the sign-off's
  electrical check failed on it (section 6.3). A pin buffer is now fed from
  the net one level up only where that net has fewer than 8 loads
  (063d865).
- **Clock port buffer.** The same check failed its port_buffers item: with
  the group delay buffers off the clk pin's net (cfda271), the pin drives
  the four group muxes with no buffer between. A buffer there made every
  mux output about 0.10 ns later on run 45's final database, whose
  insertion at slow had 0.015 ns to spare, so it was not added; tb/pending
  lists the item.

1.4 Trials Not Kept
-------------------

A relocation of branch buffers to the middle of their loads was tried on
run 44's tree outside the build. It took group 3's latest register on the
first trial route from 2.979 to 2.884 ns, but the later passes and the
group balance then gave a trial tree whose insertion in shift mode was
3.018 ns against run 44's 2.988 ns, and it was not kept.

The checks below name commands of this repository or the sign-off command.
The trial-route and extraction readings of each register's clock path
quoted in section 1 and in sections 3 to 5 (medians, counts over a
time, the paths of the latest sinks, the relocation trial) came from
scripts that were not kept; every figure in the tables comes from ``scripts/clock_report.tcl``,
the stage logs and reports, ``make own-checks`` or ``signoff run``.

2. Experiment 41a: ECO and Closing Stages on Run 41's Route
===========================================================

The ECO stage of commit 4d1e8ad and the closing stage of 66019d4 ran on a
copy of run 41's 5_route.odb and its extraction at four threads, outside
the build. Run 41's tree with its delay chain was still in that database,
so the clock figures say nothing of the mends of the tree stage.

===================================  ==========  ==========
Step                                 Setup WNS   Hold WNS
                                     slow (ns)   fast (ns)
===================================  ==========  ==========
ECO result, its own extraction       -0.166      +0.047
First closing run, after sizing      -0.050      +0.062
First closing run, its extraction    -0.069      +0.062
Second closing run, after sizing     -0.069      +0.062
Second closing run, its extraction   -0.069      +0.062
===================================  ==========  ==========

The first closing run resized 8 cells and added 5 hold buffers; the second
resized one cell. Run 41's closing stage had ended at -0.136 ns from the
same entry figure.

3. Run 42: First Tree of the Mended Leaf Pass
=============================================

Run 42 was ``make final`` of commit 66019d4 (tree stage of a5d1126) from an
empty folder at ten threads, stopped in its tree repair once its trial
tree had been read. ``scripts/clock_report.tcl`` on its 4_1_cts.odb, on a
trial global route at slow in func mode, gave insertion 2.979 ns (pass)
and skew 0.727 ns (fail). The earliest registers, u_slot_sched.b_sel[0]
and its neighbours at 2.252 to 2.279 ns, hung on leaves joined to
clkbuf_1_0_0 and clkbuf_1_1_0 of group 3 by the late-leaf moves, and no
early-leaf delay followed them. The leaf pass now moves late leaves first
and measures the early ones after (3476ca6).

4. Run 43
=========

Run 43 is ``make final`` of commit 3476ca6 from an empty build folder at
ten threads. Its ECO stage stopped with RSZ-0074 (section 1). The build
then went on with ``make final`` at commit 81cb0ba in the same folder,
which ran the ECO stage and every stage after it again. The files read by
the stages before the ECO stage are the same at both commits. The stage
times are listed below.

=======================  ==========
Stage                    Run 43 (s)
=======================  ==========
synthesis                134
global placement         202
placement repair         56
tree                     2,655
tree repair              449
global route             462
detailed route           1,818
extraction               24
ECO                      577
ECO extraction           25
closing stage, first     828
closing extraction       29
closing stage, second    443
final                    73
GDS                      12
=======================  ==========

4.1 Tree
--------

The tree stage moved 13 of 22 register clock pins over 0.130 ns to a leaf
and buffered 9, moved 8 late branches and 26 late leaves up their tree,
put 547 delay buffers ahead of early leaves and took 17 back, moved 5 late
gates up their path and put 103 delay buffers ahead of early gates. It
reported 17 leaves late with no upper net in reach. Its trial
tree (4_cts.odb), measured by ``scripts/clock_report.tcl`` on a trial
global route at slow:

=============================  ==========  ==========  ===============
Item                           func slow   shift slow  Target
=============================  ==========  ==========  ===============
Insertion                      2.955 ns    2.982 ns    at most 3.0 ns
Skew                           0.492 ns    0.578 ns    at most 0.6 ns
Register spread                0.492 ns    0.578 ns    at most 0.5 ns
                                                       (shift)
Stagger at every pair                      2.089 to    2.0 to 3.0 ns
                                           3.078 ns
Memory clock lead              0.073 to                0 to 0.6 ns
                               0.183 ns
=============================  ==========  ==========  ===============

The shift misses come from group 2's shift output, 0.076 ns ahead of its
func output (section 1, shift clock inputs). The latest registers at slow
are u_slot_sched.tap_line[0] to [2] and bank_zero on the clock pin buffers
that the slew pass put on them, 2.93 to 2.96 ns.

4.2 ECO and Closing Stages
--------------------------

The ECO stage timed the shift outputs at +0.029, +0.036, -0.062 and
+0.027 ns after func in groups 0 to 3, put one delay buffer ahead of group
2's A1 and read +0.013 ns after. Its latest register not moved was at
2.945 ns. Of 51 clock pins over the slew limit, late or early, it moved 2
to a leaf; 49 late pins had no earlier leaf in reach, and 1 branch was
lifted. Its repair added 21 cells and resized 10. The first closing run
resized 10 cells and added 8 hold buffers; the second changed nothing.

Setup at slow in func mode and hold at fast, as each stage reported them:

=============================  ==========  ==========
Stage and view                 Setup WNS   Hold WNS
                               (ns)        fast (ns)
=============================  ==========  ==========
Tree repair, placement         +0.034      +0.068
estimate
ECO entry, route extraction    -0.241      -0.025
ECO, repair's own view         +0.068      +0.061
ECO, extraction read again     -0.153      +0.061
ECO, second round              +0.085      +0.061
ECO, second round read again   -0.256      +0.061
First closing run, entry       -0.313      +0.011
First closing run, sized       -0.164      +0.066
Second closing run, entry      -0.135      +0.066
Final database                 -0.135      +0.066
=============================  ==========  ==========

The final database misses setup on u_out_tx.left_q[0] to left_q[50]
(-0.135 ns) and lane 1's pp_hl_q[2] to product[46] (-0.035 ns).

4.3 Clock Modes and Sign-off
----------------------------

Run 43's sign-off, own checks and CI were started on its final database,
and the machine was replaced before they ended; none of their results is
recorded. Its final database read at slow in func mode by a script that
was not kept gave an insertion of 3.072 ns at u_bank4.wen_q.

5. Run 44 and Experiments 44a and 44b
=====================================

Run 44 is ``make final`` of commit 81cb0ba from an empty build folder at
ten threads, with two database writes added to the tree stage outside the
commit to keep its state before the late-branch and slew passes. Every
figure of its stages up to the ECO stage's entry equals run 43's: the tree
stage's counts and shift outputs, the tree repair's +0.034 ns of setup and
+0.068 ns of hold, and the ECO stage's entry at -0.241 ns of setup and
-0.025 ns of hold at fast. ``scripts/clock_report.tcl`` on its 4_1_cts.odb,
on a trial global route at slow:

=============================  ==========  ==========  ===============
Item                           func slow   shift slow  Target
=============================  ==========  ==========  ===============
Insertion                      2.963 ns    2.988 ns    at most 3.0 ns
Skew                           0.490 ns    0.570 ns    at most 0.6 ns
Register spread                0.490 ns    0.570 ns    at most 0.5 ns
                                                       (shift)
Stagger at every pair                      2.089 to    2.0 to 3.0 ns
                                           3.070 ns
Memory clock lead              0.073 to                0 to 0.6 ns
                               0.181 ns
=============================  ==========  ==========  ===============

Experiment 44a ran the ECO stage of commit d0bcff8 and the stages after it
on run 44's route in the same folder, at ten threads. Experiment 44b ran
those of commit c58761a on a copy of the folder at four threads. Both keep
run 44's tree, so their insertion shows what the ECO stage alone gives.

===================================  ==============  ==============
Step                                 44a (d0bcff8)   44b (c58761a)
===================================  ==============  ==============
Registers delayed, delay cells       115, 123        115, 123
Gates delayed, delay cells           0, 0            7, 8
ECO, after the gate delays           -0.241 ns       -0.062 ns
ECO, repaired (sizing only)          -0.111 ns       +0.069 ns
ECO, extraction read again           -0.111 ns       +0.071 ns
First closing run, entry             -0.084 ns       +0.076 ns
Final database, setup slow           -0.084 ns       +0.076 ns
Final database, hold fast            +0.064 ns       +0.064 ns
Final, func slow: insertion, skew    3.071, 0.480    3.073, 0.470 ns
Final, shift slow: insertion         3.111 ns        3.114 ns
Final, shift slow: register spread   0.441 ns        0.415 ns
Final, shift slow: stagger           2.248 to        2.188 to
                                     2.785 ns        2.791 ns
===================================  ==============  ==============

Both took the spread floor from the latest register left late (3.089 ns)
and delayed 115 registers below 2.669 ns. In 44b the gate step put two
cells ahead of u_out_tx's third accumulator gate (its registers' launch
slack 6.200 ns) and one or two ahead of six lane and address unit gates.
The sizing-only repair read the same slack on the extraction read again,
and the closing stage's entry read it within 0.03 ns. The insertion stays
at u_bank4.wen_q, on the clock pin buffer of run 44's tree. The clock
figures of the final databases come from ``scripts/clock_report.tcl`` on
each final extraction at slow.

6. Run 45
=========

Run 45 is ``make final`` from an empty build folder at eight threads,
begun at commit c00b5f3. The ECO stage's script changed twice while the
earlier stages ran (c58761a after experiment 44b, 5b4362c after its
trial tree), and the clone was brought to 5b4362c before the ECO stage
began; no file that an earlier stage reads differs between c00b5f3 and
5b4362c. The stage times are listed below.

=======================  ==========
Stage                    Run 45 (s)
=======================  ==========
synthesis                108
global placement         191
placement repair         45
tree                     1,598
tree repair              373
global route             509
detailed route           1,507
extraction               23
ECO                      549
ECO extraction           23
closing stage, first     38
closing extraction       22
closing stage, second    37
final                    64
GDS                      10
=======================  ==========

6.1 Tree
--------

The tree stage moved 13 of 22 register clock pins over 0.130 ns to a leaf
and buffered 9, four of them from the net one level up (u_bank4.wen_q,
u_slot_sched.tap_line[3], and u_bank6.men_q and ren_q, for which that net
is their tree's root net). It moved 8 late branches and 26 late
leaves up their tree, put 549 delay buffers ahead of early leaves and took
17 back, moved 5 late gates up their path and put 99 delay buffers ahead
of early gates. It reported 14 leaves late with no upper net in reach. The
group means at the second balance round were 2.632, 2.625, 2.664 and
2.618 ns (run 44: 2.719, 2.701, 2.743 and 2.710 ns), and each group's
shift output came 0.079 to 0.126 ns after its func output. Its trial tree
(4_cts.odb), measured by ``scripts/clock_report.tcl`` on a trial global
route at slow:

=============================  ==========  ==========  ===============
Item                           func slow   shift slow  Target
=============================  ==========  ==========  ===============
Insertion                      2.850 ns    2.960 ns    at most 3.0 ns
Skew                           0.475 ns    0.513 ns    at most 0.6 ns
Register spread                0.475 ns    0.513 ns    at most 0.5 ns
                                                       (shift)
Stagger at every pair                      2.165 to    2.0 to 3.0 ns
                                           2.963 ns
Memory clock lead              0.074 to                0 to 0.6 ns
                               0.179 ns
=============================  ==========  ==========  ===============

6.2 ECO and Closing Stages
--------------------------

The ECO stage took the four scan clock input buffers out, after which the
shift outputs read 0.023 to 0.027 ns before func, under half a step, and
no delay buffer went ahead of A1. Its latest register was at 2.934 ns,
and no register was later than the 2.95 ns ceiling. It moved 9 clock pins
to a leaf, delayed 2 registers below the 2.514 ns floor by one cell each,
and put 13 delay cells ahead of 7 register gates, 3 of them ahead of
u_out_tx's third accumulator gate. Its repair added 74 cells and resized
14. Both closing runs found setup and hold within their aims and changed
nothing.

Setup at slow in func mode and hold at fast, as each stage reported them:

=============================  ==========  ==========
Stage and view                 Setup WNS   Hold WNS
                               (ns)        fast (ns)
=============================  ==========  ==========
Tree repair, placement         +0.034      +0.068
estimate
Global route, its estimate     -1.214      +0.078
ECO entry, route extraction    -0.147      -0.045
ECO, after the gate delays     +0.034      -0.045
ECO, repaired (sizing only)    +0.034      +0.061
ECO, extraction read again     +0.033      +0.057
ECO, second round read again   +0.033      +0.061
Closing runs, entry            +0.055      +0.050
Final database                 +0.055      +0.050
=============================  ==========  ==========

The global route's estimate reads setup 1.2 ns worse than the extraction
of the routed design, as on run 44 (-1.135 ns), and its repair judges
the same way; the figure is given only to show the gap.

6.3 Sign-off and Own Checks
---------------------------

``signoff run -j 8 --record signoff/fdn_core.toml`` and ``make
own-checks`` (three threads) ran side by side on run 45's final database.
The sign-off ended SIGNOFF FAIL in 4,412 s: 27 checks passed, and slack,
electrical and record failed. The slack and record checks failed only
because nothing failed under tb/pending's rows for setup at slow and for
the record: setup was met at +0.055 ns at slow and hold at +0.050 ns, and
the record check wrote its 15 figures. The electrical check failed 13 of
its 37 items on one pin, clkbuf_0_g_clk[2].u_clk_mux.clk_out_regs/X,
which drove 10 loads against the fanout limit of 8 in every mode and
corner: the tree stage had fed the clock pin buffers of u_bank6.men_q and
ren_q from that net (section 1.2; mended in 063d865). The clocks check
passed 41 of 41, drc 3 of 3, lvs 12 of 12, gatesim 24 of 24, equiv 6 of
6 and rtl 7 of 7, and the power check read 30.50 mW.

``make own-checks`` passed every own check in 2,529 s. ``make clock-modes``
(``scripts/clock_modes.sh``) read every mode at both corners within its
targets:

=======  ======  =========  =====  ==========  ============  ============
Mode     Corner  Insertion  Skew   Register    Stagger       Memory lead
                                   spread      pairs
=======  ======  =========  =====  ==========  ============  ============
func     slow    2.985      0.490  0.490                     0.084 to
                                                             0.203
shift    slow    2.964      0.489  0.489       2.091 to
                                               2.844
capture  slow    2.985      0.490  0.490                     0.084 to
                                                             0.203
bist     slow    2.985      0.490  0.490                     0.084 to
                                                             0.203
func     fast    1.353      0.228  0.228                     0.044 to
                                                             0.097
shift    fast    1.345      0.228  0.228       2.348 to
                                               2.670
capture  fast    1.353      0.228  0.228                     0.044 to
                                                             0.097
bist     fast    1.353      0.228  0.228                     0.044 to
                                                             0.097
=======  ======  =========  =====  ==========  ============  ============

Figures in ns. The latest register at slow is lane 0's product[33], and
the earliest u_slot_sched.bank_en[5] in func mode and lane 0's
b0p_q[26] in shift mode. ``make handoff`` wrote the hand-off views in 623
s, ``make handoff-check`` read them back (HANDOFF CHECK PASS) and ``make
handoff-cases`` refused every spoiled copy (HANDOFF BAD PASS).

7. Run 46
=========

Run 46 is ``make final`` of commit 063d865 from an empty build folder at
eight threads, which differs from run 45's scripts only in the tree
stage's load limit on the net that feeds a clock pin buffer. Run 45's
sign-off and own checks shared the machine with its first stages. The
stage times are listed below.

=======================  ==========
Stage                    Run 46 (s)
=======================  ==========
synthesis                114
global placement         185
placement repair         55
tree                     1,754
tree repair              500
global route             588
detailed route           2,050
extraction               29
ECO                      694
ECO extraction           29
closing stage, first     490
closing extraction       31
closing stage, second    511
final                    79
GDS                      13
=======================  ==========

7.1 Tree
--------

The tree stage buffered the same nine register clock pins as run 45's,
two of them (u_bank4.wen_q and u_slot_sched.tap_line[3]) from the net one
level up; u_bank6.men_q and ren_q were fed from their own nets, as group
2's root net had no room. It moved 8 late branches and 26 late leaves up
their tree, put 546 delay buffers ahead of early leaves and took 16 back,
moved 5 late gates up their path and put 99 delay buffers ahead of early
gates, and reported 14 leaves late with no upper net in reach. The group
means at the second balance round were 2.632, 2.625, 2.667 and 2.618 ns.
Its trial tree (4_cts.odb), measured by ``scripts/clock_report.tcl`` on a
trial global route at slow:

=============================  ==========  ==========  ===============
Item                           func slow   shift slow  Target
=============================  ==========  ==========  ===============
Insertion                      2.849 ns    2.960 ns    at most 3.0 ns
Skew                           0.478 ns    0.507 ns    at most 0.6 ns
Register spread                0.478 ns    0.507 ns    at most 0.5 ns
                                                       (shift)
Stagger at every pair                      2.177 to    2.0 to 3.0 ns
                                           2.950 ns
Memory clock lead              0.074 to                0 to 0.6 ns
                               0.180 ns
=============================  ==========  ==========  ===============

7.2 ECO and Closing Stages
--------------------------

The route differs from run 45's throughout. The ECO stage took the four
scan clock input buffers out, after which the shift outputs read 0.023 to
0.027 ns before func, and added no delay buffer ahead of A1. Its latest
register not moved was at 2.948 ns; of 31 clock pins over the slew limit,
late or early, it moved 8 to a leaf, 12 late pins had no earlier leaf in
reach, and 2 branches were lifted. It delayed 22 registers below the
2.554 ns floor by one cell each and put 12 delay cells ahead of 7 register
gates. The gate step could give lane 1's product gate 2 of the 4 cells
that its worst path lacked before its registers reached the block's latest
register. The repair added 82 cells and resized 13. The first closing run
added 10 hold buffers and resized nothing; the second changed nothing.

=============================  ==========  ==========
Stage and view                 Setup WNS   Hold WNS
                               (ns)        fast (ns)
=============================  ==========  ==========
Tree repair, placement         +0.034      +0.068
estimate
ECO entry, route extraction    -0.212      -0.023
ECO, after the gate delays     -0.033      -0.023
ECO, repaired (sizing only)    -0.033      +0.060
ECO, extraction read again     -0.031      +0.055
ECO, second round read again   -0.031      +0.060
First closing run, entry       -0.009      +0.036
First closing run, sized       -0.009      +0.061
Second closing run, entry      -0.009      +0.061
Final database                 -0.009      +0.061
=============================  ==========  ==========

The final database misses setup at slow on lane 1's pp_hl_q[2] to
product[46] alone (-0.009 ns).

8. Sign-off, Own Checks and Hand-off Views
==========================================

``signoff run -j 8 --record signoff/fdn_core.toml``, ``make own-checks``
(three threads) and ``make handoff`` (two threads) ran side by side on run
46's final database, with tb/pending as committed at 52e9767, which lists
setup at slow and the clock port buffer. The sign-off ended SIGNOFF OPEN
in 4,571 s: 27 checks passed, slack and electrical were open, and frozen,
rebuilt, levels, faults and record were not applicable. The slack check is
open on setup at slow in func and bist, -0.0088 ns on 1 of 15,663
endpoints (lane 1's pp_hl_q[2] to product[46]), and the electrical check
on its port_buffers item (the clk port), each under its row. Hold is met
at +0.061 ns (fast). The clocks check passed 41 of 41, drc 3 of 3, lvs 12
of 12, gatesim 24 of 24, equiv 6 of 6 and rtl 7 of 7, and the power check
read 30.56 mW. The record check wrote its 15 figures to runs/signoff.csv
without comparing them (not applicable).

``make own-checks`` passed every own check in 2,923 s: xcheck,
floorplan, chains (429 to 432, 0.70%), scan shift, timed scan shift,
timed reset, reset drivers, clock-modes, hold area (1.41%), IR drop
(0.661% VDD, 0.638% VSS at 1.25 times the workload's 63.4 mW), TM2
spacing, bist-final (0x0002, 0x0106 and 0x1006) and scan capture (6
patterns, 41,406 bits known and equal to zero delay). ``make
clock-modes``:

=======  ======  =========  =====  ==========  ============  ============
Mode     Corner  Insertion  Skew   Register    Stagger       Memory lead
                                   spread      pairs
=======  ======  =========  =====  ==========  ============  ============
func     slow    2.988      0.464  0.462                     0.088 to
                                                             0.214
shift    slow    2.967      0.461  0.461       2.079 to
                                               2.816
capture  slow    2.988      0.464  0.462                     0.088 to
                                                             0.214
bist     slow    2.988      0.464  0.462                     0.088 to
                                                             0.214
func     fast    1.398      0.254  0.238                     0.040 to
                                                             0.103
shift    fast    1.391      0.238  0.238       2.341 to
                                               2.700
capture  fast    1.398      0.254  0.238                     0.040 to
                                                             0.103
bist     fast    1.398      0.254  0.238                     0.040 to
                                                             0.103
=======  ======  =========  =====  ==========  ============  ============

Figures in ns. The latest register at slow is lane 0's product[29], below
a gate that the ECO stage delayed by three cells, and the earliest
u_mbist_ctrl.element_q[0]; the skew in func mode counts from
u_coef.u_ram's BIST clock pin.

``make handoff`` wrote the hand-off views in 748 s, ``make handoff-check``
read them back (HANDOFF CHECK PASS, 191 s) and ``make handoff-cases``
refused every spoiled copy (HANDOFF BAD PASS, 530 s).
runs/routed_2_0.png is run 46's layout (``make layout-picture``).

9. Open
=======

- Setup at slow misses by 0.0088 ns on one endpoint (section 8). The ECO
  stage's gate delays for setup stop at the block's latest register, and
  the gate of lane 1's product registers got 2 of the 4 cells that the
  path lacked; the closing stage's sizing found no gain. Run 45 met setup
  by 0.055 ns on a route that differs throughout.
- The clk port drives the group muxes with no buffer between (section
  1.3). A buffer there costs about 0.10 ns of insertion, which run 46 does
  not have to spare (0.012 ns at slow).
- The tree stage still reports 14 leaves late with no upper net in reach.
  The final database's latest register arrives 0.14 ns after the trial
  tree's (2.988 against 2.849 ns in func mode at slow), partly through the
  ECO stage's gate delays. The ECO stage's late step found no earlier leaf
  for 12 registers over its 2.95 ns ceiling; its 22 register delays kept
  the early end within 0.42 ns of the latest register.
- The scripts that read each register's clock path on the trial route and
  the extraction, and the relocation trial of section 1.4, were not kept.
