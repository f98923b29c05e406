.. ======================================================================
.. tenth_route.rst
.. Release 1.1: the function, and the first ECO trials on run 27
.. ======================================================================

=====================================================
Release 1.1, the Function and the First ECO Trials
=====================================================

1. Function
===========

Release 1.1 makes control register 2 MUTE and sets the IDCODE version to 2
(specification, sections 4.3 and 11; interface note, section 3.2). The
change is eco/release_1_1.patch on release 1.0's RTL, model and testbench,
applied by ``make eco-source`` to a copy in build/eco1/src. The RTL and the
testbench were written from the specification separately, and the new run
+test=return_mute places MUTE writes one and two cycles before the entry
of a return into an empty FIFO, behind aout_ready low and with coefficient
writes queued, among the other cases the plan asks for.

The results on the patched copy are listed below, all with signoff 1.6d.

===========================================  ==========================================
Run                                          Result
===========================================  ==========================================
make eco-model-test                          all checks pass
make eco-vectors-check                       the committed vectors equal the generator's
signoff run signoff/fdn_core_eco1.toml       lock 1/1, design 14/14, bench 20/20 (12
--only lock,design,bench                     runs), 15 s
--only lock,design,bench,coverage,mutants    coverage 3/3; mutants 28 of 30 and 17 of 20
                                             caught. The survivors 93, 97 and 106 are
                                             the known 93, 96 and 105 of runs/mutants.rst
                                             renumbered. Both mutants drawn in the MUTE
                                             logic are caught by return_mute.
return_mute on release 1.0's RTL             fails on its first muted return ("return
                                             27 of slot 1 is 20f959ddf7faa3e935,
                                             expected 200000000000000000")
===========================================  ==========================================

No earlier run writes register 2, so the expected returns of the eleven
earlier runs are unchanged. Only the IDCODE words of jtag_resets,
mbist_pass and mbist_fail differ from tests/cases/vectors.

2. The Edit
===========

The ECO starts from run 27's final database, which is release 1.0's (run
28 is byte-identical; runs/ninth_route.rst). ``make eco-synth`` runs the
frozen synthesis on the patched RTL in 163 s. eco/cone.py takes the cones
of the changed register pins from that netlist: the D pins of the 512
return FIFO entry bits that carry left and right, of
u_jtag_tap.dr_shift_q[28] and [29], and of the eight new flip-flops
u_ain_rx.mute[0..7]. It stops at registers, ports and at any net of the
start database that takes the same values over 512 random states, and
finds 152 gates (64 of them the and2 cells of the data), 137 nets at the
boundary.

eco/edit.tcl then gave the figures below on run 27's final database (two
threads, 139 s without and 691 s with the pin track check of section 3;
189 s with that check once the wire query reads only the nets of nearby
100 um tiles, with the same nets to route, log and placement of every
cell).

==================================  ===============================================
Item                                Result
==================================  ===============================================
Cells added                         160 from the cones and flip-flops, and 10
                                    sg13g2_buf_2 on the select net of the 64 data
                                    gates (fanout limit of 8)
Cells removed                       7, the capture logic of dr_shift_q[28] and
                                    [29] that IDCODE 2 replaces
Register outputs gated              64: each and2 stands in front of the buffer
                                    that leads to the eight FIFO entries alone, so
                                    hold buffers and scan data stay on the
                                    register side
Clock leaves                        seven leaves of SLOT_EN's branch head
                                    (clock_trunk_3_0), 3 to 7 loads before, latest
                                    register 2.480 to 2.510 ns against the block's
                                    2.807 ns (func, slow, release 1.0 extraction)
Scan chain                          chain 7 of group 3, after
                                    g_entry[7].entry_q[59]; 432 to 440
                                    flip-flops, every other chain unchanged
Filler taken out                    294 cells, listed in the edit log
Nets to route                       338: 170 new and 168 changed (the 64 data
                                    nets with their new driver, register outputs
                                    that the cones read, the seven clock leaves,
                                    reset and scan enable leaves, stitch nets)
==================================  ===============================================

3. Route Trials
===============

Every net that the edit does not list is held as special wiring, and the
listed nets are routed in a scratch session from DEF (eco/route.rst).

