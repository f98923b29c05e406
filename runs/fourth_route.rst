.. ======================================================================
.. fourth_route.rst
.. Clean make signoff verdict, ECO stage, trunk stages
.. ======================================================================

===============================================
Fourth Pass, Sign-off Verdict and the ECO Stage
===============================================

1. Run 17, make signoff on a Clean Clone
========================================

``make signoff`` ran on a fresh clone of commit 71ae8d6, with an empty
home folder. The layout runs of sections 2 and 4, their sign-off checks
(four cores) and several clock-tree timing sessions ran beside it. At the
times memory was sampled, at most 28 GB of the machine's 47 GB were in
use. The run took 13,026 s (3 h 37 min) of wall time and ended with exit
status 2: the sign-off verdict was FAIL, and the own checks all passed
except clock-modes.

The placed and tree databases of run 17 are byte for byte those of run 16
(``cmp`` of 3_place.odb and 4_cts.odb), although run 16 took its global
placement from run 15, made at four threads, and run 17 made it at six.
Its sign-off figures repeat run 16's to the picosecond. The stage times
are listed below.

==================  ========  ==================  ========
Stage               Time (s)  Stage               Time (s)
==================  ========  ==================  ========
synthesis           140       tree                167
floorplan to grid   42        tree repair         443
global placement    235       global route        768
stitch and repair   60        detailed route      2,646
detailed placement  36        final and GDS       77
==================  ========  ==================  ========

The chain took 4,615 s of stage time. The sign-off's last line was
``SIGNOFF FAIL fdn_core (not signed off): 27 passed; failed: record; open:
slack, electrical``. Its results are listed below.

==================  ============  ==========================================================
Check               Result        Figure
==================  ============  ==========================================================
lock, design        pass          2/2, 14/14
bench, coverage,    pass          19/19, 3/3, 2/2
mutants
size, structure     pass          2/2, 7/7
equiv, rtl          pass          6/6; 7/7 with 284 of 24,155 points on random cycles
crossings           pass          14/14
placement, macros   pass          3/3, 15/15
grid, corners,      pass          7/7, 18/18, 3/3, 4/4
parasitics, power
ir                  pass          2/2
sdc, constrained,   pass          47/47, 33/33, 3/3
exceptions
gatesim             pass          22/22
clocks              pass          41/41
antenna, routing,   pass          1/1, 6/6, 12/12
lvs
drc                 pass          3/3, every deck clean, 6,149 s into the run
goals               pass          2/2
slack               open          setup -0.117 ns at slow in func and bist
                                  (u_addr_unit.m_q[5] to half_high_q[33], 2 endpoints,
                                  TNS -0.139 ns); hold -0.010 ns at fast in func and shift
                                  (u_slot_sched.nn[35] to nn[33])
electrical          open          6 memory inputs over their slew limit at slow, worst
                                  u_bank2.u_ram/A_DIN[18] 0.662 ns against 0.595 ns
record              error         runs/signoff.csv has no row for fdn_core
frozen, rebuilt,    n/a           nothing frozen, no rebuilt view, no hardened block, no
levels, faults                    fault listed
==================  ============  ==========================================================

The own checks gave the same figures as run 16 (third_route.rst). They
were xcheck, floorplan-check, chains-check, scan-shift-final, hold-area
(0.80%), ir-drop (0.849% VDD, 1.124% VSS), tm2-spacing, reset-drivers,
timed-reset and scan-shift-timed, all passing. clock-modes, at nominal
capacitance as the flow then read it, failed: at slow, insertion was
3.257 ns, skew 0.609 ns, register spread 0.598 ns, group means 0.122 ns
and macro lead 0.268 to 0.441 ns; at fast, macro lead was 0.132 to
0.257 ns.

The record check is new to this version of the sign-off command. It
compares the run's main figures with runs/signoff.csv, which a run made
with ``--record`` writes. The repository had no such file, so the check
failed, and with it the verdict: without it, the run would have been OPEN,
with slack and electrical on the pending list. The file is now written by
the full sign-off of run 19 (section 4) and committed.

2. Run 18, the ECO Stage on Run 16's Routed Database
====================================================

The ECO stage was rewritten (commit ad79c3f) and run on a copy of run 16's
routed database. Its first form did the following:

