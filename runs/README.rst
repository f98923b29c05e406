.. ======================================================================
.. README.rst
.. Run table of the fdn_core implementation
.. ======================================================================

=============
fdn_core Runs
=============

Each run that decided something has a record beside this table. Timing is
at the slow corner in func mode with ideal clocks, and hold is before hold
repair, unless the record says otherwise. Run 10 gives the global-route
estimate after repair. Runs 11 to 22 give the sign-off figures, with hold
the worst over all modes and corners, and DRC is the count of the router's
violations and shorts. Experiments 21x, 22x and 22y went to global route
only, and give its figures after repair. Cell area is the standard-cell area of the netlist
after the ABC buffers are removed.

The runs are listed below.

===  ==============  =========================  ========  ========  =========  ========  ===  ===============  =======================
No.  RTL             Stage                      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area (mm2)  Record
===  ==============  =========================  ========  ========  =========  ========  ===  ===============  =======================
1    before ca0c75e  synthesis, LANES = 3                                                     1.023            synthesis_lanes.rst
2    cdccd1a         synthesis, LANES = 2                                                     0.886            synthesis_lanes.rst
3    ca0c75e         placement (run C)          -1.969    -18.3     -0.585     0              0.886            placement.rst
4    cdccd1a         placement (run E)          -0.452    -4.2      -0.621     0              0.886            placement.rst
5    before 59e242c  placement, stitched (F)    -0.232    -1.6      -0.569                                     placement.rst
6    59e242c         placement, stitched (G)    -0.593    -4.1      -0.615                                     placement.rst
7    59e242c         placement, slew limit (H)  -0.657    -8.8      -0.615                                     placement.rst
8    before 59e242c  trial clock tree                                                                          scan_and_trial_tree.rst
9    before 59e242c  routed, signoff            -0.956    -58.74    -0.119     0         1                     first_route.rst
10   c820f18         trial to detailed route    -1.142    -101.6    +0.046     0         0    0.887            second_route.rst
11   1fd21ab         clean build, after ECO     -0.870    -19.13    -0.153     0         217                   second_route.rst
                     stage, signoff, 109 opens
12   1fd21ab         clean build, final,        -0.928    -18.57    -0.046     0         1    0.879            second_route.rst
                     signoff
13   75b25dd         make signoff, clean        -0.928    -18.57    -0.046     0         1    0.879            third_route.rst
                     clone, sign-off killed
                     (out of memory) in DRC
14   67699c2         repairs, signoff, DRC      -0.794    -19.14    -0.027     0         0    0.856            third_route.rst
                     clean
15   19cc583         timing-driven placement,   -0.044    -0.05     +0.010     0         0    0.856            third_route.rst
                     signoff, DRC clean
16   ca2e187         stitch repaired, signoff   -0.117    -0.14     -0.010     0         0    0.856            third_route.rst
                     without DRC
17   71ae8d6         make signoff, clean        -0.117    -0.14     -0.010     0         0    0.856            fourth_route.rst
                     clone, FAIL (record),
                     DRC clean
18   ad79c3f         ECO stage on run 16's      -0.432    -0.65     +0.020     0         0    0.856            fourth_route.rst
                     routing, signoff
                     without DRC
19   1575446         trunk stages and ECO,      -0.073    -0.07     +0.032     0         0    0.856            fourth_route.rst
                     full signoff OPEN, DRC
                     clean
20   5b6e66a         trial-route tree,          -0.051    -0.05     -0.086     0         0    0.853            fifth_route.rst
                     incremental ECO, full
                     signoff with --record
21   5b6e66a         make on a clone, frozen    +0.068    0.00      +0.024     0         0    0.853            fifth_route.rst
                     outline, leaf changes;
                     signoff without DRC
21x  5b6e66a         tree with late branches,   -0.737    -14.3     +0.049                         0.853            fifth_route.rst
                     to global route
22   5b6e66a         make final, clean clone    +0.017    0.00      +0.011     0         0    0.853            sixth_route.rst
                     of 43efc06; full signoff
                     PASS (record), DRC clean
22x  5b6e66a         shift inputs at the mux    -0.816    -14.0     +0.002                         0.853            sixth_route.rst
                     output, to global route
22y  5b6e66a         same, measured buffer      -0.817    -14.0     -0.027                         0.853            sixth_route.rst
                     step, to global route
