.. ======================================================================
.. ninth_route.rst
.. Runs 26 to 28: release 1.0 from a clean checkout and the rtl check
.. ======================================================================

=================================================
Release 1.0 from a Clean Checkout, the rtl Check
=================================================

1. Run 26, the Failing Sign-off
===============================

Run 26 is ``make signoff`` on a clean clone of release 1.0 (commit
1bc04bf) with an empty build folder, at six threads, with signoff 1.6d and
Yosys 0.69+post. ``make own-checks`` ran beside it on a copy of the same
build. ``make final`` rebuilt every stage: synthesis 267 s, global
placement 387 s, tree 3,653 s, tree repair 685 s, global route 1,365 s,
detailed route 4,561 s, ECO 2,870 s and final 91 s. The netlist area was
852,715 um2, as in run 24f.

Every check of the sign-off passed except rtl, and the run ended as
follows.

::

    FAIL  rtl          5 of 6 items passed, 2936 s
          fail registers: 1590 of 7024 registers' next states differ from the RTL:
               g_lane[0].u_lane.b0_q[0], g_lane[0].u_lane.b0_q[10], ... and 1585 more
          note: 128 registers of the RTL have no partner: sum_right,
               u_addr_unit.half_low_q[34], u_addr_unit.step_q[5], mbist_hold, push and 123 more
          note: 5 registers of the final netlist have no partner: u_addr_unit.step_q[0] ... [4]
    SIGNOFF FAIL fdn_core (not signed off): 28 passed; failed: rtl

Its points.txt listed 1,398 unmatched registers, 192 that differ
(g_lane[*].u_lane.b0_q, b1_q and y2_q) and 204 undecided (the lanes' partial
products). DRC took 11,044 s, against 4,423 s in the ``make signoff`` of
run 25. equiv (6 of 6) and gatesim (22 of 22) passed in the same run, so
the final netlist equals the synthesized one and passes the bench. The
own checks passed (``OWN CHECKS PASS``, 5,794 s) with run 24f's figures.

2. How the rtl Check Decides
============================

The check reads the RTL as written (with Yosys's read_slang and
read_verilog) and pairs its registers with the final netlist's by name and
then by behaviour, in a search with a wall-clock limit of 30 minutes that
the configuration's patience does not scale. On this design the plain
reading does not pair every register: synthesis merges registers that the
RTL holds twice (had_load and u_slot_sched.tok_v[28] are one flip-flop in
the netlist, for example) and keeps one name. The check then reads the RTL
again in an optimised form and takes that comparison when its proof finds
no difference, and when no point of the plain comparison differs outright
(a point that differs only through unpaired registers counts as
unmatched). Otherwise it reports the plain comparison, which is what run
26 printed: 192 points that differ outright, in the lanes' coefficient and
state registers.

The proofs run ABC in rounds of 3 and 2 minutes, each multiplied by the
patience (4 at release 1.0). A round that runs out leaves its points
undecided instead of failing.

3. Runs 27 and 28
=================

Run 27 is ``make final`` on a clean clone of commit 1bc04bf, at six
threads beside other work: 9,081 s of stage time (tree 2,250 s, detailed
route 2,921 s, ECO 1,679 s). Its final database reads setup +0.110 ns at
slow and hold +0.032 ns at fast in the flow's report, as run 24f did.

Run 28 is ``make signoff`` on a clean clone of commit 8c2a17d (patience
12), with an empty build folder, begun 35 minutes after run 27. Its
``make final`` took 9,426 s of stage time, and its routed, ECO and final
databases and final DEF are equal byte for byte to run 27's. The flow gave
the same databases on two clean builds again, so run 26's final netlist,
whose figures matched, is taken to be the same one.

4. The rtl Check Under Load
===========================

``signoff run --only rtl`` judged run 27's databases, each run with its own
output folder, with signoff 1.6d and Yosys 0.69+post. "A fifth of a core"
is the check held to one core with four busy loops on it, and "a tenth"
the same with nine.

==================  ========  ==================  =====================================
Database            Patience  Load                Result
==================  ========  ==================  =====================================
scan-stitched       4         beside the build    PASS 7 of 7, 416 s; 287 of 24,206
(2_4_scan)                                        points on random cycles
scan-stitched       4         a fifth of a core   PASS 7 of 7, 1,484 s; the first ABC
                                                  round of the optimised reading ran
                                                  past its 12 minutes, 329 points
                                                  undecided
final (6_final)     4         beside the build    PASS 7 of 7, 415 s; 288 points on
                                                  random cycles; that round took 3.2
                                                  minutes
final               4         a fifth of a core   PASS 7 of 7, 1,605 s; 328 points
                                                  undecided
final               12        a fifth of a core   PASS 7 of 7, 2,483 s
final               4         a tenth of a core   PASS 7 of 7, 2,931 s; 328 points
                                                  undecided
final, in run 28's  12        the whole sign-off  PASS 7 of 7, 1,840 s; the plain
sign-off                      on 15 cores         comparison took 25 minutes, the
                                                  first round of the optimised one
                                                  about 3.5 minutes
==================  ========  ==================  =====================================

Run 26's failure was not reproduced. On the same final netlist the check
passed idle, held to a fifth and to a tenth of a core (2,931 s, as long as
run 26's 2,936 s), and inside run 28's whole sign-off. In each of these
runs its plain comparison had no point that differs outright, while run
26's had 192. The netlist itself is not in doubt: every run above proves
it equal to the RTL, and run 26's equiv check proved it equal to the
synthesized one.

What differs between run 26 and these runs is not known. The check's
search for register pairs stops at a wall-clock limit, its ABC rounds stop
at time limits, and it keeps registers in sets whose order follows the
objects' places in memory, so a run can take another path on the same
inputs. None of these is set by the project, except the ABC rounds'
limits through the patience, which commit 8c2a17d raises from 4 to 12.
That gives each round three times as long, but it is not shown to remove
the failure, because the failure did not come back at patience 4 either.
Run 28's sign-off shared the machine with the runs of this section, the
release 1.1 trials and a CI run, and its rtl check passed.

5. Run 28's Sign-off
====================

``make signoff`` on run 28's clean clone (commit 8c2a17d, empty build
folder, signoff 1.6d) took 20,066 s in all: ``make final``, then the
sign-off from 06:10 to 07:51 (6,047 s) and the own checks (4,595 s). Its
lines are listed below.

::

    PASS  rtl          7 of 7 items passed, 1840 s
    PASS  lvs          12 of 12 items passed, 2042 s
    PASS  drc          3 of 3 items passed, 6046 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdn_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    CLOCK MODES PASS
    IR DROP PASS
    BIST FINAL PASS: 3 runs, zero-delay netlist build/flow/bist_final/fdn_core_final.v
    SCAN CAPTURE PASS: 6 patterns, 41436 captured bits known and equal to zero-delay, ...
    OWN CHECKS PASS

Every figure equals run 24f's: setup +0.110 ns, hold +0.032 ns, 50.478 mW,
func skew 0.579 ns, insertion 2.807 ns (2.842 ns in shift mode), shift
register spread 0.469 ns, stagger 2.248 to 2.969 ns at slow, IR drop
0.873% VDD and 1.021% VSS. The sign-off shared the machine with the rtl
runs of section 4, the release 1.1 trials and a CI run.