- It read the flow's extraction once for each corner, with the
  capacitance spread that the sign-off applies: 1.12 times nominal at slow
  and 0.88 times at fast, with resistance nominal (corner_parasitics.tcl).
- It repaired slew and capacitance (repair_design, 20% and 40% margins),
  setup (0.05 ns margin) and hold (0.03 ns margin).
- It legalised only the new and resized cells, with every other cell
  locked.
- It took out every wire and routed the design again in full from its
  guides, followed by the diode rounds of the detailed-route stage. The
  stage's earlier form, which rerouted only the nets it touched, left 109
  untouched nets open in run 11.

Before its repairs, the flow read setup -0.117 ns at slow and hold
-0.010 ns at fast: the sign-off's figures for run 16 exactly. Its log and
the sign-off (``--only slack,electrical,clocks,antenna,routing,lvs``) on
the result gave the figures below.

==============================  ==========================================================
Item                            Run 18
==============================  ==========================================================
repair_design                   475 nets, 306 buffers added, 506 cells resized
Setup and hold repair           2 cells resized, 3 pin swaps; 9 hold buffers
Detailed route                  0 violations; diode rounds 37, then 1, then 0 nets
Stage time                      2,600 s, beside two other layout runs
Sign-off routing, LVS           pass: no short, no open
Sign-off antenna, clocks        pass
Hold                            +0.020 ns (met)
Setup                           -0.432 ns, u_bank7.u_ram/A_DOUT[33] to u_bank7.rd_q[33]
Electrical                      3 memory data pins over at slow, worst
                                u_bank2.u_ram/A_DIN[41] 1.097 ns; wire43806/X 304 fF
                                against 300 fF
==============================  ==========================================================

The full reroute routed cleanly, and routing and LVS passed, so the stage
now makes the final database. The setup miss and the slew misses came
from repair_design. In this session only the nets of the extraction have
parasitics, so a net that the repair makes has no wire. On the failing path,
repair_design had put a sg13g2_buf_1 on 0.25 pF of routed read data,
which gave 1.55 ns of slew once routed. A placement estimate made before
the extraction was read stopped repair_design with EST-0104 (inconsistent
parasitics state). The stage therefore no longer runs repair_design.
Instead, it sizes up the cell that drives each memory input over 90% of
the input's 0.5952 ns limit, one drive step at a time. Sizing keeps the
net, and with it the net's extraction.

3. The Clock Tree on Run 16's Extraction
========================================

Run 16's routed database was timed in func mode at slow, with the
extraction at the sign-off's capacitance spread, and each register's clock
path was traced back to its group mux. The tree of commit 71ae8d6 at
placement (its own estimate) was timed in the same way. The figures are
listed below.

=========================================  ==================  ==================
Branch                                     Placement estimate  Routed, slow spread
=========================================  ==================  ==================
Group 0 mux input (clk and root delay)     0.811 ns            0.832 ns
Group 1 mux input                          0.215 ns            0.223 ns
Group 2 mux input                          0.075 ns            0.081 ns
Group 3 mux input                          0.614 ns            0.633 ns
Free registers, group means                2.802 to 2.829 ns   2.986 to 3.065 ns
Memory data and capture gates, branch      2.770 to 2.963 ns   3.090 to 3.319 ns
means
Output entry gates, branch means           2.771 to 2.833 ns   3.010 to 3.103 ns
Latest register                            3.062 ns            3.354 ns
=========================================  ==================  ==================

The reading is as follows:

- **Trunks.** Groups 1 and 2 are the slowest trees. Their trunks run about
  3,900 um from the corner, and stage by stage they took 1.6 ns of the
  3.0 ns. Groups 0 and 3 are delayed at their roots by up to 0.75 ns to
  match. A 400 um trunk stage took 0.13 to 0.15 ns, and a buf_16 stage with
  little wire took 0.10 to 0.12 ns. Most of a stage is therefore the
  buffer's own delay.
- **Group 2's free registers.** They sit behind six buf_16 delay buffers,
  0.6 ns in all, which the tree builder added to match the group's gated
  branches.
- **Gated branches.** From estimate to routing, the free registers gained
  0.18 to 0.24 ns. The 64-register branches below the memory data and
  capture gates gained 0.29 to 0.42 ns. They are the late tail of every
  group, and they set the register spread: 0.598 ns at nominal, and
  0.613 ns (2.741 to 3.354 ns) with the spread.

