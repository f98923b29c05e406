.. ======================================================================
.. eighth_route.rst
.. Runs 24e, 24f and 25: clock pin moves with fanout room, early registers
.. ======================================================================

=====================================================
Eighth Pass, Clock Pin Moves and the Register Spread
=====================================================

1. What Run 23e Left
====================

Run 23e (seventh_route.rst, sections 5 and 6) mended the clock pin slew
of run 23 by moving four u_mbist_ctrl clock pins onto leaf nets, and then
missed two things:

- The sign-off's electrical check failed the fanout of clkbuf_leaf_457:
  10 loads against the Liberty limit of 8 in every mode and corner, since
  two moved pins joined that leaf. The move allowed up to 32 loads.
- The shift register spread was 0.504 ns and the stagger at flip-flop
  pairs reached 3.004 ns. Comparing every register's arrival in run 23
  and run 23e (shift mode, slow, each final database with its slow SPEF)
  shows that the leaves below clknet_7_20, the upper net that
  mismatch_q[8] left, came 0.038 to 0.044 ns later after that net was
  routed again (same length, 86 route segments against 37, more Metal3);
  u_bank4.addr_q[10] on clknet_leaf_460 became the latest register. The
  ECO stage routes every net under the clock_trunk rule again (308 of
  them), so an upper net whose pins change comes back with another shape.

2. Run 24e, the Move with Fanout Room
=====================================

Commit 6271c67 takes a leaf for a moved pin only when its driver is a
buffer within 250 um, it drives fewer than 8 loads, it has taken no other
moved pin, and every register below it arrives at least 0.05 ns before the
branch's latest. The walk up a clock branch is one procedure,
branch_root, in clock_walk.tcl, used by the tree and ECO stages, and the
tree and ECO stamps now count clock_walk.tcl, which they had left out.

Run 24e is run 23's routed database through the ECO stage of 6271c67, on
a copy of run 23's build at six threads. The move of the branch walk into
clock_walk.tcl changed the stamps of the scan, stitch and tree stages
without changing what they build, so those stamps were rewritten by make
and the databases up to the extraction touched, and ``make final`` then
ran the ECO and final stages alone. Run 25 (section 6) shows the earlier
stages unchanged. The four pins went to clknet_leaf_454 (244 um),
clknet_leaf_433 (95 um), clknet_leaf_436 (113 um) and clknet_leaf_449
(220 um), each with 2 to 7 loads before. The ECO stage took 1,054 s, and
the final database read setup +0.110 ns at slow and hold +0.032 ns at
fast (flow report). ``make clock-modes``:

==========================  =====================================================
Mode and corner             Result
==========================  =====================================================
func, capture, bist slow    insertion 2.821 ns, skew 0.595 ns (pass)
shift slow                  insertion 2.856 ns, register spread 0.502 ns (fail),
                            stagger 2.229 to 3.002 ns (fail)
fast, every mode            pass (skew 0.332 ns, shift spread 0.270 ns)
==========================  =====================================================

The spread ran from u_bank5.addr_q[8] (2.354 ns) to u_bank4.addr_q[10]
(2.856 ns): clknet_7_20 had lost mismatch_q[8] as in run 23e and came
back in the same shape. Run 24e was not signed off.

3. Run 24f, Early Registers
===========================

In run 23 the shift spread was set at its early end by a few registers on
nets close to an upper buffer: u_bank5.addr_q[8] at 2.355 ns and six of
group 0 at 2.375 to 2.395 ns, against first percentiles of 2.49 ns
(group 0) and 2.40 ns (group 2). Commit c54525e moves, by the same rules,
every register below the four group muxes that arrives more than 0.42 ns
before the latest register (func mode, slow, on the routed extraction)
onto a leaf of its branch whose own registers arrive at least 0.03 ns
after that floor. A register whose branch has no such leaf in reach
stays, and the stage lists it.

Run 24f is run 23's routed database through the ECO stage of c54525e, set
up as run 24e. The stage read the latest register at 2.839 ns and the
floor at 2.419 ns, and moved eight registers (g_lane[0].u_lane.b0_q[1],
a_q[13], pp_hl_q[12], pp_hl_q[20], b_q[6], u_state.a_addr_q[9],
u_bank5.addr_q[8], u_addr_unit.c0[17]) beside the four slew pins; five
u_bank6 registers at 2.374 ns found no leaf in reach and stayed. The ECO
stage took 1,160 s (54 cells added, 15 resized, 168 nets touched), and the
final database read setup +0.110 ns at slow and hold +0.032 ns at fast.
``make clock-modes``:

==========================  =====================================================
Mode and corner             Result
==========================  =====================================================
func, capture, bist slow    insertion 2.807 ns, skew 0.579 ns, register spread
                            0.459 ns, memory leads 0.067 to 0.256 ns (pass)
shift slow                  insertion 2.842 ns, register spread 0.469 ns,
                            stagger at flip-flop pairs 2.248 to 2.969 ns (pass)
func, capture, bist fast    insertion 1.334 ns, skew 0.323 ns, memory leads
                            0.005 to 0.132 ns (pass)
shift fast                  insertion 1.346 ns, spread 0.249 ns, stagger 2.344 to
                            2.733 ns (pass)
==========================  =====================================================

The spread now runs from u_bank6.ren_q to u_bank4.addr_q[10], and every
clock target holds in every mode at both corners. The func skew (0.579 ns
of 0.6) is set by u_state.u_ram's A_BIST_CLK, which leads by design, and
the same register.

