.. ======================================================================
.. third_route.rst
.. Clean make signoff, repairs after run 12, timing-driven placement
.. ======================================================================

==============================================
Third Pass, Clean Sign-off Run and Its Repairs
==============================================

1. Changes After Run 12
=======================

One RTL change was made after the freeze, for the sign-off slack report of
run 12. It is listed below with its check.

==========================  ===============================================  ==========================================
Change                      Reason                                           Check after it
==========================  ===============================================  ==========================================
Hadamard scaling and        setup -0.928 ns at slow on the butterfly,        bench 19/19 (slot_cycles 144), coverage
saturation moved to the     rounding and clip detection into                 3/3, mutants 2/2 (28/30 and 17/20), rtl
outputs (commit f160181)    u_hadamard.clipped, 67 endpoints                 7/7, equiv 6/6 on run 14
==========================  ===============================================  ==========================================

The last pass now stores the 39-bit sums like the other three. w is formed
from the registers by a 32-bit increment and constant range compares, and
the clip flag is a registered last-pass bit and the range check, valid in
the same cycle as before. The netlist lost 3,077 cells and 23,282 um2, so
the outline that the flow sizes at 52% utilization shrank to 3646.08 x
2804.76 um.

The flow changes, each with the report line that called for it, are listed
below.

==============================  ======================================================================
Change                          Reason
==============================  ======================================================================
MBIST enable found from its     the flow's query returned the memory, not the register, once the SDC
driver (5d22471)                held the register, so repair never saw the net (11.45 ns at BIST_EN)
scan_en released for hold       shift paths were never held: scan_in[14] missed by 0.046 ns in shift
repair, global-route margin     mode, and 0.009 ns was left at slow on a memory data pin with the
0.08 ns, capacitance margin     0.05 ns margin; a read data wire was at 66.35 fF against 64 fF
40%
Diodes after detailed routing   23 nets over the antenna ratio after routing (worst 263)
with the filler taken out
(dda3ae3)
Edge pins kept off the          the clk pin sat on the VSS strap's via stack on Metal2 (the clk/VSS
TopMetal1 straps (5370dee)      short of every routed database so far)
Clock gates drive through a     the weak sg13g2_slgcp_1 gates took 0.61 to 0.76 ns into 76 to 89 fF,
buffer (67699c2)                and their capture registers were the latest of the tree (3.553 ns)
Timing-driven global            with wire length alone the lane multipliers and the address unit
placement (19cc583)             missed setup by 1.16 ns at global route and 0.79 ns at sign-off
Capture registers found         timing-driven placement left buffers on three read data nets, and the
through buffers (ca2e187)       registers behind them kept SCE on scan_en (chains-check, run 15)
==============================  ======================================================================

Three own checks changed as well. ir_drop.sh traces arrays of more than 32
elements (e7d5dc9), so that all 6,963 registers map to the workload run;
check_floorplan.tcl gained pins_off_supply, which fails on run 12's placed
database (5370dee); and clock_report.tcl counts the memory clock pins that
scan_en closes in shift mode as closed, not unclocked (10f8e43).

2. Run 13, make signoff on a Clean Clone
========================================

``make signoff`` was started at 06:09 on a fresh clone of commit 75b25dd
with an empty build folder and an empty HOME, at six threads (eight for
detailed routing). It rebuilt synthesis to GDS in 5,235 s of stage time,
ending at 07:45, and started ``signoff run signoff/fdn_core.toml``.

The sign-off command did not finish. At about 08:32, during its DRC decks,
the kernel's out-of-memory killer stopped it::

    Out of memory: Killed process 17781 (python3) total-vm:12960960kB,
        anon-rss:8381104kB

Two sign-off runs on run 14 (one of them DRC) and the layout of run 15
shared the machine's 47 GB at the time, so the cause is the load around
it, not the design. The checks it had finished repeat run 12's figures
exactly (setup -0.928 ns, the same hold, slew, antenna and short items),
which shows that the build repeats at a fixed thread count. DRC has no
result from this run. The make target went on to the own checks, whose
results are in section 6, and ended with exit status 2 after 2 h 59 min
28 s of wall time.

