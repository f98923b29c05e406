.. ======================================================================
.. sixth_route.rst
.. Run 22 from a clean clone, its sign-off, and the hand-off models
.. ======================================================================

===================================================
Sixth Pass, a Clean Build with the Late-Branch Tree
===================================================

1. Run 22
=========

Run 22 was built by ``make final`` at six threads on a clean clone of
commit 43efc06, from synthesis on, with build/ linked to an empty folder.
It is the first full layout with the tree changes of commit 1b51ed9 (late
branches moved up their own path, mux shift inputs balanced on probe
clocks) and with the ECO and final stages reading the extraction before
the SDC (commit 5b4f3f2). No stage was run by hand or pulled in between
stages. The flow took 7,884 s from synthesis to GDS, of which the tree took
1,796 s, its repair 720 s, global route 1,104 s, detailed routing 2,626 s
and the ECO 845 s. The flow's own figures are listed below, at slow unless
marked.

==========================  =====================================================
Stage                       Result
==========================  =====================================================
Placement                   setup +0.036 ns
Tree and repair             setup +0.122 ns, hold +0.055 ns slow, +0.066 ns fast
Global route, repaired      setup -0.737 ns (before repair -1.095 ns); tree at
                            slow nominal: func insertion 2.772 ns, skew 0.434 ns;
                            shift spread 0.508 ns
Detailed route              diode rounds 42, then 0 nets
ECO before repair           setup +0.016 ns, hold -0.002 ns fast
ECO repair                  10 memory inputs sized up for slew, 12 cells added,
                            11 resized; setup +0.051 ns, hold +0.031 ns fast
ECO reroute                 93 touched nets and 311 trunks
ECO, extraction read again  setup +0.023 ns, hold +0.028 ns fast
Final                       setup +0.017 ns, hold +0.011 ns fast; read data
                            loads 7.24 to 9.29 fF
==========================  =====================================================

Through global route the func tree and timing equal experiment 21x of
fifth_route.rst figure for figure (setup -0.737 ns, hold +0.049 ns fast,
skew 0.434 ns), since the shift-input balance changes only the A1 side of
the group muxes, which func mode does not time.

2. Clock Tree
=============

clock-modes on the routed database, at the sign-off's capacitance spread:

==========================  =====================================================
Mode and corner             Result
==========================  =====================================================
func, capture, bist slow    insertion 2.898 ns, skew 0.504 ns, memory leads
                            0.068 to 0.184 ns (pass)
shift slow                  insertion 3.006 ns (fail), skew 0.532 ns, register
                            spread 0.532 ns (fail), stagger at flip-flop pairs
                            2.065 to 3.032 ns (fail)
func, capture, bist fast    insertion 1.369 ns, skew 0.283 ns, memory leads 0.032
                            to 0.099 ns (pass)
shift fast                  insertion 1.411 ns, spread 0.283 ns, stagger 2.326 to
                            2.768 ns (pass)
==========================  =====================================================

Against run 21, whose tree lacked the late-branch moves, insertion fell by
0.136 ns and skew by 0.176 ns in func mode at slow, and every func,
capture and bist target now holds at both corners. The earliest register is
u_addr_unit.half_high_q[30] and the latest u_coef.din_q[31], both in group
3.

Shift mode at slow misses by 0.006 ns of insertion, 0.032 ns of spread
and 0.032 ns of stagger. The group tables give the cause. Per group, the
shift arrivals are 0.099, 0.103, 0.002 and 0.108 ns later than the func
ones, so groups 0, 1 and 3 reach their muxes late through A1. The tree
stage measured A1 0.616, 0.099, -0.046 and 0.195 ns ahead of A0 and added
6, 1, 0 and 2 buffers in its first round, which overshot: its second round
found A1 0.102, 0.106, 0.040 and 0.122 ns late, and a negative count added
nothing, since the stage could only add buffers. On the routed extraction
the A1 pins come 0.202, 0.197, 0.082 and 0.209 ns after A0, against
0.105, 0.105, 0.038 and 0.115 ns on the tree stage's placement estimate
(4_1_cts.odb, read again), and the mux outputs 0.10 ns after func. The
mux's two arcs therefore differ once routed, and the inputs are to be
compared at the mux output.