23   5b6e66a         make final, clean clone    +0.110    0.00      +0.036     0         0    0.853            seventh_route.rst
                     of c3695b8, core margin;
                     signoff --release FAIL
                     (clock pin slew), DRC
                     clean
23b  5b6e66a         same placement, aimed      +0.158    0.00      +0.049     0                0.853            seventh_route.rst
                     shift trees (5abe870),
                     clock-modes FAIL
23e  5b6e66a         run 23's routing, ECO      +0.110    0.00      +0.032     0         --   0.853            seventh_route.rst
                     stage with clock pin
                     moves (298e2c9); signoff
                     without verdict (DRC
                     unfinished)
24e  5b6e66a         run 23's routing, ECO      +0.110    0.00      +0.032     0         --   0.853            eighth_route.rst
                     stage of 6271c67 (fanout
                     room); clock-modes FAIL
                     (shift spread 0.502 ns)
24f  5b6e66a         run 23's routing, ECO      +0.110    0.00      +0.032     0         0    0.853            eighth_route.rst
                     stage of c54525e (early
                     registers); clock-modes
                     PASS; signoff --record
                     PASS
25   5b6e66a         make final, clean clone    +0.110    0.00      +0.032     0         0    0.853            eighth_route.rst
                     of c54525e; databases
                     equal to run 24f's;
                     signoff --release PASS;
                     make signoff PASS
26   5b6e66a         make signoff, clean clone  +0.110    0.00      +0.032     0         0    0.853            ninth_route.rst
                     of 1bc04bf, own checks
                     beside it; SIGNOFF FAIL
                     (rtl)
27   5b6e66a         make final, clean clone    +0.110    0.00      +0.032     0         0    0.853            ninth_route.rst
                     of 1bc04bf; rtl check
                     idle and under load
28   5b6e66a         make signoff, clean clone  +0.110    0.00      +0.032     0         0    0.853            ninth_route.rst
                     of 8c2a17d; databases
                     equal to run 27's;
                     SIGNOFF PASS, OWN CHECKS
                     PASS, 20,066 s
29   release 1.1     ECO edit on run 27's                                                                      tenth_route.rst
                     final database; route
                     stopped at 157 violations
29b  release 1.1     same with a Metal2 track                                                                  tenth_route.rst
                     free over each new pin;
                     route stopped at 18
                     shorts
29c  release 1.1     29b with held Metal2 also                                                                 tenth_route.rst
                     as blockages; route
                     stopped at 36 violations
29d  release 1.1     29b with the old wiring                                                                   tenth_route.rst
                     kept on 92 changed nets;
                     route stopped at 13
                     violations, all at five
                     new cells
29e  release 1.1     edit of 79c6a60: access    +0.110    0.00      +0.032     0         0                     tenth_route.rst
                     points, kept wiring;
                     route clean, 72 nets
                     open, 12 fanout misses
29f  release 1.1     edit of 4e7e4ac: every     +0.110    0.00      +0.032     0         --                    tenth_route.rst
                     listed net routed whole;
                     signoff without decks,
                     bench and rtl: 15 checks
                     pass; clock-modes PASS
30   release 1.0     make signoff, clean clone  +0.110    0.00      +0.032     0         0                     eleventh_route.rst
     and 1.1         of e988f78, both releases
                     side by side; ECO equal
                     to run 29f's; SIGNOFF
                     PASS and own checks PASS
                     on both, 10,091 s
31   release 1.1     make eco-final of 06dfe09                                                                 eleventh_route.rst
                     (clock-modes at its end);
                     DEF equal to run 30's,
                     CLOCK MODES PASS
32   release 2.0     place, stock tree stage,   -0.235    -1.7      -0.051                                     twelfth_route.rst
                     route; routed tree misses
                     insertion, skew and
                     spread; ECO stopped on a
                     clock pin (slew)
33   release 2.0     tree without gate                                                                         twelfth_route.rst
                     subtrees, trial tree
                     only; spread 0.944 ns
                     (script not kept)
34   release 2.0     tree with leaf moves by    -0.454    -1.7      -0.061     0                               twelfth_route.rst
                     nearest pin; trial tree
                     misses insertion and
                     spread; ECO stopped in
                     setup repair (RSZ-0074)