Commit 5b5fd32 places the trunk buffers every 800 um, with the first on the
mux. On the placement estimate of the same placement, insertion fell from
3.062 to 2.602 ns and the group-mean spread from 0.075 to 0.009 ns. The
register spread stayed at 0.496 ns. The late gated branches are not yet
corrected.

One correction was tried at the tree. Each gate's branch mean was aimed
0.12 ns ahead of its group's free registers, against the gated branches'
extra delay once routed. The tree builder's coarse stage steps moved 8
gates, some of them the wrong way (u_bank2's capture branch went from
2.432 to 2.530 ns), and group 2 had no upper net in reach. The change was
not kept.

4. Run 19, Trunk Stages and the ECO Stage
=========================================

Run 19 started from run 16's placed database, which is the one that a
clean build of these commits makes (section 1). It ran the stage scripts
of commits ad79c3f, 5b5fd32 and 1575446 from the tree on, at six threads
with the router at eight, beside run 17. The tree and its repair gave
setup +0.038 ns at slow on the placement estimate (run 16: +0.030 ns).
Global route gave -0.751 ns after repair (run 16: -0.738 ns).

The ECO stage gave these results:

- **Before repair:** setup -0.090 ns at slow, hold -0.014 ns at fast, at
  the sign-off's spread.
- **Slew:** 12 memory inputs were over 0.536 ns, worst
  u_bank2.u_ram/A_DIN[18] at 0.711 ns and u_bank5.u_ram/A_BIST_ADDR[4] at
  0.709 ns. Each drive was raised one step, and none was over after that
  round.
- **Setup:** 9 cells resized and 11 pin swaps, to +0.046 ns.
- **Hold:** 6 hold buffers, to +0.031 ns at fast.

In all, 27 cells changed. The full reroute then gave 0 violations, and
the diode rounds fixed 5 nets and then 0. The stage took 1,833 s. In the
final report, the reroute had cost the address-unit path 0.12 ns: setup
was -0.073 ns at slow and hold +0.032 ns at fast.

The sign-off ran twice on run 19's layout:

- **First run:** every check but DRC (``--only``, four cores). It ran from
  a clone without the locked limits beside it, so lock was not applicable.
- **Second run:** in full with ``--record`` (ten cores), with the locked
  limits beside the clone. It wrote runs/signoff.csv.

The full run took 5,738 s and ended ``SIGNOFF OPEN fdn_core (not signed
off): 27 passed; open: slack, electrical``. DRC was clean in every deck,
5,725 s into the run. The record check was not applicable while the run
wrote the file, and its 15 figures are those of the first run. The
results are listed below against run 17.

==================  ================================================  ================================================
Check               Run 17 (commit 71ae8d6)                           Run 19 (this flow)
==================  ================================================  ================================================
slack               setup -0.117 ns (2 endpoints, TNS -0.14 ns);      setup -0.073 ns, u_addr_unit.m_q[5] to
                    hold -0.010 ns fast (func, shift)                 half_high_q[33], 1 endpoint; hold met, +0.032 ns
electrical          6 memory inputs over their slew limit at slow,    slew met; u_state.u_ram/A_DOUT[25] 64.57 fF
                    worst u_bank2.u_ram/A_DIN[18] 0.662 ns            against 64 fF at slow
clocks, routing,    pass                                              pass
antenna, lvs
drc                 pass, every deck clean                            pass, every deck clean
record              error, no runs/signoff.csv                        written by this run
other checks        pass                                              pass
==================  ================================================  ================================================

The project's own checks on run 19's final database are listed below. The
clock figures are at the sign-off's capacitance spread. Run 16's database,
timed the same way, is given beside them.

==========================  ===========================================  ===========================================
Check                       Run 16 at the spread                         Run 19
==========================  ===========================================  ===========================================
clock-modes, func slow      insertion 3.354 ns, skew 0.644 ns, register  insertion 2.873 ns, skew 0.730 ns, register
                            spread 0.613 ns, means 0.145 ns, macro lead  spread 0.647 ns, means 0.109 ns, macro lead
                            0.279 to 0.461 ns                            0.286 to 0.431 ns
clock-modes, shift slow     insertion 3.510 ns, means 0.176 ns, stagger  insertion 2.986 ns, means 0.043 ns, stagger
                            2.356 to 2.676 ns                            2.490 to 2.543 ns