3. Run 14, the Repairs
======================

The commits up to 67699c2 were built in build/flow from synthesis at six
threads, eight for detailed routing, while run 13 shared the machine. The
stage figures are listed below against run 12.

==============================  =========================  =========================
Figure                          Run 12                     Run 14
==============================  =========================  =========================
Netlist cells, area             56,417, 878,983 um2        53,340, 855,700 um2
Placed, ideal clocks            -0.219 ns                  -0.997 ns
After tree repair               -0.175 ns, hold +0.070     -0.221 ns, hold +0.074
Global route, after repair      -1.171 ns, TNS -99.1 ns    -1.162 ns, TNS -70.0 ns
Antenna nets after routing      23 (reported only)         26, then 1, then 0
Flow final report               -0.503 ns                  -0.428 ns
Wire length, vias               5.60 m, 576,108            5.51 m, 560,046
Stage time                      4,976 s                    6,545 s
==============================  =========================  =========================

The sign-off command was run on that database with ``--only`` and every
check but bench, coverage, mutants (run on the RTL in CI) and DRC, which
ran on its own. Its results are listed below.

==================  ============  ==========================================================
Check               Result        Figure
==================  ============  ==========================================================
size, structure     pass          2/2, 7/7
equiv, rtl          pass          6/6; 7/7 with 284 of 24,155 points on random cycles
crossings           pass          14/14
placement, macros   pass          3/3, 15/15
grid, corners       pass          7/7, 18/18
parasitics, power   pass          3/3, 4/4
ir                  pass          2/2
sdc, constrained    pass          47/47, 33/33
exceptions          pass          3/3
gatesim             pass          22/22
antenna             pass          no net over the ratio (the stale pending row failed)
routing             pass          no short (the stale pending row failed)
lvs                 pass          no short, no open (the stale pending row failed)
electrical          open          BIST_EN met; u_bank0.u_ram/A_BIST_ADDR[5] 0.683 ns
                                  against 0.595 ns at slow, u_state A_BIST_WEN 0.613 ns
slack               open          setup -0.794 ns slow in func and bist (u_addr_unit.step_q
                                  to half_high_q[32]), 78 endpoints, TNS -19.14 ns; hold
                                  -0.027 ns fast (u_bank4.din_q[39] to A_DIN[39]); shift
                                  hold met
clocks              open          clock pin slew 284.92 ps at typical on
                                  u_mbist_ctrl.mismatch_q[1] and 8 more pins (150)
drc                 pass          every deck clean in 5,738 s, run on its own; density not
                                  checked (the stale pending row failed)
==================  ============  ==========================================================

The worst setup paths left are the 16 x 16 partial products of both lanes
and the Lagrange products of the address unit, all one multiply in one
cycle: half_high_q -0.794 ns, g_lane[1] pp_lh_q -0.734 ns, g_lane[0]
pp_hl_q -0.691 ns.

4. Run 15, Timing-Driven Placement
==================================

Run 15 is run 14 with ``global_placement -timing_driven``, built in a
separate folder at four threads (eight for detailed routing). Its figures
are listed below.

==============================  =========================  =========================
Figure                          Run 14                     Run 15
==============================  =========================  =========================
Global placement time           101 s                      427 s
Placed, ideal clocks            -0.997 ns                  -0.031 ns
After tree repair               -0.221 ns, hold +0.074     +0.030 ns, hold +0.045
Global route, before repair     -1.260 ns, TNS -172.9 ns   -1.271 ns, TNS -95.9 ns
Global route, after repair      -1.162 ns, TNS -70.0 ns    -0.743 ns, TNS -26.2 ns
Antenna nets after routing      26, then 1, then 0         39, then 2, then 0
Flow final report               -0.428 ns, hold -0.009     +0.324 ns, hold +0.010
Wire length, vias               5.51 m, 560,046            5.22 m, 543,013
Stage time                      6,545 s                    5,691 s
==============================  =========================  =========================

