.. ======================================================================
.. thirteenth_route.rst
.. Release 2.0: MBIST reset mend, closing stage, runs 40 and 41
.. ======================================================================

===================================================
Release 2.0: MBIST Reset Mend and the Closing Stage
===================================================

1. RTL and Function
===================

Two faults at the MBIST boundary were mended at commit d695ead. When rst_n
cut a run, the memory clock gates closed with the MBIST busy flag, which
rst_n clears at once, while A_BIST_EN fell one clk edge later. Every memory
then saw A_BIST_EN change between two accesses, and the SRAM models stopped
on their select check. The memory clocks now run while A_BIST_EN is high
and for one edge after it falls (memory_clock_on in mbist_ctrl). A status
capture within two jtag_tck edges of rst_n could read done with fail flags
that rst_n had already cleared, so a failed run read as passed (0x0002).
The fail flags now take no reset, and the TAP takes them one edge after
the synchronised done rises and holds them while it stays high.

The checks below ran on the RTL of d695ead with signoff 1.6d, Yosys
0.69+post and Icarus Verilog 13.

==================================  ==================================================
Check                               Result
==================================  ==================================================
``make bench``                      lock, design and bench pass (20 of 20 items)
``make mutants``                    coverage and mutants pass, six survivors, one new
                                    (runs/mutants.rst, section 3)
``make xcheck``                     XCHECK PASS, 2,600 cycles
``make gating-check``               GATING CHECK PASS
``make mbist-reset``                MBIST RESET PASS, 28 runs (13 reset points and
                                    one full run, LANES = 2 and 3)
``make mbist-reset-cases``          the test fails on the old memory clock gating in
                                    18 of 28 runs, each with the models' message on
                                    all ten memories, so the case passes
``make mbist-status-reset``         MBIST STATUS RESET PASS, 151 leads, captures of
                                    0x0046 up to 150 ns and 0x0000 from 160 ns
``make mbist-status-reset-cases``   the test reads 0x0002 at 112 leads on the old
                                    status path, so the case passes
==================================  ==================================================

The eight reset runs that land after A_BIST_EN has fallen (in the final
clear) pass on the old RTL too, as do the two runs without reset.

2. Runs 40 and 41: Builds from an Empty Folder
==============================================

Run 40 built the design from an empty build folder on a new machine, with
``make final`` at ten threads. Its stages read the committed files of
commit 04aada6: a recomputation of every stage's content stamp from that
commit's files matched the stamps that the build wrote. Two scripts were
new. The ECO stage's legalisation, reroute and repair moved to
flow/scripts/eco_route.tcl. The closing stage (flow/scripts/close.tcl)
extracts the ECO database in a session of its own, repairs setup on that
extraction and routes the touched nets and clock trunks again, and the
final stage reads its database. Run 40's sign-off, own checks and
hand-off views ran, but the machine was replaced before the sign-off had
ended, and its build and logs went with it.

Run 41 built commit bffd9de from an empty folder on the next machine,
again with ``make final`` at ten threads. bffd9de differs from 04aada6
only by runs/mutants.rst, so every stage read the same inputs. Every
figure that both runs' stage logs give is the same (the timing lines of
section 4, the tree stage's delay buffers and the ECO stage's moves and
lifts), ``make clock-modes`` gave the same table on both final databases,
and ``make layout-picture`` drew the same PNG file from both, byte for
byte (committed as runs/routed_2_0.png at commit b5d5288). Sections 3 and 4 hold for both runs, but for
the trial tree's figures in section 3, which were measured on run 40's
4_cts.odb alone. Section 5 gives run 41's sign-off, own checks and
hand-off views. The stage times are listed below.

====================  ==========  ==========
Stage                 Run 40 (s)  Run 41 (s)
====================  ==========  ==========
synthesis             150         113
global placement      223         168
placement repair      61          50
tree                  2,540       2,456
tree repair           388         422
global route          433         533
detailed route        2,268       2,134
extraction            24          23
ECO                   666         602
ECO extraction        24          23
closing stage         410         403
final                 60          74
GDS                   10          13
====================  ==========  ==========

Run 40's detailed route ran for 18 minutes beside a second copy of itself
on the same inputs. Run 41's ``make final`` took 117.9 minutes of wall
time.

3. Clock Tree
=============

The trial tree of 4_cts.odb, measured by ``scripts/clock_report.tcl`` on a
trial global route at slow (func mode), failed two targets.