clock-modes, fast           macro lead 0.128 to 0.242 ns; the rest       macro lead 0.132 to 0.217 ns; the rest
                            passes                                       passes
hold-area                                                                0.77% (583 delay cells, 9,520 um2), pass
tm2-spacing                                                              6.0 um, pass
reset-drivers                                                            755 registers, none with a live reset, pass
scan-shift-final                                                         16 chains, 1,296 shift cycles, pass
timed-reset                                                              pass
scan-shift-timed                                                         16 chains, 1,296 shift cycles at 40 ns,
                                                                         clocks 2.5 ns apart, pass
ir-drop                                                                  0.850% VDD, 1.113% VSS at 1.25 times the
                                                                         workload (82.2 mW; shift 43.4 mW), pass
==========================  ===========================================  ===========================================

Against run 17, run 19 shows the following:

- **Closed:** hold, the slew into the memories, and clock insertion in
  every mode.
- **Smaller:** the setup miss.
- **New:** one memory read-data pin is 0.57 fF over its load limit.
- **Up:** skew, from 0.644 to 0.730 ns (memory clock pins included), and
  register spread, from 0.613 to 0.647 ns. The late gated branches are
  unchanged.

The full reroute is what costs the setup margin and moves the read-data
load.

An ECO that reroutes only what it changes was therefore tried once more,
as an experiment outside the flow, on run 19's final database. It did the
following:

- It read the extraction at the spread.
- It repaired setup by sizing and pin swaps with a 0.08 ns margin, and then
  hold.
- It took the wires out of only the 12 nets whose pins had changed or
  moved, and rerouted them incrementally.

The detailed router converged to 0 violations with no antenna net, and
the experiment took 571 s in all. The sign-off (``--only routing,lvs,antenna,slack,electrical``)
gave the results below:

- **Setup:** met, as the untouched routes kept their timing.
- **Hold:** -0.031 ns at fast on 10 endpoints. The setup repair had sized
  u_bank7.addr_q[5] up, and that register drives a memory address pin.
- **Read-data load:** still 64.56 fF on u_state.u_ram/A_DOUT[25].
- **Routing:** failed, as in run 11. 79 nets that the experiment had not
  touched were open. The ones named were all clock nets: the trunks
  clock_trunk_1_0 and clock_trunk_2_2, and the leaf net
  clknet_7_119__leaf_g_clk[3].u_clk_mux.clk_out_regs. There were also 133
  Min_Area faults on Metal3 to Metal5, every one on a clock net (clknet_*,
  g_clk[*].u_clk_mux.clk_out, delaynet_*).

So the fault appears when the router runs in a new session on a routed
database, and it hits the clock nets, which are routed on Metal4 and
Metal5, some of them on the trunk rule. The stage's own
diode rounds reroute in the session that routed, and have passed routing
and LVS in every run since run 14. LVS was stopped unfinished, to free
the machine for run 19's full sign-off. The run was not taken further.

5. Open Items
=============

The open items after run 19 are listed below. Each stands in
signoff/pending with its figure.

- **Setup.** -0.073 ns on u_addr_unit.half_high_q[33] at slow, after the
  ECO's full reroute. The incremental experiment met setup. Its fault
  points to a next step: take out the wires of the touched nets and of
  every clock net, and reroute only those. That step has not been run.
- **Read-data load.** u_state.u_ram/A_DOUT[25] drives 64.57 fF against
  64 fF. The ECO sizes drivers of memory inputs only, and does not yet
  look at the memories' outputs.
- **Register spread and skew.** The register spread (0.647 ns against
  0.35) and the skew (0.730 ns against 0.6) miss at slow. The 64-register
  gated branches of the memory interfaces gain 0.1 to 0.2 ns more than the
  free registers from placement estimate to routing, and the tree is not
  yet corrected for it.
- **Macro clock lead.** The lead is 0.286 to 0.431 ns at slow and 0.132
  to 0.217 ns at fast, against 0.25 to 0.30. The lead is made of cell
  delay, and the range's ends fell by a factor of about 2 from slow to
  fast. By that reasoning, no single lead falls within the window at both
  corners. This was reasoned, not tried.
- **Group means.** In func mode the group means are 0.109 ns apart at
  slow, against 0.1. In shift mode they pass.