With the shift outputs equal to func, the shift figures would be the func
ones: insertion 2.898 ns and stagger within 2.0 to 3.0 ns, but the
register spread 0.504 ns, which group 3 alone spans, is still 0.004 ns
over the 0.5 ns shift target.

3. Sign-off
===========

``signoff run signoff/fdn_core.toml --record`` ran on the clone's build,
beside ``make own-checks``; together they are ``make signoff``. It took
7,454 s and held 9.3 GB at most, and ended::

    SIGNOFF PASS fdn_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, bench (19 of 19), size, structure,
placement, coverage, antenna, mutants, equiv, crossings, gatesim (22 of
22), grid, parasitics, electrical (37 of 37), slack (84 of 84), corners,
power, macros, routing, clocks (41 of 41), exceptions, constrained, sdc,
ir, rtl, lvs, drc (clean in every deck, 7,440 s into the run) and goals.
The worst slacks are listed below.

==========================  ==============  ==============  ==============
Mode                        Setup, slow     Setup, fast     Hold, fast
==========================  ==============  ==============  ==============
func, bist                  +0.017 ns       +2.235 ns       +0.011 ns
capture                     +1.642 ns       +2.235 ns       +0.011 ns
shift                       +1.642 ns       +2.235 ns       +0.017 ns
==========================  ==============  ==============  ==============

Hold at slow was +0.120 ns (+0.234 ns in shift). The flow's final report
gave the same setup and hold to the picosecond. The run wrote
runs/signoff.csv, which this commit takes over from the clone unedited.
The pending list of commit 43efc06 still named the clock items, which the
sign-off does not judge, and it reported nothing against them.

4. Own Checks
=============

``make own-checks`` took 5,447 s and ended ``OWN CHECKS FAIL:
clock-modes``. The results of each are listed below.

==========================  =====================================================
Check                       Result on run 22
==========================  =====================================================
xcheck                      pass, 2,600 cycles
floorplan-check             pass
chains-check                pass; 2,160 + 429 + 429 + 3,888 = 6,906 scan
                            flip-flops in 16 chains of 429 to 432, every element
                            on its group's mux, 608 read capture registers with
                            SCE on test_mode
scan-shift-final            pass, 16 chains, 1,296 shift cycles
clock-modes                 fail, 1 of 8 runs: shift mode at slow (section 2)
hold-area                   pass, hold buffers 1.65% of cell area
ir-drop                     pass, 0.715% VDD and 0.837% VSS at 1.25 times the
                            82.278 mW workload; shift 43.951 mW
tm2-spacing                 pass, 4 wide straps, 6.0 um apart
reset-drivers               pass, 755 registers, none with a live reset
timed-reset                 pass, three memory resets against the reference run
scan-shift-timed            pass, clocks 2.5 ns apart, at slow
bist-final                  pass, status 0x0002, 0x0106 (u_bank5), 0x1006
                            (u_state), zero delay
scan-capture                pass, 6 patterns, 41,436 bits known and equal to
                            zero delay, timed at slow
==========================  =====================================================

5. Hand-off Models
==================

The read-back of the hand-off views failed four model items on run 19,
because write_timing_model leaves the constraints' derates out: a top's
derates reach a model's delay arcs but not its setup and hold values, so
the input setup and hold were 0.03 to 0.19 ns optimistic at slow.
flow/scripts/handoff_share.tcl now measures the derated share of each
input bit and edge in a session of its own (the worst slack with the
derates at 1 less that with the constraints' derates, the port delays
counted from the clock edge) and handoff_model.tcl adds it to the model.

Three things were found while writing it. A path search from a port held
by case analysis (scan_en, test_mode) or from a scan clock port in func
mode had not ended when stopped after 200 to 240 s, where each other port
took 0.2 s for all four searches, so those ports are left out, and the
model stage stops on any setup or hold value without a share. Searches
from the model's own input ports, run after write_timing_model in the same
session, had not ended after 15 minutes, so the shares are measured in a
session of their own. And the model written from constraints without the
ports' reference pins had output delays 0.09 ns longer, so the model
itself is still written from the constraints as they are.

The read-back also stopped on the shift models of run 21: the narrowed
shift exceptions are written across lines, and the wrapper could not drop
such a command. It now joins each command before judging it.

