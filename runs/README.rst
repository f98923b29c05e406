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
===  ==============  =========================  ========  ========  =========  ========  ===  ===============  =======================

From run 26 on, each record names the versions of the sign-off command and
Yosys that its runs used. Runs 26 to 31 used signoff 1.6d, Yosys
0.69+post, OpenROAD 26Q2 and KLayout 0.30.8; the earlier records do not
name theirs.

signoff.csv holds the main figures of run 24f's full sign-off (SIGNOFF
PASS, commit 12c291d) under fdn_core, and those of release 1.1's
sign-off in run 30 (SIGNOFF PASS, commit e988f78) under fdn_core_eco1. The
sign-off command wrote them (``signoff run signoff/fdn_core.toml
--record``, and ``--record`` through ECO_SIGNOFF_FLAGS in run 30's ``make
signoff``), and they are not edited by hand. The command's record check
compares each later run of a configuration with that configuration's
rows.