=====================  ========  ===================================================
Item                   Figure    Note
=====================  ========  ===================================================
Insertion              3.637 ns  u_slot_sched.tap_line[0], target at most 3.0 ns
Skew                   1.115 ns  from u_addr_unit.c1_q[22], target at most 0.6 ns
Group latest           2.921,    groups 0 to 2
                       2.901,
                       3.084 ns
Memory clock lead      0.070 to  pass
                       0.173 ns
=====================  ========  ===================================================

The register clock pin slew pass moved tap_line[0] onto the output net of
clkbuf_leaf_32, whose other registers then left it. The early-leaf step
judged that leaf by tap_line[0] alone, found it 0.9 ns early and put twelve
sg13g2_buf_2 delay buffers ahead of it, of which it took two back. Routed,
the chain brought tap_line[0] to 3.808 ns.

The routed tree read later than the trial route in many more places. At
the ECO stage's entry, 3,028 register clock pins arrived after the late
ceiling of 2.90 ns, 644 of them after 2.97 ns, and the write data
registers of u_bank0 and u_bank4 and parts of u_addr_unit (p1, c2) after
3.3 ns. The tree stage had reported the leaves of u_bank4.din_clk 0.96 ns
late with no upper net in reach. The ECO stage found an earlier leaf for 17
pins and lifted 145 branches past one buffer, up to seven onto one net
(u_bank2.capture_clk, u_bank5.capture_clk and u_bank6.capture_clk, each
the output of a memory wrapper's clock gate).

``make clock-modes`` on the final database failed seven of its eight runs.

=========  ======  =========  =====  ======  ===============  ==============
Mode       Corner  Insertion  Skew   Spread  Stagger          Macro lead
=========  ======  =========  =====  ======  ===============  ==============
func       slow    3.865      1.233  1.227                    0.032..0.212
shift      slow    3.908      1.227  1.227   2.030..3.543
func       fast    1.577      0.418  0.418                    -0.008..0.099
shift      fast    1.587      0.418  0.418   2.274..2.797
=========  ======  =========  =====  ======  ===============  ==============

The latest sink at slow is u_addr_unit.p1[50], and u_bank0's memory clock
trails its interface registers by 0.008 ns at fast.

4. Timing
=========

Setup at slow in func mode, as each stage reported it, is listed below.

=============================  ==========  ==========  ====================================
Stage and view                 Setup WNS   Hold WNS    Note
                               (ns)        fast (ns)
=============================  ==========  ==========  ====================================
Tree repair, placement         -0.017      +0.071
estimate
ECO entry, route extraction    -0.177      -0.022
ECO, repair's own view         +0.096      +0.060      50 cells added, 8 resized
ECO, extraction read again     -0.128      +0.054
ECO, second round read again   -0.120      +0.060
Closing stage entry, its own   -0.166      -0.074      7 setup endpoints
extraction
Closing stage after sizing     +0.034      +0.062      pin swaps on 13 cells, 15 hold
                                                       buffers
Closing stage after buffering  +0.045      +0.062      1 cell resized, 5 pin swaps
Final database                 -0.136      +0.062      2 endpoints
=============================  ==========  ==========  ====================================

The two endpoints of the final database are lane 1's product[46] from
pp_lh_q[2] (-0.136 ns) and lane 0's product[47] from pp_lh_q[1] (-0.088
ns). The closing stage read them at +0.054 and +0.064 ns. The capture clock
is the same in both reports, and the data arrive 0.190 ns later in the
final one. The difference is spread over the cone: the nets whose pins were
swapped were routed again, and their load grew by 15 to 20% (for example
_202613_/Y from 0.031 to 0.037 pF). A pin swap also leaves the net's
extraction on the old pin, so the closing stage's view of a swapped net was
not an extraction.

Experiment 40a ran the closing stage on the same ECO database with pin
swaps left out and an aim of 0.08 ns. Sizing alone reached -0.051 ns in
its view, and the buffering round then stopped on RSZ-0074 (a global route
of _030362_ that reached one of its three pins). Its script was not kept.

5. Sign-off and Own Checks
==========================

Run 41's sign-off (``signoff run -j 8 signoff/fdn_core.toml``, signoff
1.6d) ended SIGNOFF FAIL in 4,751 s of wall time: 27 checks passed, clocks
failed, slack and record stayed open under the locked pending rows, and
frozen, rebuilt, levels and faults did not apply. Its checks are listed
below.