35   release 2.0     tree with register pins    -0.098    -0.35     +0.055     0                               twelfth_route.rst
                     on leaves and tree-buffer
                     joins; trial tree meets
                     every clock target; final
                     30.91 mW, setup and shift
                     insertion (3.007 ns) miss
36   release 2.0     ECO with late moves,                                                                      twelfth_route.rst
                     branch lifts and gate
                     delays, one repair round;
                     stopped before routing
37   release 2.0     ECO with a second repair   -0.036    -0.15     +0.050     0                               twelfth_route.rst
                     round; signoff FAIL
                     (setup), own checks FAIL
                     (clock-modes)
38   release 2.0     ECO with harder repair     -0.080                                                         twelfth_route.rst
                     settings; final only
39   release 2.0     ECO with late leaves       -0.080                          0                              twelfth_route.rst
                     judged by their own
                     registers; CLOCK MODES
                     PASS
40   release 2.0,    make final from an empty   -0.136    -0.2      +0.062     0                               thirteenth_route.rst
     d695ead         folder at 04aada6, with
                     the closing stage; clock
                     targets missed; sign-off
                     cut by a machine change
40a  release 2.0     closing stage without pin  -0.051                                                         thirteenth_route.rst
                     swaps, its own view;
                     buffering stopped on
                     RSZ-0074 (script not
                     kept)
41   release 2.0,    make final of bffd9de,     -0.136    -0.2      +0.062     0         0                     thirteenth_route.rst
     d695ead         equal to run 40; SIGNOFF
                     FAIL (clocks; slack and
                     record open), 30.75 mW;
                     own checks FAIL
                     (clock-modes); hand-off
                     views read back
41a  release 2.0     ECO and closing stages     -0.069              +0.062                                     fourteenth_route.rst
                     of the mends on run 41's
                     route, outside the build
42   release 2.0,    tree stage of a5d1126;                                                                    fourteenth_route.rst
     d695ead         trial skew 0.727 ns,
                     stopped in tree repair
43   release 2.0,    make final of 3476ca6,     -0.135    -0.2      +0.066     0                               fourteenth_route.rst
     d695ead         ECO stage on at 81cb0ba;
                     insertion 3.072 ns at
                     slow (script not kept);
                     sign-off cut by a
                     machine change
44   release 2.0,    make final of 81cb0ba,                                        0                               fourteenth_route.rst
     d695ead         equal to run 43 up to
                     the ECO stage's entry;
                     trial tree read
44a  release 2.0     ECO and later stages of    -0.084    -0.1      +0.064                                     fourteenth_route.rst
                     d0bcff8 on run 44's
                     route; spread 0.441 ns,
                     insertion 3.111 ns
44b  release 2.0     ECO and later stages of    +0.076    0.0       +0.064                                     fourteenth_route.rst
                     c58761a on a copy of run
                     44's route; insertion
                     3.114 ns
45   release 2.0,    make final from an empty   +0.055    0.0       +0.050     0         0                     fourteenth_route.rst
     d695ead         folder, c00b5f3 with the
                     ECO stage of 5b4362c;
                     CLOCK MODES PASS, own
                     checks PASS; SIGNOFF
                     FAIL (clock fanout 10
                     at one pin, clk port
                     unbuffered; slack and
                     record under stale
                     pending rows)
46   release 2.0,    make final of 063d865      -0.009    0.0       +0.061     0         0                     fourteenth_route.rst
     d695ead         from an empty folder;
                     CLOCK MODES PASS, own
                     checks PASS; SIGNOFF
                     OPEN (setup 0.0088 ns,
                     clk port buffer), 30.56
                     mW; hand-off views
                     read back
47   release 2.0,    make final of c1056da      +0.098    0.0       +0.048     0         0                     fifteenth_route.rst
     d695ead         from an empty folder,
                     diodes at the memory
                     pins; CLOCK MODES PASS,
                     sign-off electrical
                     FAIL (slew at 3 memory
                     pins, clk port buffer),
                     drc not ended;
                     strict antenna check
                     FAIL (212.5 at one
                     memory gate); 30.62
                     mW; hand-off views
                     read back
48   release 2.0,    make final of d920de8,     +0.086    0.0       +0.061     0         0                     sixteenth_route.rst
     d695ead         every stage from an
                     empty folder, diodes in
                     row slots; CLOCK MODES
                     PASS; sign-off
                     electrical OPEN (slew
                     at 2 memory pins, clk
                     port buffer), drc not
                     ended; strict antenna
                     check FAIL (2 nets,
                     212.7 and 200.3);
                     30.60 mW; hand-off
                     views read back
