.. ======================================================================
.. eleventh_route.rst
.. Release 1.1 signed off: run 30, make signoff of both releases
.. ======================================================================

=================================================
Release 1.1 Signed Off: Run 30, Both Releases
=================================================

1. Run 30: make signoff of Release 1.0 and Release 1.1
======================================================

Run 30 is ``make signoff ECO_SIGNOFF_FLAGS=--record`` on a clean clone of
commit e988f78, with signoff 1.6d, Yosys 0.69+post, OpenROAD 26Q2 and
KLayout 0.30.8. Its build folder held release 1.0's stage databases of
run 27 (a copy, with their content stamps), and no release 1.1 file.
``make final`` found every stage of release 1.0 current, so release 1.0
was not rebuilt; runs 27 and 28 had built the same databases byte for
byte from an empty folder. The ECO was made from the patch in the empty
build/eco1 folder. The two sign-offs and their own checks then ran side
by side, seven cores each (commit ac20c15).

The ECO's steps under make are listed below.

=================================  ========  ==================================================
Step                               Time      Result
=================================  ========  ==================================================
eco-source, eco-synth              149 s     patched copy, frozen synthesis on its RTL
start netlist and cones            --        554 target pins, 8 new registers, 152 gates,
                                             137 boundary nets
edit, 2 threads                    198 s     160 cells from the cones and flip-flops, 10
                                             buffers on new nets, 19 new loads moved to a
                                             net of the same buffer tree, 7 gates removed
                                             with their 7 nets, 358 nets listed
def, hold                          12 s      every unlisted net held as special wiring
check_held                         34 s      SAME: 82,901 held nets compared, 0 differ
route, 8 threads                   179 s     0 violations
splice, compare                    20 s      SAME: 82,903 unlisted nets compared, 0 at
                                             fault, 358 listed, 7 removed
finish, final, GDS                 112 s     filler back in the gaps, extraction, GDS
=================================  ========  ==================================================

The edit placed the eight MUTE flip-flops on seven leaves of SLOT_EN's
branch in group 3 (clknet_leaf_149, 163 to 167 and 33), leaves of 3 to 7
loads lying 12 to 131 um from the SLOT_EN flip-flop of the same slot,
each leaf's latest register at 2.480 to 2.510 ns against the block's
2.807 ns. The ECO's final DEF, net list and edited database are
equal byte for byte to run 29f's (runs/tenth_route.rst, section 5), so
run 29f's own-check figures and run 30's are of one database.

Run 31 is ``make eco-final`` at commit 06dfe09, which ends eco-final with
clock-modes so that the ECO stops on a clock miss before its sign-off. On
the main build folder it made the ECO again in 939 s (at 8 threads beside
no other run), with a final DEF equal byte for byte to run 30's, and
ended ``CLOCK MODES PASS``.

The sign-off results of run 30 are listed below.

==============  ==============================================  ==============================================
Check           Release 1.0 (signoff/fdn_core.toml)             Release 1.1 (signoff/fdn_core_eco1.toml)
==============  ==============================================  ==============================================
Verdict         SIGNOFF PASS fdn_core: 30 passed; not           SIGNOFF PASS fdn_core_eco1: 30 passed; not
                applicable: frozen, rebuilt, levels, faults     applicable: rebuilt, levels, faults, record
bench           19 of 19                                        20 of 20 (return_mute among 12 runs)
gatesim         22 of 22                                        24 of 24
equiv, rtl      6 of 6, 7 of 7                                  6 of 6 (patched synthesis), 7 of 7
slack           84 of 84, setup +0.110 ns, hold +0.032 ns       84 of 84, setup +0.110 ns, hold +0.032 ns
clocks          41 of 41                                        41 of 41
frozen          not applicable                                  7 of 7 (placement: 7 changes allowed,
                                                                clock_tree: 8)
goals           4 of 4                                          6 of 6: cells_moved 0, nets_rerouted 355 of
                                                                at most 358
