.. ======================================================================
.. twelfth_route.rst
.. Release 2.0: gated RTL, trial trees before the first route
.. ======================================================================

==============================================
Release 2.0: Gated RTL and Trial Trees
==============================================

1. RTL and Function
===================

Release 2.0 is release 1.1's function with 237 register clock gates
(specification, section 11). The checks below ran on the gated RTL of
commit d3b0a53, with signoff 1.6d and Yosys 0.69+post.

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
``make bench``                         lock, design and bench pass (20 of 20 items, the
                                       twelve runs of design.json)
``make mutants``                       coverage and mutants pass; five survivors, none in
                                       the gating logic (runs/mutants.rst, section 3)
``make xcheck``                        XCHECK PASS, 2,600 cycles
``make gating-check``                  GATING CHECK PASS: 264 gates over 5,888
                                       flip-flops, no load at a closed gate in any run,
                                       the workload's open edges as committed
``make gating-cases``                  both spoiled gates fail their own item
``make synth``                         54,641 logic cells (ceiling 62,000), 6,974
                                       flip-flops, 275 clock gates; every ``u_cg_*`` gate kept
CI (.ci/run, clean clone of d8ed577)   passed in 1,088 s
=====================================  ==================================================

The sign-off's equiv and rtl checks need the final database, and have not
run on release 2.0 yet. The registers that release 1.1 held twice were
merged by comparing the RTL's register names with the synthesized
netlist's, which left no merged pair.

The placed database (run 32, make place at eight threads, 3_place.odb)
passes the floorplan check (placed utilization 54.146%, netlist 52.179%),
the chain check (16 chains of 429 to 432, spread 0.70%, groups 2,160, 429,
429 and 3,882 flip-flops, 6,900 in all) and ``signoff run --early``.

2. Run 32: Trial Tree of the Stock Tree Stage
=============================================

The tree stage of release 1.0 (flow/scripts/cts.tcl at commit d8ed577) ran
on run 32's placement in 2,039 s at eight threads. Its database was
measured by ``scripts/clock_report.tcl`` on a trial global route with the
flow's layers and adjustments (CLOCK_GLOBAL_ROUTE=run), at the slow
corner.

=============================  ============  ============  ===============
Item                           func, slow    shift, slow   Target
=============================  ============  ============  ===============
Insertion                      3.077 ns      3.105 ns      at most 3.0 ns
Skew                           0.634 ns      0.634 ns      at most 0.6 ns
Register spread                0.633 ns      0.634 ns      at most 0.5 ns
Register median                2.68 ns       2.68 ns
Stagger at every pair                        2.275 to      2.0 to 3.0 ns
                                             2.981 ns
=============================  ============  ============  ===============

The same measurement of release 1.0's tree (run 27's 4_1_cts.odb) gave a
shift spread of 0.554 ns and insertion 2.826 ns, and that tree reached
0.490 ns after the timing repair and the global route stage. Release 2.0's
registers lie 0.22 ns later at the median, and group 3 spreads from 2.47
to 3.11 ns (MBIST controller registers at the late end).

The tree builder puts a tree of its own below each register gate, three
levels deep with four leaves for 16 flip-flops, and then delays the free
branches at each group's root to match: group 3's root took seven delay
buffers (delaybuf_58 to delaybuf_64), about 0.7 ns. The gated leaves are
then five cells below the gate's clock pin, and the free registers wait
for them. The stage's later corrections cannot take delay out of the
roots.

Run 33 tried a deeper change on the same placement: the tree below each
register gate taken out, so that the gate drove two or three leaf buffers
of at most eight flip-flops directly, every balance chain of the tree
builder taken out, late leaves with no upper net in their window moved to
the nearest earlier net of at most 64 registers with delay buffers for
the difference, and a last pass moving a register more than 0.19 ns from
the median to a leaf of its own branch within 250 um. It took 3,141 s at
seven threads, removed 1,324 tree buffers and 112 chain buffers and added
717 delay buffers. On the same measurement its insertion was 2.929 ns
(pass), and its register spread 0.944 ns (fail): the registers from the
5th to the 95th percentile lay between 2.317 and 2.533 ns, but
u_slot_sched.idle_q[0] arrived at 1.985 ns, some MBIST controller
registers near 2.22 ns, and bank 0's address and enable registers and an
MBIST compare register at 2.93 ns with no leaf in reach. The script
changes of run 33 were not committed, and the run cannot be rebuilt from
the repository; the tree stage kept its stock structure (section 4).