===  ==============  =========================  ========  ========  =========  ========  ===  ===============  =======================

From run 26 on, each record names the versions of the sign-off command and
Yosys that its runs used. Runs 26 to 48 used signoff 1.6d, Yosys
0.69+post, OpenROAD 26Q2 and KLayout 0.30.8; the earlier records do not
name theirs.

signoff.csv holds the main figures of release 2.0's run 46 (SIGNOFF
OPEN, commit 063d865) under fdn_core, and those of release 1.1's
sign-off in run 30 (SIGNOFF PASS, commit e988f78) under fdn_core_eco1;
release 1.0's figures of run 24f (SIGNOFF PASS, commit 12c291d) stood
under fdn_core until run 46's record replaced them. The sign-off command
wrote them (``signoff run signoff/fdn_core.toml --record``, and
``--record`` through ECO_SIGNOFF_FLAGS in run 30's ``make signoff``), and
they are not edited by hand. The command's record check
compares each later run of a configuration with that configuration's
rows.

Releases 1.0 and 1.1
====================

The status of releases 1.0 and 1.1, as the project's README gave it at
commit ccc4faf, is kept below with the figures of both releases.
The RTL was frozen at commit 1fd21ab and has changed twice since, each time
for a sign-off slack report: at commit f160181 (run 12) the Hadamard's
rounding and saturation moved to its outputs, and at commit 5b6e66a (run
19) the address unit's Lagrange half products got a registered second
factor. The design is routed to GDS and judged by the sign-off command in
all four modes (func, shift, capture, bist) at the slow, typical and fast
corners.

**Release 1.0 from a clean checkout.** Run 26, ``make signoff`` on a clean
clone of release 1.0 (commit 1bc04bf) with an empty build folder, ended
``SIGNOFF FAIL fdn_core (not signed off): 28 passed; failed: rtl``: the
rtl check reported 1,590 of 7,024 registers' next states different from
the RTL, while equiv (6 of 6) and gatesim (22 of 22) passed and the own
checks passed beside it. Release 1.0's claim of a sign-off from a clean
checkout did not hold for that run. The rtl check's verdict on one netlist
can change from run to run: its plain reading of the RTL does not pair
every register (synthesis merges registers that the RTL holds twice), and
it then depends on a search with a wall-clock limit and on ABC rounds with
time limits. On run 27's final database, the same netlist byte for byte as
run 28's, the check passed idle, held to a fifth and to a tenth of a core,
and inside run 28's sign-off, so run 26's failure was not reproduced and
its cause is not known (runs/ninth_route.rst). Commit 8c2a17d raises the
configuration's patience from 4 to 12, which gives the ABC rounds three
times as long but is not shown to remove the failure. Run 28, ``make
signoff`` on a clean clone of commit 8c2a17d with an empty build folder,
ended ``SIGNOFF PASS fdn_core: 30 passed`` (rtl 7 of 7, record 17 of 17,
DRC 6,046 s) and ``OWN CHECKS PASS`` in 20,066 s, with run 24f's figures;
it signs off release 1.0 from a clean checkout.

**Release 1.1** (MUTE register, IDCODE 0x2FDC00A3; specification, section
11) is a functional ECO on release 1.0's final database, and is signed off.
Its function is eco/release_1_1.patch on release 1.0's RTL, model and
testbench, which ``make eco-source`` applies to a copy; eco/ holds the
ECO's scripts, and signoff/fdn_core_eco1.toml its sign-off configuration
with the same limits, a [frozen] table and its own goals. Run 30, ``make
signoff ECO_SIGNOFF_FLAGS=--record`` on a clean clone of commit e988f78,
built the ECO from the patch in an empty folder and signed off both
releases side by side. Its build folder held release 1.0's stage databases
of run 27, whose content stamps matched, so release 1.0 was not rebuilt in
it. It ended ``SIGNOFF PASS fdn_core: 30 passed`` (record 17 of 17) and
``SIGNOFF PASS fdn_core_eco1: 30 passed`` (DRC, LVS, gatesim 24 of 24 with
the return_mute run, rtl 7 of 7, frozen 7 of 7, goals 6 of 6: no start cell
moved, 355 nets routed again of at most 358), and every own check passed on
both (``OWN CHECKS PASS``, ``RELEASE 1.1 OWN CHECKS PASS``), in 10,091 s.
The ECO routed only its 358 listed nets, and every one of the 82,903 other
nets, the clock trunks among them, kept release 1.0's wiring word for word.
Release 1.1's final database equals run 29f's byte for byte. ``make
eco-handoff`` built its views and ``make eco-handoff-check`` read them back
(``HANDOFF CHECK PASS``); the spoiled copies were refused.
runs/eleventh_route.rst records run 30, and runs/tenth_route.rst the
function and the ECO trials 29 to 29f. Release 1.1's figures below come
from run 30 (commit e988f78), its hand-off from run 29f's equal database.
The commits after e988f78 add make eco-picture and eco-scan-groups-doc, the
records, and (commit 06dfe09) a clock-modes step at the end of make
eco-final, so that the ECO stops on a clock miss before its sign-off; run
31, make eco-final at that commit, rebuilt the same ECO database and ended
CLOCK MODES PASS. They leave the flow, the ECO's edit and route and both
sign-off configurations as they are. Release 1.1's own IR check reads lower
than release 1.0's for a cause in the analysis, not in the ECO
(runs/eleventh_route.rst, section 3).

The current layout of release 1.0 is run 24f (runs/eighth_route.rst). Its
figures come from commit 12c291d, whose flow scripts are those of commit
c54525e; the later commits leave release 1.0's RTL, constraints and flow
scripts as they are. ``make
final`` built run 23 from synthesis on a clean clone of commit c3695b8
(8,026 s at six threads), and run 24f is run 23's routing carried through
the ECO stage of commit c54525e. Run 25, ``make final`` on a clean clone
of commit c54525e (6,442 s of stage time at six threads), gave the same
routed, ECO and final databases and DEF byte for byte, and the same GDS
record for record with only the dates in its headers apart, so run 24f's
figures are those of a build from scratch.

- **Sign-off:** ``signoff run signoff/fdn_core.toml --record`` on run 24f
  ended ``SIGNOFF PASS fdn_core: 29 passed`` (not applicable: frozen,
  rebuilt, levels, faults, record): DRC clean in every deck, LVS clean,
  slack 84 of 84 (setup +0.110 ns at slow, hold +0.032 ns at fast),
  clocks 41 of 41, electrical 37 of 37. It took 4,205 s by its own count
  at six cores and wrote runs/signoff.csv. ``signoff run
  --release`` on run 25's build (commit 75c306a) ended ``SIGNOFF PASS
  fdn_core: 30 passed`` in 1,772 s, its record check 17 of 17 against
  run 24f's figures.
- **Own checks:** ``make own-checks`` on run 24f ended ``OWN CHECKS
  PASS`` in 3,082 s: xcheck, floorplan, chains (6,906 scan
  flip-flops in 16 chains of 429 to 432), the zero-delay and timed scan
  shift, clock-modes (every item of every mode at both corners: func skew
  0.579 ns, insertion at most 2.842 ns, shift register spread 0.469 ns,
  stagger at flip-flop pairs 2.248 to 2.969 ns at slow), hold buffers
  (1.50% of cell area), IR drop (0.873% VDD, 1.021% VSS at 1.25 times the
  82.0 mW workload; shift 43.8 mW), TopMetal2 spacing, the memory reset
  drivers, the timed reset, MBIST on the final netlist (all ten memories
  pass, u_bank5 and u_state faults found) and scan capture (41,436 bits
  known and equal to zero delay).
- **Clock pins and spread:** run 23 met every clock target but failed the
  sign-off's clock pin slew (three u_mbist_ctrl pins at 171 to 191 ps at
  typical, against 150 ps), and run 23e's move of those pins broke the
  fanout limit of one leaf and the shift spread. The ECO stage now moves
  a register clock pin over 0.150 ns of slew, and any register more than
  0.42 ns ahead of the block's latest one, onto a nearby leaf of its own
  branch with fanout room whose registers arrive in time
  (runs/eighth_route.rst, sections 2 and 3).