The sign-off command ran on run 15 with the same checks as on run 14. Every
check that passed on run 14 passed again, and the changes are listed below.

==================  ============  ==========================================================
Check               Result        Figure
==================  ============  ==========================================================
slack               open          setup -0.044 ns slow in func and bist (u_addr_unit.m_q[0]
                                  to p2_q[31]), 2 endpoints, TNS -0.05 ns; hold met in every
                                  mode and corner (+0.010 ns)
clocks              pass          clock pin slew within 150 ps at typical (the stale
                                  pending row failed)
electrical          open          9 MBIST address and enable pins over their slew limit at
                                  slow, worst u_bank1.u_ram/A_BIST_REN 0.771 ns against
                                  0.595 ns; 1 pin at typical (A_BIST_ADDR[8], 0.513 ns)
drc                 pass          every deck clean in 4,929 s, run on its own; density not
                                  checked (the stale pending row failed)
==================  ============  ==========================================================

Timing-driven placement closed all but 0.05 ns of the setup misses and
shortened the wire by 5%. It also left buffers on three memory read data
nets, behind which scan_stitch.tcl did not see the capture registers, so
those kept SCE on scan_en. The own chain check failed on it::

    FAIL capture_enable       608 read capture registers, 3 without SCE on
                              test_mode, 605 SCE pins on test_mode

Commit ca2e187 follows the read data through buffers.

Run 15 ran every stage at four threads (eight for detailed routing), and
run 14 at six.

5. Run 16, the Stitch Repaired
==============================

Run 16 rebuilds run 15 from the scan stitch with commit ca2e187. It keeps
run 15's global placement (four threads) and runs the later stages at six
(eight for detailed routing), so a clean build at the flow's default of
six threads may place differently. Its figures are listed below.

==============================  =========================  =========================
Figure                          Run 15                     Run 16
==============================  =========================  =========================
Read capture registers on       605 of 608                 608 of 608
test_mode
After tree repair               +0.030 ns, hold +0.045     +0.030 ns, hold +0.045
Global route, after repair      -0.743 ns, TNS -26.2 ns    -0.738 ns, TNS -25.4 ns
Antenna nets after routing      39, then 2, then 0         24, then 2, then 0
Flow final report               +0.324 ns, hold +0.010     +0.212 ns, hold -0.010
Wire length, vias               5.22 m, 543,013            5.21 m, 542,461
Sign-off setup (slow)           -0.044 ns, 2 endpoints     -0.117 ns, 2 endpoints
Sign-off hold                   +0.010 ns                  -0.010 ns fast, 2 endpoints
==============================  =========================  =========================

The sign-off command ran on run 16 with the same checks as on runs 14 and
15, and with this commit's pending file. Every check passed but slack and
electrical, which are listed below. DRC was not run on this layout.

==================  ============  ==========================================================
Check               Result        Figure
==================  ============  ==========================================================
slack               open          setup -0.117 ns slow in func and bist (u_addr_unit.m_q[5]
                                  to half_high_q[33]), 2 endpoints, TNS -0.14 ns; hold
                                  -0.010 ns fast in func and shift (u_slot_sched.nn[35] to
                                  nn[33]), 2 endpoints
electrical          open          6 memory input pins (5 data, 1 MBIST address) over their
                                  slew limit at slow, worst u_bank2.u_ram/A_DIN[18] 0.662
                                  ns against 0.595 ns
clocks              pass          41/41
antenna, routing    pass          1/1, 6/6
lvs                 pass          12/12, no short or open
==================  ============  ==========================================================

The three later layouts differ by a few tens of picoseconds of setup and
hold, and in which long wires to the memories exceed the pins' slew limit.
The remaining misses are small next to the 0.93 ns of run 12, but they move
from run to run, so they need a repair on the routed database or margins
at placement rather than another rerun.

6. Own Checks
=============