**Trial 1.** New cells on filler sites with no Metal1 or Via1 of another
net over them, with an earlier edit that gated 41 of the 64 register
outputs and moved the other 23 sets of FIFO pins, taking out 23 placement
buffers and two hold buffers (since mended, section 2). The router stood at 159 violations from its fifth
iteration, and 157 after 32 iterations, when it was stopped. The DRC
report of iteration 20 gave 146 shorts and 13 Metal2 spacing faults, each
between a held net and a listed one at a pin of a new cell, for example::

    srcs: net:net22996 net:eco_2_mute_1
    bbox = (268.2200, 1453.4750) - (268.4200, 1453.5550) on Layer Metal2

**Trial 2.** The edit also requires a Metal2 track over each pin of a new
cell that no held wire comes within a wire's spacing of. The router then
stood at 18 violations, all Metal2 shorts at pin access, nine places in
pairs, from its first iteration through its sixth stubborn-tile round,
and was stopped. Five of the nine are at pins of new cells and four at
pins of old cells on changed nets (u_ain_rx.packet_low_q[0] twice,
u_ain_rx.stage_data_q[39] and _000172_), whose wires were taken out to be
routed again.

**Trial 3.** Trial 2's held DEF with each held Metal2 shape within 2 um
of a cell on a listed net written again as a Metal2 blockage (4,354 of
them, a scratch script outside the repository). The router stood at 36
violations after its sixth round, at the same nine places, now shorts
against both the held wire and the blockage. The access points of these
pins are not changed by blockages: each of the nine pins has no access
point that the held Metal2 leaves free, and the router keeps using one
under a held wire. **Trial 4.** Trial 2's held DEF with the wiring of release 1.0 kept on
each of the 92 changed nets that only gain pins (a scratch script outside
the repository), so that their old pins keep their access. The router
stood at 13 violations after 36 rounds and was stopped: the shorts at old
cells were gone, and those left are at the same five pins of new cells
(eco_5, eco_88, eco_127, eco_141, eco_148), with three Metal2 spacing
faults beside them. The wiring kept this way was not compared with the
start, since the route did not end.

No routed ECO database exists yet, so the clock targets, timing,
equivalence and the sign-off of release 1.1 have not been run.

4. Run 29e: Access Points and Kept Wiring
=========================================

Commit 79c6a60 changes the edit in two ways, and run 29e is that edit on
run 27's final database with the route, splice, comparison, finish, final
and GDS steps run by hand in a trial folder, as eco.mk runs them (edit at
two threads, the rest at eight).

- A new cell's site is accepted only if, for each connected signal pin,
  the Metal2 pad of a Via1 at the router's preferred access point and the
  Metal2 track through it over the pin's height are clear of other nets'
  Metal2 by the spacing rule. The access points are read from the start
  database, which holds them for 255,370 of 255,900 signal pins; each
  master and orientation has one preferred point a pin (380 pins of
  masters and orientations in all), the same in every instance.
- A changed net that keeps every pin of the start database keeps its
  wiring (92 of the 338 listed nets), and hold_nets.py passes it to the
  route session as it is.

The figures below are the ones measured.

==========================================  ====================================================
Step                                        Result
==========================================  ====================================================
edit (2 threads)                            202 s; the same 160 cells, 10 buffers, 7 removed
                                            gates, chain 7 of 440; 295 filler cells out
route_changed.tcl (8 threads)               163 s; 176, 25, 29, 1, 1, 0 violations; DRC
                                            report empty
check_held.py                               SAME, 82,911 held nets
splice_routes.py                            338 nets spliced
compare_routes.py                           first DIFFER: the 7 nets of the removed gates
                                            were missing; with the removed nets listed (now
                                            written by the edit), SAME, 82,913 unlisted nets
finish.tcl                                  276 filler cells placed; the first run left
                                            their 552 supply pins on no net (a DEF session
                                            has no global connection rules), mended in
                                            finish.tcl, which now also counts open supply
                                            pins; 0 after the mend