- **Hand-off:** ``make handoff`` built every view of run 24f in 466 s,
  ``make handoff-check`` read them back in 115 s and ended ``HANDOFF
  CHECK PASS`` (every model arc within 0.005 ns of the flat block, GDS
  within the outline), and ``make handoff-cases`` refused every spoiled
  copy (``HANDOFF BAD PASS``, 486 s).

``make signoff`` ran on run 25's clone at commit 4e807e3 (the flow of
commit c54525e, so its ``make final`` found every stage current) and ended
``SIGNOFF PASS fdn_core: 30 passed`` (record 17 of 17) and ``OWN CHECKS
PASS`` in 8,566 s; ``make handoff`` after it built every view in 554 s
and ``make handoff-check`` ended ``HANDOFF CHECK PASS``.

Release 1.0 of fdn_core is commit 1bc04bf. Its figures come from run 24f
(sign-off record at commit 12c291d) and run 25 (release run at commit
75c306a, ``make signoff`` at commit 4e807e3), whose flow scripts are
those of commit c54525e. Run 28 (commit 8c2a17d) rebuilt it from a clean
checkout with the same databases (runs/ninth_route.rst).

signoff/pending is empty. Open, and not part of any target: the rtl
check's verdict on release 1.0 varied between run 26 and the runs of
runs/ninth_route.rst, for a cause not found; the tree
stage still hangs a few registers directly on upper nets, near their
buffer (early) or far from it (slow slew), and leaves eight group-3 leaves
0.14 to 0.32 ns late for want of an upper net in reach; the ECO stage's
moves mend the registers on the routed database (runs/eighth_route.rst,
section 4). The func skew (0.579 ns of 0.6 in release 1.0, 0.575 ns in
release 1.1) and the shift spread (0.469 ns of 0.5) are the narrowest
clock margins. For release 1.1: the own IR check reads a database read
from DEF lower than the flow's own database of the same layout (0.567%
against 0.873% on VDD for release 1.0's layout), for a cause inside the
grid analysis that was not found (runs/eleventh_route.rst, section 3);
the ECO's route step has no connectivity check of its own, and the
sign-off's parasitics check is what finds an open net; the edit's table
of pin access points assumes that every instance of a master in one
orientation has the same preferred point, which held on this database
but is not checked per instance; and the fanout pass puts some old loads
behind the new buffers where a net had no room, which adds a buffer's
delay to old paths (slack passed).