The own checks ran on each final database. Run 13's ran inside ``make
signoff``, and runs 14 to 16 were checked from the main checkout with
FLOW_BUILD pointing at their build. Their results are listed below.

===================  ==================  ==================  ==================  ==================
Check                Run 13              Run 14              Run 15              Run 16
===================  ==================  ==================  ==================  ==================
xcheck               pass                not run             pass                not run (RTL, in
                                                                                 CI)
floorplan-check      pass (before        pass                pass                pass
                     pins_off_supply)
chains-check         pass                not run             fail, 3 of 608      pass, 608 of 608
                                                             capture registers
scan-shift-final     pass, 16 chains     not run             pass, 16 chains     pass, 16 chains
clock-modes          fail                fail                fail                fail (shift at fast
                                                                                 passes)
hold-area            pass, 0.83%         pass, 0.98%         pass, 0.82%         pass, 0.80%
ir-drop              could not run,      not run             pass, 0.849% VDD,   pass, 0.849% VDD,
                     register map 96.8%                      1.108% VSS          1.124% VSS
tm2-spacing          pass, 6.0 um        pass, 6.0 um        pass, 6.0 um        pass, 6.0 um
reset-drivers        pass                pass                pass                pass
timed-reset          pass                not run             pass                pass
scan-shift-timed     pass                not run             pass                pass
===================  ==================  ==================  ==================  ==================

The clock figures at the slow corner in func mode, from clock-modes, are
listed below. Runs 15 and 16 were measured with the clock report of commit
10f8e43, which counts the memory clock pins that scan_en closes in shift
mode as closed rather than unclocked.

=====================  ============  ============  ============  ============  ===========
Figure                 Run 13        Run 14        Run 15        Run 16        Target
=====================  ============  ============  ============  ============  ===========
insertion              3.553 ns      3.376 ns      3.283 ns      3.257 ns      3.0 ns
skew                   0.899 ns      0.828 ns      0.685 ns      0.609 ns      0.6 ns
register spread        0.789 ns      0.828 ns      0.650 ns      0.598 ns      0.35 ns
group means            0.071 ns      0.089 ns      0.089 ns      0.122 ns      0.1 ns
macro lead             0.160..0.423  0.259..0.419  0.259..0.406  0.268..0.441  0.25..0.30
stagger (shift)        2.405..2.585  2.409..2.681  2.352..2.617  2.358..2.649  2.0..3.0
=====================  ============  ============  ============  ============  ===========

The gate buffers of run 14 took 0.18 ns off the insertion, and the
capture branches of the banks are no longer far behind the rest. In run 14
the latest registers were bank capture registers (3.376 ns), and the
ungated leaves of group 3 alone arrived over 0.65 ns (2.70 to 3.35 ns).
The tree is sized on placement estimates, which for run 12's tree gave a
register spread of 0.483 ns against 0.789 ns routed, and the routed
figures are not yet fed back into it.

7. Open Items
=============

The open items after run 16 are listed below, each with the run that
measured it.

=======================  ========================================================
Item                     Figure and cause
=======================  ========================================================
Setup                    -0.117 ns on 2 endpoints of the address unit's
                         Lagrange products (m_q[5] to half_high_q[33]), run 16;
                         -0.044 ns in run 15
Hold                     -0.010 ns at fast on 2 scheduler token registers, run 16
Memory pin slew          long wires into memory inputs reach up to 0.662 ns
                         (run 16, data pins) or 0.771 ns (run 15, MBIST pins)
                         against 0.595 ns at slow; the flow repairs to 0.8 ns
                         with a 10% margin on estimates
Clock targets            insertion, skew, register spread, group means and
                         macro lead at the slow corner, run 16 (table above)
DRC                      not run on run 16's layout; clean on runs 14 and 15
Clean make signoff       run 13 has no verdict; ``make signoff`` must be run
                         again from a clean clone, alone on the machine
ECO stage                not run since run 11, where it opened 109 nets
=======================  ========================================================