record          17 of 17 against runs/signoff.csv               15 figures written to runs/signoff.csv
lvs, drc        12 of 12, 3 of 3 (ended at 5,866 s)             12 of 12, 3 of 3 (ended at 5,677 s)
power, ir       50.48 mW, 0.38%                                 50.53 mW, 0.38%
==============  ==============================================  ==============================================

Every other check passed on both. The mutant draw of release 1.1 left the
survivors 17 and 18 (all modules) and 93, 97 and 106 (control), the known
survivors of runs/mutants.rst (93 and 96 and 105 renumbered).

Both own-check sets passed: ``OWN CHECKS PASS`` for release 1.0 and
``RELEASE 1.1 OWN CHECKS PASS`` for release 1.1. Release 1.1's results
are listed below; release 1.0's equal run 28's.

==============================  ========================================================
Own check (release 1.1)         Result
==============================  ========================================================
xcheck, patched RTL             XCHECK PASS 2600 cycles
floorplan                       27 of 27 items; utilization_placed 53.921%
chains                          all items passed; 429 to 440, spread 2.56% of the
                                shortest
scan shift, zero delay          SCAN SHIFT PASS: 16 chains, 1,320 shift cycles
clock-modes                     CLOCK MODES PASS: func skew 0.575 ns slow, 0.322 ns
                                fast; shift spread 0.469 / 0.248 ns; stagger 2.248 to
                                2.969 ns slow, 2.342 to 2.733 ns fast
hold area                       1.50% of standard-cell area
IR drop, patched workload       IR DROP PASS: 0.568% VDD, 0.504% VSS (section 3)
TopMetal2 spacing               TM2 SPACING PASS: 4 wide parts
reset drivers                   RESET MACRO DRIVERS PASS
timed reset                     TIMED RESET PASS
scan shift, timed               SCAN SHIFT TIMED PASS: 16 chains, 1,320 shift cycles,
                                clocks 2.5 ns apart
MBIST, final netlist            BIST FINAL PASS: 3 runs, IDCODE 2fdc00a3 in each
scan capture                    SCAN CAPTURE PASS: 6 patterns, 41,484 captured bits
                                known and equal to zero delay
==============================  ========================================================

``make signoff`` took 10,091 s: release 1.0's half 9,482 s and release
1.1's half (the ECO's build, sign-off and own checks) 10,091 s, on 15
cores with seven given to each sign-off. The two sign-offs ended with
their DRC at 5,866 and 5,677 s from their start (run 28's, alone with
every core: 6,046 s); about 33 GB of the machine's 47 GB were in use while both ran. The rtl
check passed on both (7 of 7), which run 26 had failed with the own
checks beside it.

2. Own Checks of Release 1.1
============================

Commits 9757ed6 and ac20c15 give each own check of release 1.0 a form for
the ECO (``make eco-own-checks``):