runs/sixth_route.rst records run 22, runs/seventh_route.rst runs 23, 23b
and 23e, and runs/eighth_route.rst runs 24e, 24f and 25.

.. image:: routed.png
   :width: 480

The current RTL has 53,537 standard cells after synthesis (852,715 um2
once the ABC buffers are removed; 53,525 logic cells by the sign-off's
count in run 24f) and 4,461,182 um2 of macros. The outline is held at
3646.08 x 2804.76 um (1.300:1), 51.96% utilization, the size fixed at RTL
freeze. The freeze at 1fd21ab had 56,417 cells, 878,983 um2 and 3653.76 x
2812.32 um. After the freeze an RTL change needs a reason from a report,
a review finding or a failing test.

The targets are listed below against the measured results of both
releases.

============================  ===========================  ==============================  ==============================  ========
Target                        Specification                Release 1.0 (run 24f)           Release 1.1 (run 30)            State
============================  ===========================  ==============================  ==============================  ========
Core clock, slow corner, OCV  11.625 ns, setup 0.35 ns     +0.110 ns (signoff slack        +0.110 ns (signoff slack        closed
                                                           84/84)                          84/84)
Hold, every mode and corner   met, 0.05 ns uncertainty     +0.032 ns fast, +0.188 ns slow  +0.032 ns fast, +0.188 ns slow  closed
Throughput                    slot_cycles <= 144           144 (signoff bench)             144 (signoff bench)             closed
Return latency                within T_j of the interface  least slack 7 cycles,           least slack 7 cycles,           closed
                                                           bench:workload                  bench:workload
Macro area                    at least 4,461,000 um2       4,461,182 um2                   4,461,182 um2                   closed
Outline                       3646.08 x 2804.76 um, die    3646.08 x 2804.76 um, 10.226    unchanged ([frozen] outline,    closed
                              area 10.20 to 10.25 mm2      mm2; core 3644.16 x 2797.20 um  signoff goals)
Cells                         at most 62,000               53,525 logic cells (signoff     53,445 logic cells (signoff     closed
                                                           size)                           size, patched synthesis); 180
                                                                                           added and 7 removed in the
                                                                                           layout