==============  =======  =====================================================
Check           Result   Figures and notes
==============  =======  =====================================================
lock, design,   pass     3, 14, 20, 2 and 7 items
bench, size,
structure
placement,      pass     3, 6, 14 and 12 items
equiv,
crossings,
coverage
antenna, grid,  pass     1, 7, 3 and 37 items
parasitics,
electrical
slack           open     82 of 84 items; setup at slow in func and bist
                         -0.136 ns, 2 of 15,663 endpoints, 0.224 ns in all
                         (lane 1's pp_lh_q[2] to product[46]); both items
                         are under the locked pending row for setup at slow
corners,        pass     18, 3, 33 and 47 items
exceptions,
constrained,
sdc
clocks          fail     37 of 41 items; clock slew at the typical corner
                         521 ps (at most 150) at u_slot_sched.tap_line[0]
                         in all four modes, 1 of 6,988 clock pins
gatesim         pass     24 of 24 bench runs on the final netlist
power           pass     4 items; workload power 30.75 mW at the typical
                         corner, against the goal of 42.0 mW
macros, ir,     pass     15, 2 and 6 items
routing
mutants         pass     2 items; survivors 3, 14, 18, 31, 92 and 97
rtl, lvs        pass     7 and 12 items; rtl compares with scan_en and
                         test_mode at 0 and leaves 273 of 23,933 compare
                         points on 20,000 random cycles
drc             pass     3 items; density not checked
frozen,         n/a      nothing frozen or rebuilt listed for this run, no
rebuilt,                 hardened block, no fault listed
levels, faults
goals           pass     5 items
record          open     12 of 17 items; cell area, excepted endpoints,
                         power, setup slack and wire length differ from
                         release 1.0's rows in runs/signoff.csv, under the
                         locked pending row
==============  =======  =====================================================

``make own-checks`` (three threads, 2,637 s beside the sign-off) ended
OWN CHECKS FAIL on clock-modes alone (section 3). Every other check
passed.

==========================  ===================================================
Check                       Result
==========================  ===================================================
xcheck                      XCHECK PASS, 2,600 cycles
floorplan-check             all items pass; placed utilization 54.087%,
                            netlist 52.127%
chains-check                16 chains of 429 to 432 (0.70%), 6,901 scan
                            flip-flops, 608 read capture registers on SCE
scan-shift-final            SCAN SHIFT PASS, 16 chains, 1,296 shift cycles
clock-modes                 CLOCK MODES FAIL, 7 of 8 runs (section 3)
hold-area                   1,168 hold buffers, 1.48% of standard-cell area
ir-drop                     IR DROP PASS, 0.662% VDD and 0.629% VSS at 1.25
                            times the workload's 63.6 mW (shift 47.2 mW)
tm2-spacing                 TM2 SPACING PASS
reset-drivers               RESET MACRO DRIVERS PASS
timed-reset                 TIMED RESET PASS, every memory port without a
                            setup or hold fault
scan-shift-timed            SCAN SHIFT TIMED PASS, clocks 2.5 ns apart
bist-final                  BIST FINAL PASS: 0x0002, 0x0106 (u_bank5) and
                            0x1006 (u_state), IDCODE 2fdc00a3
scan-capture                SCAN CAPTURE PASS, 6 patterns, 41,406 bits known
                            and equal to zero delay
==========================  ===================================================

``make handoff`` (two threads) wrote the views in 645 s, ``make
handoff-check`` read them back in 143 s (HANDOFF CHECK PASS), and ``make
handoff-cases`` refused every spoiled copy in 483 s (HANDOFF BAD PASS).

6. Open
=======

Release 2.0 is not signed off. The clock targets fail on runs 40 and 41,
worse than on run 39, and setup misses at slow by 0.136 ns on two
endpoints. The causes found are listed below.

- The tree stage's early-leaf step judges a leaf by its own registers
  alone, so a leaf left with one moved register received a chain of ten
  delay buffers. The sign-off's clock slew miss (521 ps at the typical
  corner) is on that register's clock pin, u_slot_sched.tap_line[0]; the
  stage of the chain that makes it was not read.
- Gated branches below memory wrapper gates (u_bank0 and u_bank4
  din_clk) were 0.96 ns late in the tree stage with no upper net in reach,
  and stayed late to the final database.
- The ECO stage's late ceiling of 2.90 ns sits below most of run 40's
  routed tree, so the stage lifted 145 branches, several onto one clock
  gate output.
- Repair on an extraction cannot count on pin swaps or on the nets it
  reroutes, which come out longer than the routes they replace.