``make handoff`` built run 22's views in 850 s at three threads, beside
the sign-off, and ``make handoff-check`` read them back in 217 s. All
eight model items passed: with the derates as constrained every compared
arc equals the flat block within 0.005 ns, and with the derates at 1 it
does once the listed share is taken off. The shares were 0.023 to 0.201 ns
(setup) and 0.031 to 0.182 ns (hold) in func mode at slow, and up to
0.353 ns for setup in shift mode at slow. One item failed, the GDS
outline, which is unchanged: shapes reach 0.24 um past the west and east
edges and 0.63 um past the south and north ones. ``make handoff-cases``
refused every spoiled copy of run 21's views, among them a new case with
every share listed as zero, which fails the nominal arc item on 20 arcs.

6. Experiments 22x and 22y, Shift Inputs at the Mux Output
==========================================================

The tree stage now compares the shift inputs at the mux output, with the
select held each way by case analysis, and can take a buffer back out of
A1 (cts.tcl, commit 183821b). Two experiments ran the tree, its repair
and global route from run 22's placed database at six threads, beside the
sign-off, and were judged at global route at slow and nominal
capacitance.

- **22x** ran an earlier version, which took a buffer back when a round
  found A1 a whole 0.10 ns step late. Groups 0 and 3 ended 0.002 ns early and 0.021 ns late at the mux
  output. Group 1 went back and forth (0.086 ns early, 0.106 ns late, 0.079
  ns early), since one buffer moved it by 0.19 ns, and its last round left
  it 0.109 ns late.
- **22y** ran the committed version, which takes each mux's step from the
  change that its last round made (0.118, 0.192 and 0.150 ns for groups 0,
  1 and 3), so group 1 stops 0.079 ns early.

The results at global route are listed below, beside run 22's.

==========================  ==========  ==========  ==========  ==========
Figure at global route      Run 22      22x         22y         Target
==========================  ==========  ==========  ==========  ==========
func insertion, skew        2.772,      2.773,      2.782,      3.0, 0.6
                            0.434       0.435       0.434
shift insertion             2.895       2.795       2.795       3.0
shift register spread       0.508       0.425       0.434       0.5
shift group means apart     0.175       0.183       0.050
shift stagger, pairs        2.106 to    2.106 to    2.163 to    2.0 to 3.0
                            3.008       2.923       2.934
setup after repair          -0.737      -0.816      -0.817
hold after repair, fast     +0.049      +0.002      -0.027
==========================  ==========  ==========  ==========  ==========

22y brings the four group means within 0.050 ns in shift mode, against
0.175 ns for run 22. From global route to the routed extraction at the
spread, run 22's func skew grew by 0.070 ns and its shift spread by 0.024
ns. On 22y the shift spread would then be about 0.46 to 0.50 ns. The
group-3 registers alone spanned 0.504 ns routed in run 22 (0.425 ns at
global route in 22x and 22y), so the shift spread target needs group 3's
earliest leaves later as well.
Setup at global route came out 0.08 ns worse on both experiments than on
run 22 with the same func tree, and 22y's repair left hold at -0.027 ns at
fast, which the ECO stage would have to mend; the placement after the
tree differs by the moved shift buffers, and the repair at global route
follows it. Neither experiment was routed.

7. Open
=======

- **Shift clock tree at slow** (pending shift_clocks). Commit 183821b
  answers the late shift inputs and has been measured at global route
  only. Group 3 alone spans 0.504 ns routed, over the 0.5 ns shift spread
  target, so its earliest leaves need to come later too.
- **Margins.** Setup +0.017 ns and hold +0.011 ns at sign-off are a few
  picoseconds. The ECO repair's view is optimistic around the cells it
  changes (fifth_route.rst, section 3.2); run 22's ECO saw setup +0.051
  ns in its own view and +0.023 ns on the extraction read again.
- **Hand-off.** The GDS reaches past the outline, since the core fills the
  die; the cure is a core margin in the floorplan, which moves the rows,
  the grid and the pins' reach.
- **Flow.** The scripts still walk the clock tree in more than one place
  (cts.tcl, cts_repair.tcl and clock_report.tcl).
- ``make signoff`` and ``signoff run --release`` have not been run on the
  commits after 43efc06. The release bars allow nothing open, so release
  1.0 is not made.