3. Run 32: Route and ECO Stage of the Stock Tree
================================================

Run 32's tree went on through the timing repair and both routes (``make
route`` at eight threads; detailed route 2,493 s). On the routed database,
extracted by ``scripts/clock_report.tcl`` at the slow corner, the tree
still missed three of the clock targets:

=============================  ============  ============  ===============
Item                           func, slow    shift, slow   Target
=============================  ============  ============  ===============
Insertion                      3.045 ns      3.066 ns      at most 3.0 ns
Skew                           0.626 ns      0.607 ns      at most 0.6 ns
Register spread                0.607 ns      0.607 ns      at most 0.5 ns
Register percentiles           2.420 (min),  2.458 (min),
                               2.600 (5%),   2.623 (5%),
                               2.781 (95%),  2.806 (95%),
                               2.829 (99%)   2.852 (99%)
Stagger at every pair                        2.253 to      2.0 to 3.0 ns
                                             2.946 ns
=============================  ============  ============  ===============

Eight registers made the late end alone: seven address and enable
registers of bank 0 and ``u_mbist_ctrl.compare_q2[0]``, at 3.065 ns in
shift mode, where the next latest register was at 2.893 ns. All eight
hang on clkbuf_leaf_85 of group 3, which stands beside bank 0 at (974,
2139) um and is driven from clknet_5_15_0, whose buffer stands 810 um
away at (753, 1549) um. clkbuf_leaf_84, 45 um from it, hangs on the net
above (clknet_3_3_0), and its registers arrived on time (2.63 ns on the
trial route against 2.96 ns for clkbuf_leaf_85's). The tree stage's leaf
pass had looked for an upper net by its driver's place only, and found
none within 600 um.

The ECO stage (``make signoff`` of the same commit, in a copy of the build
folder) then stopped on its clock pin rule: seven register clock pins were
moved to leaves, and ``u_slot_sched.tok_v[7]``, hanging 640 um from its
driver on clknet_5_14_0 with 0.228 ns of slew at slow, had no free leaf of
its branch within 250 um (``eco: clock pin ... no leaf net of its branch
within 250 um``). The tree builder had hung it, tok_v[6] and
``u_bank0.addr_q[8]`` straight on upper nets 170 to 640 um from their
drivers.

4. Run 34: Leaf Moves by the Nearest Pin, Register Pins on Leaves
=================================================================

Two changes to the tree stage follow from section 3
(flow/scripts/cts.tcl):

- **Leaves.** A late leaf may join an upper net of its branch wherever
  that net's wire passes: each candidate net offers its driver and every
  buffer input on it, with that pin's arrival, and the reach of 600 um is
  measured to the nearest of them. The leaf may land up to half of the
  late limit (0.06 ns) after the time that it wants, which still leaves it
  within the late limit of its group's mean. On run 32's trial route,
  clkbuf_leaf_84's input arrived 0.015 ns after the time that
  clkbuf_leaf_85 wanted.
- **Register clock pin slew.** Before the leaf pass, every register clock
  pin over 0.130 ns of slew on the trial route (the ECO's 0.150 ns less 20
  ps) moves to the nearest leaf of its own branch by the ECO's rule, and
  gets a sg13g2_buf_4 of its own where there is none.

The tree stage ran on run 32's placement in 1,888 s at eight threads. It
moved 12 of 14 register clock pins over 0.130 ns to a leaf and buffered
two (``u_slot_sched.tok_v[6]``, and tok_v[7] then joined that buffer), and
moved 70 late leaves up their tree (5 undone), against 19 in run 32. Its
trial tree, measured as in section 2 at both corners:

=============================  ==========  ==========  ==========  ==========  ===============
Item                           func slow   shift slow  func fast   shift fast  Target
=============================  ==========  ==========  ==========  ==========  ===============
Insertion                      3.041 ns    3.068 ns    1.342 ns    1.350 ns    at most 3.0 ns
Skew                           0.597 ns    0.571 ns    0.236 ns    0.224 ns    at most 0.6 ns
Register spread                0.571 ns    0.571 ns    0.225 ns    0.224 ns    at most 0.5 ns
Stagger at every pair                      2.308 to                2.393 to    2.0 to 3.0 ns
                                           2.946 ns                2.673 ns
=============================  ==========  ==========  ==========  ==========  ===============

At slow in shift mode, 6,889 of the 6,900 registers lay between 2.498
and 2.829 ns (median 2.688 ns). The eleven others were late: the eight of
clkbuf_leaf_85 and ``u_bank0.addr_q[8]`` at 3.025 to 3.028 ns, and
tok_v[6] and tok_v[7] at 3.068 ns. The leaf pass had joined
clkbuf_leaf_82, clkbuf_leaf_85 and the clock pin buffer of tok_v[6] to the
net of a chain of six sg13g2_buf_2 delay buffers ahead of the early leaf
clkbuf_leaf_26, which ``u_bank0.addr_q[8]`` had joined; that net then
drove four buffers and 210 um of wire from a sg13g2_buf_2, and the later
passes took buffers back from the chain. A place to join is now a net that
a tree buffer (sg13g2_buf_8 or sg13g2_buf_16) drives (run 35). Run 34's
tree went on to routing beside run 35, so that its later stages show any
fault ahead of run 35's.

Run 34 routed with no overflow (detailed route 1,972 s at eight threads).
Its ECO stage read setup at -0.454 ns (slow) and hold at -0.061 ns (fast)
on the extraction, the worst setup on ``u_addr_unit.half_high_q[31]``, and
moved 28 early register clock pins to later leaves. The setup repair then
stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place24576/X' and net 'net24576' at grid (1285200, 1962000): found
    route to 1 pins, expected 4
    Error: eco.tcl, 322 RSZ-0074

net24576 joins a sg13g2_buf_8 to four gates within 12 um, inside one
routing cell. Repeated without rebuffering (-skip_buffering), the repair
stopped on the same net at its first iteration, so the fault lies in the
net's global route as the first repair left it, not in the rebuffering
move. Routing the changed nets again (``global_route -end_incremental``
and ``-start_incremental``) and repeating the repair did not clear it
either (section 6). Run 34 was not taken further.

5. Run 35: Trial Tree with Tree Buffers as Join Points
======================================================

Run 35 is run 34 with the leaf pass's places to join limited to nets that
a tree buffer drives (flow/scripts/cts.tcl as committed with this record),
on the same placement. The tree stage took 2,423 s at seven threads. It
moved the same 12 register clock pins and buffered the same two, moved 66
late leaves up their tree (2 undone), and its later passes took back 64
delay buffers from late leaves, moved 10 late gates up their path and put
58 delay buffers ahead of early gates. Its trial tree, measured as in
section 2:

=============================  ==========  ==========  ==========  ==========  ===============
Item                           func slow   shift slow  func fast   shift fast  Target
=============================  ==========  ==========  ==========  ==========  ===============
Insertion                      2.842 ns    2.867 ns    1.289 ns    1.298 ns    at most 3.0 ns
Skew                           0.399 ns    0.371 ns    0.183 ns    0.170 ns    at most 0.6 ns
Register spread                0.374 ns    0.371 ns    0.172 ns    0.170 ns    at most 0.5 ns
Stagger at every pair                      2.297 to                2.396 to    2.0 to 3.0 ns
                                           2.745 ns                2.621 ns
Memory clock lead              0.057 to                0.031 to                0 to 0.6 ns
                               0.214 ns                0.097 ns
=============================  ==========  ==========  ==========  ==========  ===============

Every clock target holds at the tree stage with at least 0.05 ns to
spare at both corners, as section 11.4 of the specification asks: the
narrowest margins are the slow insertion in shift mode (0.133 ns) and the
slow register spread in shift mode (0.129 ns). At slow in shift mode the
registers lie between 2.496 ns (``u_bank0.rd_q[6]``) and 2.867 ns
(``u_bank0.addr_q[8]``), median 2.687 ns; the bank 0 registers of
clkbuf_leaf_85 now arrive at 2.858 ns.

Run 35 went on with ``make final`` at eight threads (timing repair 430 s,
global route 636 s with no overflow, detailed route 1,706 s, ECO stage and
final). The ECO stage read setup at -0.298 ns on the extraction, moved no
clock pin (32 early registers had no later leaf in reach), and ended at
-0.123 ns on the extraction again. On the final database a partial
sign-off (``signoff run --only slack,clocks,electrical,power``) gave:

::

    PASS  power        4 of 4 items passed, 293 s
    PASS  electrical   37 of 37 items passed, 324 s
    FAIL  slack        82 of 84 items passed, 324 s
            fail setup/func/slow_1p08V_125C: -0.097913 ns (at least 0),
            u_addr_unit.half_low_q[8]$_DFFE_PP_/Q to
            u_addr_unit.q_neg0_q[48]$_DFFE_PP_/D; 12 of 15649 endpoints
            miss, by 0.3523 ns in all
    PASS  clocks       41 of 41 items passed, 590 s
    figures: power_mw=30.908 period_ns=11.625 setup_slack_ns=-0.097913
             hold_slack_ns=0.054991

The workload power is 30.91 mW, against the goal of 42.0 mW and release
1.1's 50.53 mW. ``make clock-modes`` passed seven of its eight runs and
failed shift mode at slow on insertion, 3.007 ns at ``u_bank0.ren_q``
(skew 0.449 ns, register spread 0.449 ns, stagger 2.194 to 2.822 ns). The
routed tree at slow is thus about 0.14 ns later at its late end than the
trial tree, more than the 0.05 ns that the tree stage keeps in hand.

The twelve setup misses lie on two families of paths: the address unit's
Lagrange half products (``u_addr_unit.half_low_q`` to ``q_neg0_q[48..50]``
and ``half_b_q`` to ``half_high_q[31..33]``) and lane 1's side result
(``product`` to ``pos_next``). On the latter, the capture registers behind
``g_lane[1].u_lane.u_cg_side_1`` were clocked 0.29 ns before the product
registers that feed them, while every path out of them had 8.5 ns to
spare.

6. Run 36: ECO Stage with Late Registers and Gated Capture Skew
===============================================================

Two steps join the ECO stage (flow/scripts/eco.tcl):

- **Late registers.** A register later than 2.90 ns at slow on the
  extraction moves to a leaf of its own branch whose registers, all of
  them, arrive at least 0.05 ns before that ceiling, as early registers
  already move to later leaves. A late register with no such leaf in reach
  has its branch lifted: the buffer two levels above its leaf takes its
  input one level higher, past one buffer, where every register below that
  buffer is within 0.10 ns of the ceiling and the net above, driven by a
  buffer, has fanout room. A first form judged a leaf by its registers
  less those being moved, and so moved ``u_bank0.ren_q`` from
  clkbuf_leaf_82 to clkbuf_leaf_85, both late; that attempt was stopped
  before its repair.
- **Gated capture skew.** The clock gate of a capture register within 0.10
  ns of a setup miss, clocked before its launch register, gets sg13g2_buf_2
  delay cells ahead of its clock pin, one for each 0.08 ns up to the lag.
  A gate is delayed only by what its registers can give as launch
  registers with 0.10 ns to spare, and never past the block's latest
  register. Hold is repaired after it, as before.

A first form of the repair step repeated a setup repair that stopped with
RSZ-0074 after routing the changed nets again; on run 34's database all
four attempts stopped on the same net, so that form was dropped. Run 35's
ECO stage had not met RSZ-0074.

The first run of the skew step stopped with signal 11 in
``sta::Properties::getProperty(sta::PathEnd*)``: the path ends of
``find_timing_paths`` were read after arrival queries had freed them. The
step now reads every path end out first. Run on run 35's final database
with its own extraction, the step then delayed three gates by one cell
each (``u_addr_unit.u_cg_q0_2``, ``u_cg_c1`` and a Hadamard sum gate) and
took the worst setup from -0.098 to -0.074 ns. On that view the lane side
results lag their launch by only 0.031 ns, against 0.29 ns on the ECO
stage's extraction, so the ECO stage's clock view and the final one
differ by up to a quarter of a nanosecond on some gated branches.

The ECO stage was then run three ways on run 35's routing, each in a build
folder of its own at seven or eight threads:

======  ===============================================  ================  ===============  ==============
Run     ECO stage                                        Repair's view     Extraction read  Final database
                                                         (each round)      again            (flow report)
======  ===============================================  ================  ===============  ==============
36      late moves, 16 branches lifted, 3 gates          +0.035 ns         -0.109 ns        not built
        delayed, one repair round
37      as run 36, and a second repair round on the      +0.035 ns,        -0.074 ns        -0.036 ns
        extraction read again                            -0.018 ns
38      as run 37, with last gasp and 200 iterations     +0.052 ns,        -0.074 ns        -0.080 ns
                                                         +0.101 ns
======  ===============================================  ================  ===============  ==============

Setup at slow in func mode is given in each column. Hold stayed above
+0.050 ns at fast in all three. Run 38's repair reached its margin in its
own view and ended no better than run 37's, so the repair's view is
optimistic by 0.1 to 0.2 ns on these paths and more effort does not
help. The second round (run 37) is kept and the harder settings are not.
The misses lie on the address unit's half products and lane 1's side
result.

7. Run 37: Sign-off and Own Checks
==================================

Run 37's final database went through ``signoff run signoff/fdn_core.toml``
at eight cores and ``make own-checks`` beside it, in the run's own build
folder. The sign-off failed on setup alone:

::

    FAIL  slack        82 of 84 items passed, 436 s
            fail setup/func/slow_1p08V_125C: -0.035998 ns (at least 0),
            g_lane[1].u_lane.product[13]$_DFFE_PP_/Q to
            g_lane[1].u_lane.pos_next[18]$_DFFE_PP_/D; 9 of 15649
            endpoints miss, by 0.1535 ns in all
            fail setup/bist/slow_1p08V_125C: (the same path)

The run took 4,591 s and ended ``SIGNOFF FAIL fdn_core (not signed off):
28 passed; failed: slack, record``. The record check compares the figures
with runs/signoff.csv, which holds release 1.0's rows, and release 2.0's
power and cells lie far outside 2% of them; the file is renewed only by a
passing run with --record. Every other check passed, among them bench (20
of 20), coverage, mutants, equiv (6 of 6), rtl (7 of 7), gatesim (24 of
24, the return_mute run included), drc (0 violations), lvs (12 of 12),
clocks (41 of 41), electrical (37 of 37), power, ir, routing and goals
(power 30.98 mW against the goal of 42.0 mW). Of the own checks, every
one passed except clock-modes:

=========================  ===================================================
Check                      Result on run 37
=========================  ===================================================
xcheck                     XCHECK PASS, 2,600 cycles
floorplan                  all items passed
chains                     16 chains, 429 to 432, groups 2,160, 429, 429 and
                           3,882, all items passed
scan shift, zero delay     SCAN SHIFT PASS, 16 chains, 1,296 shift cycles
clock-modes                FAIL in four of eight runs: skew 0.849 ns and
                           shift spread 0.854 ns at slow, stagger down to
                           1.806 ns
hold area                  1.32% of the standard-cell area (1,046 hold cells)
IR drop                    0.544% VDD, 0.715% VSS at 1.25 times the workload
                           (63.1 mW own annotation; shift 47.3 mW)
TopMetal2 spacing          pass
reset drivers              RESET MACRO DRIVERS PASS
timed reset                TIMED RESET PASS
scan shift, timed          SCAN SHIFT TIMED PASS, clocks 2.5 ns apart
MBIST, final netlist       BIST FINAL PASS, 3 runs
scan capture               SCAN CAPTURE PASS, 6 patterns, 41,400 bits
=========================  ===================================================

The clock-modes miss came from the ECO stage's late moves, which put
``u_ain_rx.packet_state_q[1]`` on a net of the gate tree whose own
registers arrive at about 2.1 ns, because the candidate leaf was judged by
the registers behind its gates. The leaf is now judged by its own
registers (run 39).

8. Run 39: ECO Stage with Leaves Judged by Their Own Registers
==============================================================

Run 39 is run 37's ECO stage with that fix, on run 35's routing at seven
threads. Its ECO stage moved 15 clock pins to a leaf and lifted 16
branches; the flow's final report read setup -0.080 ns at slow and hold
+0.055 ns at fast. ``make clock-modes`` passed every run:

=====  ======  =========  ======  ==========  ===============  ==========
Mode   Corner  Insertion  Skew    Reg spread  Stagger pairs    Macro lead
=====  ======  =========  ======  ==========  ===============  ==========
func   slow    2.930      0.441   0.397                        0.036 to
                                                               0.264
shift  slow    2.959      0.402   0.402       2.199 to 2.748
func   fast    1.380      0.252   0.219                        0.028 to
                                                               0.126
shift  fast    1.385      0.219   0.219       2.370 to 2.667
=====  ======  =========  ======  ==========  ===============  ==========

Capture and bist read as func. Figures are in ns. Run 39's database
was drawn by ``make layout-picture`` (scripts/layout_picture.py) into
runs/routed_2_0.png, which now holds run 41's picture
(runs/thirteenth_route.rst).

The sign-off checks that depend on the layout (all but lock, design,
bench, coverage, mutants, drc, frozen, record and the others that the RTL
alone decides) were run on run 39's final database with ``--only``. All
passed but slack, which read -0.080 ns at slow in func and bist mode, on
the same lane 1 path, with 12 of 15,649 endpoints missing by 0.509 ns in
all. Its own checks passed up to the timed reset when this record was
written; the rest had not ended.

9. Release 1.1 and Release 2.0
==============================

The figures of release 1.1 (run 30) and release 2.0 (run 37, clock figures
from run 39) are compared below. Power is the sign-off's workload figure
at the typical corner.

============================  ====================  ====================
Figure                        Release 1.1           Release 2.0
============================  ====================  ====================
Workload power                50.53 mW              30.98 mW
Clock network                 24.42 mW              14.30 mW
Sequential                    17.39 mW              7.69 mW
Combinational                 5.72 mW               5.98 mW
Macros                        3.00 mW               3.00 mW
Internal, switching           37.82, 12.67 mW       21.67, 9.27 mW
Leakage                       0.032 mW              0.033 mW
Logic cells                   53,445                54,592
Placed cells                  76,295                78,549
Standard-cell area            1.2416 mm2            1.2936 mm2
Flip-flops (sign-off count)   6,988                 6,974
Register clock gates          none                  237
Insertion, slow, shift        2.843 ns              2.959 ns (run 39)
Skew, slow, func              0.575 ns              0.441 ns (run 39)
Shift register spread, slow   0.469 ns              0.402 ns (run 39)
Stagger, slow                 2.248 to 2.969 ns     2.199 to 2.748 ns
                                                    (run 39)
Setup, func, slow             +0.110 ns             -0.036 ns (run 37),
                                                    -0.080 ns (run 39)
Hold, fast                    +0.032 ns             +0.050 ns (run 37)
IR drop, sign-off item        0.38%                 0.18%
============================  ====================  ====================

The power goal is met with 11 mW to spare, 38.7% below release 1.1,
against the 17.4 mW (34%) that section 11.5 of the specification
expected. Release 2.0 is not signed off: setup at slow misses on lane 1's
side result in both runs, and run 37 misses the clock targets.