final.tcl                                   setup +0.110 ns slow, hold +0.032 ns fast (the
                                            flow's report)
==========================================  ====================================================

signoff run signoff/fdn_core_eco1.toml --only
frozen,goals,equiv,slack,clocks,electrical,parasitics,corners,placement,routing,antenna
on that database gave:

============  ===================================================================
Check         Result
============  ===================================================================
equiv         PASS, 6 of 6, 81 s: the ECO's netlist equals the patched synthesis
              (scan_en and test_mode held at 0)
placement     PASS, 3 of 3
frozen        FAIL, 6 of 7: only because the except list named FILLER_*, which
              matched no change (removed from the list); placement and clock_tree
              passed with the 7 removed gates and the 8 MUTE flip-flops excepted
antenna       PASS
slack         PASS, 84 of 84
corners       PASS, 18 of 18
parasitics    FAIL, 0 of 3: 72 loaded nets have partial parasitics
              (_000172_, _007880_, _021111_, ...)
electrical    FAIL, 25 of 37: fanout, 12 pins over 8 in every mode and corner,
              the worst u_ain_rx.stage_data_q[38] and [39] with 17
============  ===================================================================

The run was stopped after these; routing, clocks, goals and the decks
were not judged. scripts/clock_modes.sh refused the database for the same
open nets ("6_final_slow.spef leaves 72 nets partly ... without wires").

**Open nets.** The global router takes a net that has wiring as routed
("Routed nets: 246" of 338), so it gives the 92 nets with kept wiring no
guides, and the detailed router leaves their new pins unconnected while
reporting no violation. A second trial detached that wiring while the
global router ran (then 338 nets routed) and attached it again before the
detailed router: the detailed router still added no wire to those nets
(_000172_ has the same 47 wiring statements as in the start). Keeping a
net's wiring therefore does not serve as written; the route step has no
connectivity check of its own, and the sign-off's parasitics check is
the one that found it.

**Fanout.** The cones load existing register outputs, such as the packet
slot and the staged data bits that the MUTE write decodes, beyond the
Liberty limit of 8; the edit buffered only the new nets. The working copy
after 79c6a60 moves a new load to a net of the same buffer tree with room
within 150 um, and puts the rest behind buffers of eight where the net has
room for them. On run 27's database that moved 13 loads and added 9
buffers, and left two nets with no room (net28170, 8 old loads and 1 new;
u_ain_rx.stage_data_q[37], 8 old and 6 new), on which the edit stops.

5. Run 29f: Every Listed Net Routed Whole
=========================================

Commit 4e7e4ac gives up kept wiring: every listed net loses its wiring and
is routed again whole, as in trial 2, with the access-point placement of
run 29e. The fanout pass of the edit also puts the old loads nearest to
the new ones behind a new buffer where a net has no room for it, and no
longer counts antenna diodes as fanout. Run 29f is that edit on run 27's
final database, with the later steps run by hand in a trial folder as
eco.mk runs them (edit at two threads, the rest at eight).

==========================================  ====================================================
Step                                        Result
==========================================  ====================================================
edit (2 threads)                            273 s; 160 cells from the cones and flip-flops,
                                            20 sg13g2_buf_2 (10 on the data gates' select
                                            net, 10 on start nets over the limit), 19 new
                                            loads moved to nets of the same buffer tree, 7
                                            gates and their 7 nets removed; chain 7 of 440
nets to route                               358: 180 new, 178 changed
def, hold_nets.py, check_held.py            6 s, 12 s, 51 s; check_held SAME, 82,901 held nets
route_changed.tcl (8 threads)               204 s; 102, 2, 1, 1, 0 violations, DRC report empty
splice_routes.py, compare_routes.py         358 nets spliced; SAME, 82,903 unlisted nets, 7
                                            removed
finish.tcl, final.tcl, GDS                  18 s, about 80 s, 12 s; setup +0.110 ns slow,
                                            hold +0.032 ns fast (the flow's report)
==========================================  ====================================================

signoff run signoff/fdn_core_eco1.toml --only
frozen,goals,equiv,slack,clocks,electrical,parasitics,corners,placement,routing,antenna,structure,crossings,grid,power,ir
gave the results below (the checks of the function group ran on the patched copy
earlier, section 1; the decks were not run).

============  ===================================================================
Check         Result
============  ===================================================================
structure     PASS, 7 of 7
placement     PASS, 3 of 3
equiv         PASS, 6 of 6, 94 s, against the patched synthesis
crossings     PASS, 14 of 14
grid          PASS, 7 of 7
frozen        PASS, 7 of 7 (placement and clock_tree with the 7 removed gates
              and the 8 MUTE flip-flops excepted)
antenna       PASS, 1 of 1
power         PASS, 4 of 4
parasitics    PASS, 3 of 3
electrical    PASS, 37 of 37
slack         PASS, 84 of 84
corners       PASS, 18 of 18
routing       PASS, 6 of 6
ir            PASS, 2 of 2: 0.378 % (4.5 mV), at the sign-off's workload
clocks        PASS, 41 of 41
goals         ERROR, 5 of 6: cells_moved 0 (at most 0) and nets_rerouted 355 (at
              most 358) are within their bounds; the locked goal on
              bench_slot_cycles had no figure, since this run left the bench out
============  ===================================================================

The figures of this run: cells_added 180, cells_removed 7, cells_moved 0,
cells_resized 0, nets_rerouted 355, setup slack +0.110 ns, hold slack
+0.032 ns, 50.527 mW (release 1.0, run 28: 50.478 mW).

scripts/clock_modes.sh on the ECO database (its own extraction at each
corner) gave CLOCK MODES PASS in every mode at both corners. The held
trunks keep release 1.0's arrivals: the figures against run 24f's are
below.

===========================  ==========  ===========
Figure (slow unless named)   Run 24f     Run 29f
===========================  ==========  ===========
func insertion (ns)          2.807       2.807
shift insertion (ns)         2.842       2.843
func skew (ns)               0.579       0.575
shift register spread (ns)   0.469       0.469
stagger pairs (ns)           2.248 to    2.248 to
                             2.969       2.969
func skew, fast (ns)         --          0.322
===========================  ==========  ===========

The own checks run on the ECO database so far:

==================================  ====================================================
Check                               Result
==================================  ====================================================
scripts/check_chains.tcl            all items passed; chain 7 of group 3 has 440
                                    flip-flops, the other eight of group 3 have 432
scripts/hold_area.tcl               PASS, hold buffers 1.50 % of standard-cell area
scripts/reset_macro_drivers.tcl     RESET MACRO DRIVERS PASS
scripts/tm2_spacing.py              TM2 SPACING PASS
scripts/scan_shift.sh               FAIL on chain 7 (436 of 865 bits wrong): it read
                                    release 1.0's chain report, in which chain 7 has
                                    432 flip-flops. The edit now writes the chain
                                    report of the ECO database (scan_chains.txt
                                    beside it)
scripts/scan_shift.sh, again with   SCAN SHIFT PASS: 16 chains, 1,320 shift cycles at
the ECO's chain report              40 ns (chain 7: 889 bits checked, 0 wrong)
scripts/scan_shift_timed.sh         SCAN SHIFT TIMED PASS: 16 chains, clocks 2.5 ns
                                    apart, 318 s of simulation
scripts/scan_capture.sh             SCAN CAPTURE PASS: 6 patterns, 41,484 captured bits
                                    equal to zero-delay
scripts/timed_reset.sh              TIMED RESET PASS
scripts/check_floorplan.tcl on      stops: utilization_placed fails (55.9 %, the final
the ECO's final database            cells with the tree and hold buffers) and the script
                                    fails reading wires. It is written for the placed
                                    database, which the ECO does not have; frozen shows
                                    outline, pins and placement unchanged from release
                                    1.0, whose floorplan check passed.
scripts/bist_final.sh               FAIL as written for release 1.0: every memory
                                    passes its MBIST in the pass and bank5 runs, and the
                                    one error is the IDCODE, read as 2fdc00a3 where the
                                    bench expects 1fdc00a3. A release 1.1 variant of the
                                    bench (IDCODE 0x2FDC00A3) is not yet written.
==================================  ====================================================

6. Next
=======

- The full sign-off of release 1.1 with DRC, LVS, gate simulation, rtl
  and --record, and the own checks not yet run on the ECO database: the
  four-state reset check on the patched RTL, the floorplan check, IR drop
  with the patched workload, MBIST with the release 1.1 IDCODE, and the
  return_mute run on the final netlist.
- eco.mk's targets end at eco-final; the chain from make signoff through
  release 1.0 and then the ECO, the hand-off of release 1.1 and the
  picture of the ECO's area are still to be written.

Run 30 (runs/eleventh_route.rst) made these: the full sign-off of release
1.1, its own checks, ``make signoff`` of both releases, its hand-off and
the pictures.