4. Late Leaves, Tried and Not Taken
===================================

A third rule was written and run on run 23's routed database alone, not
through routing: a leaf buffer whose registers arrive within 0.06 ns of
the latest one moves its input to an earlier upper net of its branch with
a load within 250 um. It moved clkbuf_leaf_460 and clkbuf_leaf_456 from
clknet_7_20 onto clknet_5_5_0 (predicted 0.21 ns earlier) and found
nothing for the u_coef capture leaves at 2.79 to 2.81 ns, behind their
clock gate. Those would then set the latest register, 0.03 ns earlier
than now, so the rule was not taken into the ECO stage. The cause stays
in the tree stage: its level-7 buffers of group 3 (clkbuf_7_20__f and
clkbuf_7_21__f) stand beside their level-5 driver, about 640 um from their
leaves, and its late-leaf move judges an upper net by its driver's
distance, so it found no net in reach for eight group-3 leaves.

5. Run 24f Sign-off, Own Checks and Hand-off
=============================================

On run 24f's build, checked out at commit 12c291d (signoff/pending
emptied), ``signoff run signoff/fdn_core.toml --record -j 6`` and ``make
own-checks`` ran side by side from 15:11 UTC, and ``make handoff`` with
its read-back after the own checks.

==========================  =====================================================
Run                         Result
==========================  =====================================================
signoff --record            ``SIGNOFF PASS fdn_core: 29 passed``; not applicable:
                            frozen, rebuilt, levels, faults, record. electrical
                            37 of 37 (the fanout miss of run 23e is gone), slack
                            84 of 84, clocks 41 of 41, DRC 3 of 3 (every deck,
                            extra decks included), LVS 12 of 12; 4,205 s by its
                            own count, 4,215 s of wall time. It wrote
                            runs/signoff.csv: setup +0.110 ns, hold +0.032 ns,
                            50.478 mW, 53,525 logic cells.
make own-checks             ``OWN CHECKS PASS``, 3,082 s: every one of the
                            thirteen checks, clock-modes as in section 3
make handoff                every view, 466 s
make handoff-check          ``HANDOFF CHECK PASS``, 115 s; every model arc within
                            0.005 ns of the flat block; output hold of the models
                            not judged (up to 1.603 ns from flat timing,
                            aout_data[0], func mode at slow)
make handoff-cases          ``HANDOFF BAD PASS``, 486 s: every spoiled copy
                            refused
==========================  =====================================================

Worst slack of each mode at slow and fast from the sign-off's timing:
func and bist setup +0.110 / +2.254 ns and hold +0.188 / +0.032 ns; shift
setup +1.656 / +2.254 ns and hold +0.252 / +0.032 ns; capture setup
+1.656 / +2.254 ns and hold +0.188 / +0.032 ns.

6. Run 25, the Same Build from Scratch
======================================

``make final`` ran at six threads on a clean clone of commit c54525e into
an empty build folder from 14:31 UTC, beside runs 24e and 24f, and took
6,442 s of stage time (tree 2,019 s, detailed route 1,904 s, ECO
1,049 s). Its databases were compared with run 23's and run 24f's by
checksum:

==========================  ==============================================
File                        Run 25 against
==========================  ==============================================
2_4_scan.odb, 3_place.odb,  equal to run 23's: the branch walk's move into
4_1_cts.odb                 clock_walk.tcl changed no stage's output
5_route.odb                 equal to run 23's and run 24f's
5_2_eco.odb, 6_final.odb,   equal to run 24f's
6_final.def
6_final_slow.spef,          equal to run 24f's but for the ``*DATE`` line
6_final_fast.spef
6_final.gds                 equal to run 24f's record by record, with the
                            dates of the library and structure headers
                            left out (scripts/gds_compare.py: SAME,
                            11,242,141 records); the same script gives
                            DIFFER for run 24f's GDS against run 23's and
                            refuses a truncated copy
==========================  ==============================================

So run 24f is what a build from scratch at commit c54525e makes, and its
sign-off and own checks stand for run 25.

7. Release Run
==============

``signoff run signoff/fdn_core.toml --release --out build/signoff_release
-j 8`` ran on run 25's build, checked out at commit 75c306a (pending list
empty, runs/signoff.csv from run 24f), from 16:29 to 16:59 UTC (1,772 s),
beside the first half of the continuous-integration run. It ended
``SIGNOFF PASS fdn_core: 30 passed`` (not applicable: frozen, rebuilt,
levels, faults): the record check passed 17 of 17 against run 24f's
figures, and DRC passed 3 of 3 with the note that the kit's extra rules
are not run in a release of over 10,000 cells (run 24f's plain run had
run them, clean). ``.ci/run`` on a clean clone of commit 75c306a passed in
788 s.

8. make signoff on Run 25
=========================

``make signoff`` ran on run 25's clone, checked out at commit 4e807e3,
from 17:09 UTC. Its ``make final`` found every stage current (the commit
changes only records and documents after c54525e). The sign-off part
ended ``SIGNOFF PASS fdn_core: 30 passed`` (not applicable: frozen,
rebuilt, levels, faults), with the record check 17 of 17 against run
24f's figures and DRC 3 of 3 in 4,423 s by its own count, and the own
checks ended ``OWN CHECKS PASS`` (about 4,100 s), 8,566 s in all.
``make handoff`` (554 s) and ``make handoff-check`` (``HANDOFF CHECK
PASS``, 128 s) ran on the same build beside the own checks.