- **Floorplan.** The check stopped on a routed database: it walked each
  wire with a method that dbWire lacks. It now reads the wires through
  dbWireDecoder. The ECO has no placed database of its own, so on a routed
  database the placed utilization is release 1.0's placed figure with the
  cells that the ECO adds and removes; the start's databases are named by
  CHECK_START_PLACED and CHECK_START_FINAL, and without them the item
  fails (seen on the ECO's database). tests/cases/floorplan_routed_bad
  plants a TopMetal1 wire in a copy of a final database and must fail
  signal_layers alone; it did on release 1.0's and on the ECO's database
  (``floorplan_routed_bad: failed as expected, signal_layers 0 port pins
  and 2 wire points above Metal5``; the message then said "wires", and
  now says "wire points", the unit that it counts). On the ECO's database
  the check passed all 27 items: utilization_placed 53.921% (start's
  placed cells 1,033,016 um2, 180 cells added 2,273.4 um2, 7 removed 59.9
  um2), against release 1.0's 53.899%.
- **Reset check.** scripts/reset_xcheck.sh runs on the patched RTL, in
  its own work folder: ``XCHECK PASS 2600 cycles``.
- **MBIST.** The bench's IDCODE is a parameter, set from BIST_IDCODE;
  release 1.1 runs with 2FDC00A3. Run 29f's record shows the bench with
  release 1.0's code failing on the ECO's netlist.
- **IR drop.** The workload's activity comes from the patched RTL and
  bench (IR_DESIGN=eco/design.json).
- The scan simulations, clock-modes, hold area, TopMetal2 spacing, reset
  drivers and timed reset take the ECO's folder through FLOW_BUILD, each
  with its own work folder, so that they run beside release 1.0's.

3. IR Drop and the Database's Origin
====================================

The own IR check read 0.568% on VDD and 0.504% on VSS on release 1.1
(5.46 and 4.84 mV, at 1.25 times 82.05 mW), where release 1.0 reads
0.873% and 1.021% (8.38 and 9.80 mV at 1.25 times 82.00 mW). The grid is
the same: both databases have the same supply shapes and vias, layer by
layer, and no open supply pin. The average drop is the same (2.52 and
2.53 mV on VDD), and only local worst points moved: at wire38028
(1652.7, 1603.0 um), release 1.0's worst VDD point, the voltage reads
1.191622 V on release 1.0 and 1.195344 V on release 1.1. Instance power
was then reported for the 142 cells within 25 um of that point and of
the point where release 1.1 drops most against release 1.0 (2023, 1406
um): each cell's power is the same in both, to six digits.

Release 1.0's final database was then written out as its DEF's content
(read_def of run 28's 6_final.def into a fresh database, as the ECO's
finish step reads its DEF) and given to the check's grid step with
release 1.0's own power files. It read 5.44 mV on VDD and 4.84 mV on VSS,
0.567% and 0.504% at 1.25 times, at the same worst points as release
1.1. The lower figures therefore come from the database's origin, not
from the ECO's change: the grid analysis gives a different solution for
the same grid, connections and currents once the database is read from
DEF. The cause inside the analysis was not found. Release 1.0's figure
stays its own-check figure, and it is the higher one; release 1.1 has
only the DEF-read database. Both are under a quarter of the 2% limit.
These probes ran on copies, outside any make target.

4. Hand-off of Release 1.1
==========================

``make eco-handoff`` wrote every view of release 1.1 from run 29f's final
database (the same as run 30's) into build/eco1/handoff, in 617 s of
steps (10 min 18 s of wall time beside run 30), and ``make
eco-handoff-check`` read them back in 205 s: ``HANDOFF CHECK PASS``, every
model arc within 0.005 ns of the flat block, the GDS within the outline,
416,074 physical netlist instances of which 339,965 physical cells.
``make handoff-cases HANDOFF_DIR=build/eco1/handoff`` refused every spoiled
copy: ``HANDOFF BAD PASS`` in 512 s.

5. Pictures
===========

``make eco-picture`` (scripts/eco_picture.py) marks the 180 cells that
the ECO adds: runs/eco_block.png shows the whole block with a red marker
of at least 12 um over each, and runs/eco_zoom.png the 80 um window
around their largest group (206.5, 1413.4 to 286.5, 1493.4 um, 43 of the
cells), with release 1.0's cells grey and the added cells red. The added
cells lie in the west strip beside u_out_tx and u_ain_rx, on sites that
held filler.

.. image:: eco_block.png
   :width: 480

.. image:: eco_zoom.png
   :width: 480

6. Open
=======

- Release 1.0 was not rebuilt in run 30: its stage databases came from
  run 27, whose content stamps the clone's flow scripts matched. Runs 27
  and 28 built the same databases from an empty folder; a ``make
  signoff`` of both releases from an empty folder has not been run (about
  2.6 hours of flow more: 9,428 s of stage time in run 28).
- The own IR check's dependence on the database's origin (section 3).
- The route step has no connectivity check of its own; the sign-off's
  parasitics check is what found run 29e's open nets.
- The access-point table of the edit assumes one preferred point for each
  master and orientation; it held on this database and is not checked per
  instance.
- eco/edit.tcl's chain report repeats that of flow/scripts/scan_stitch.tcl,
  and eco/finish.tcl the standard-cell connection rules of
  flow/scripts/pdn.tcl: the frozen flow scripts are kept as they are.