Port budgets                  5.2 / 4.7 / 22 / 16 ns       signoff sdc 47/47, constrained  signoff sdc 47/47, constrained  closed
                                                           33/33                           33/33; ports and pins [frozen]
Slew, capacitance, fanout     Liberty's and the SDC's      electrical 37/37; read data     electrical 37/37                closed
                              limits                       loads 7.49 to 20.41 fF
Clock pin slew                150 ps at typical            41 of 41 clock items            41 of 41 clock items            closed
Clock insertion               3.0 ns                       2.807 ns slow, 2.842 ns in      2.807 ns slow, 2.843 ns in      closed
                                                           shift mode; 1.334 and 1.346 ns  shift mode; 1.334 and 1.346 ns
                                                           fast                            fast
Clock skew                    0.6 ns                       0.579 ns slow (0.469 ns in      0.575 ns slow (0.469 ns in      closed
                                                           shift mode), 0.323 ns fast      shift mode), 0.322 ns fast
Shift register spread         0.5 ns, four groups          0.469 ns slow, 0.249 ns fast    0.469 ns slow, 0.248 ns fast    closed
Macro clock lead              no later than the mean of    0.067 to 0.256 ns slow, 0.005   0.067 to 0.255 ns slow, 0.005   closed
                              the interface registers      to 0.132 ns fast                to 0.132 ns fast
Scan stagger                  2.0 to 3.0 ns at every pair  2.248 to 2.969 ns slow, 2.344   2.248 to 2.969 ns slow, 2.342   closed
                              of adjacent groups           to 2.733 ns fast                to 2.733 ns fast
Scan chains                   16, within 5%, one group     16, 429 to 432, every element   16, 429 to 440 (2.56%), every   closed
                              each                         on its group's mux; timed       element on its group's mux;
                                                           shift passes                    timed shift passes
Shift exceptions              hold multicycle on D and     shift hold +0.252 ns slow,      shift hold +0.252 ns slow,      closed
                              GATE only                    +0.032 ns fast; planted         +0.032 ns fast
                                                           crossing fails (run 19)
Routing                       Metal1 to Metal5, clean      no open, short or antenna       no open, short or antenna       closed
                                                           violation; DRC clean in every   violation; DRC clean in every
                                                           deck; LVS clean                 deck; LVS clean
Static IR drop                2% per rail at 1.25x power   0.873% VDD, 1.021% VSS at       0.568% VDD, 0.504% VSS at       closed
                                                           1.25x 82.0 mW (shift 43.8 mW);  1.25x 82.05 mW (shift 43.9
                                                           signoff ir passes               mW), from a DEF-read database
                                                                                           (runs/eleventh_route.rst,
                                                                                           section 3); signoff ir passes
TopMetal2 spacing             5 um beside wide lines       4 wide straps, 6.0 um apart,    TM2 SPACING PASS, grid          closed
                                                           5.78 um inside the outline      unchanged
Hold buffers                  under 10% of cell area       1.50% of cell area              1.50% of cell area              closed
Function on the netlist       bench on synthesis and       gatesim 22/22, equiv 6/6, rtl   gatesim 24/24 (return_mute      closed
                              final netlists               7/7, bench 19/19                included), equiv 6/6, rtl 7/7,
                                                                                           bench 20/20
MBIST on the final netlist    all ten memories pass        all ten pass; faults in         all ten pass, IDCODE            closed
                                                           u_bank5 and u_state found       0x2FDC00A3; faults in u_bank5
                                                           (zero delay)                    and u_state found
Scan capture, final netlist   no unknown captured bit,     41,436 bits known and equal to  41,484 bits known and equal to  closed
                              equal to zero delay          zero delay, 6 patterns          zero delay, 6 patterns
Hand-off views                every view builds and reads  every view reads back, GDS      every view reads back (run      closed
                              back                         within the outline; spoiled     29f's database), spoiled
                                                           copies refused                  copies refused
ECO: cells moved, nets        at most 0 and 358 (release   not applicable                  0 and 355; [frozen] 7/7;        closed
rerouted                      1.1's goals)                                                 82,903 unlisted nets' wiring
                                                                                           unchanged
============================  ===========================  ==============================  ==============================  ========

The clock figures are at the sign-off's capacitance spread: 1.12 times
nominal at slow and 0.88 at fast. Runs up to 16 read the clock tree at
nominal.

