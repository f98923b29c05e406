.. ======================================================================
.. second_route.rst
.. Second pass from RTL to GDS and the full sign-off
.. ======================================================================

=====================================
Second Pass, RTL to GDS and Sign-off
=====================================

1. Changes Before the Pass
==========================

Three RTL changes were made, each for a report.

==========================  ===============================================  ==========================================
Change                      Reason                                           Check after it
==========================  ===============================================  ==========================================
Hadamard clip flag          worst path after the first tree and repair,      bench 11 runs, mutants 27/30 and 16/20,
registered in hadamard16    -0.330 ns (u_hadamard.w to out_tx)               coverage pass (commit c820f18)
Six register arrays in      sign-off rtl check paired different flip-flops   rtl pass (0 of 6,851 differ), equiv 6/6,
ain_rx and slot_sched       by one name: 2,128 differ, 1,781 unmatched       bench 11 runs (commit 1fd21ab)
declared packed
==========================  ===============================================  ==========================================

The flow changes, each with the report line that called for it, are listed
below.

==============================  ======================================================================
Change                          Reason
==============================  ======================================================================
Wide clock nets split           22 clock buffers drove 16 loads, against the kit's fanout limit of 8
Late leaves kept in their       the leaf move could hang a register below a clock gate on an ungated
branch                          net (81 moves in one trial, 11 once restricted)
Late clock gates moved up       registers below some gates arrived 0.15 ns after their group
Shift balance on the mux's      shift-mode groups were 0.65 ns apart on the first route, because the
scan clock input                balance buffers sat on the clk input only
Inserted nets renamed           nets named after their buffer lost their SPEF wires in OpenSTA
                                (STA-1652 on 12 clock nets)
clk port net on default rule    the double-spacing rule shorted its Metal2 access to VSS
MBIST enable released for       A_BIST_EN had 12.75 ns of slew, held by case analysis
electrical repair
Hold repaired on global routes  placement estimates left -0.119 ns of hold at the fast corner
ECO stage on the routed         last hold misses, with scan_en released so that shift paths count
database
Extraction in its own stage     the in-session extraction reordered wires, and the ECO's router
                                stopped with DRT-1010 on 45 untouched nets
Diodes moved to the ECO         diodes added after detailed routing could not be legalised among the
                                filler (DPL-0036 on 47)
Final extraction read back      the flow's own extraction was not seen by the timer, which read setup
                                2 ns better than sign-off on the first route
==============================  ======================================================================

2. Trial on Commit c820f18
==========================

The RTL with the registered clip flag was taken through the stages in
build/flow at six threads (eight for detailed routing). Its figures are
listed below.

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Placed, ideal clocks            setup -0.177 ns, TNS -2.3 ns (slow)
Tree, estimated wires           insertion 2.962 ns, skew 0.483 ns, register
                                spread 0.483 ns, group means 0.048 ns, macro lead
                                0.169 to 0.300 ns
After tree repair               setup -0.132 ns, TNS -0.9 ns, hold +0.069 ns
                                (slow) and +0.073 ns (fast)
Global route                    no overflow (Metal2 29.5%, Metal3 28.8%)
Global-route estimate           setup -1.611 ns before repair, -1.142 ns after
                                sizing (u_hadamard.clipped), hold +0.061 ns
                                (slow) and +0.046 ns (fast) after 221 buffers
Detailed route                  0 violations, 41 nets over the antenna ratio
==============================  ==================================================

The stage then stopped when diodes were added after routing
(``[ERROR DPL-0036] Detailed placement failed``, 47 diodes), which moved the
diodes to the ECO stage. The trial tree was also run with small buffers
ahead of early leaves, which raised the register spread to 0.682 ns and
insertion to 3.218 ns, so that change was dropped.

The ECO stage was first tried on the first route's database. With the
extraction in the same session, the router stopped:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(443.28, 626.57)
        end=(443.52, 627.06), layer Metal2 on net net14167

The stored wire of net14167 is an orthogonal path through (443.28, 627.06),
and it read back without error when the router ran on the database alone.
With the SPEF read from a separate extraction, the ECO inserted 4 hold
buffers (RSZ-0032), counted 102 new cells, which is not explained by the
repair's own report, rerouted 204 nets and routed without the error. Its
first antenna round took the nets over the ratio from 39 to 2, and the run
was stopped in its second round to free the machine for the clean build.

3. Clean Build
==============

``make final`` ran on a fresh clone (build folder empty) from commit
1fd21ab at six threads, eight for detailed routing, on a shared machine.
Two script faults found on the way were fixed and the clone pulled before
the stage concerned ran again: the diode round after routing (commit
792f4a7) and the ECO's extraction (1631b55). Sign-off on that database
showed the ECO fault described below, and the final database was taken
from detailed routing instead (7711bd3). The stage times of that chain are
listed below.

==================  ========  ==================  ========
Stage               Time (s)  Stage               Time (s)
==================  ========  ==================  ========
synthesis           182       tree                245
floorplan to grid   40        tree repair         760
global placement    82        global route        786
placement repair    442       detailed route      2,266
detailed placement  55        final and GDS       118
==================  ========  ==================  ========

The chain took 4,976 s, about 83 minutes, for stages that ran while other
jobs shared the machine. Its figures are listed below.

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Netlist                         56,417 cells after ABC buffer removal, 878,983
                                um2, macros 4,461,182 um2
Outline                         3653.76 x 2812.32 um (1.299:1), 51.97% utilization
Placed, ideal clocks            setup -0.219 ns, TNS -2.7 ns (slow)
After tree repair               setup -0.175 ns, hold +0.093 ns (slow), +0.070 ns
                                (fast), design area 56%
Global-route estimate           setup -1.171 ns after sizing, hold +0.060 ns
                                (slow), +0.034 ns (fast)
Detailed route                  5.60 m of wire, 576,108 vias, 0 violations, 23
                                nets over the antenna ratio
==============================  ==================================================

4. ECO Stage on the Clean Build
===============================

The ECO stage read the separate extraction (setup -0.503 ns, hold -0.051 ns
slow and -0.099 ns fast in the flow's view), added 49 cells, rerouted 98
nets and cleared the 24 antenna nets in two diode rounds. Sign-off on the
result then found the routing broken on nets that the stage had not
touched:

::

    fail opens: 109 of 86134 signal nets open: clock_trunk_2_0
      (clock_trunk_buffer_2_1/A on Metal1 at 208.610 232.675 um does not
      reach g_clk[2].u_clk_mux.u_mux/X), ...
    fail rules/Min_Area/Metal5: 130 ... clknet_0_g_clk[0].u_clk_mux...

The sign-off routing check on it counted 217 faults (one short, 213
Min_Area and 3 Metal4 spacing), and LVS agreed on the opens (109,
g_clk[3].u_clk_mux.clk_out in three pieces). The
extraction of the database before the ECO has clock_trunk_2_1 whole, and
``signoff --only routing`` on that database found no open and no Min_Area
fault, only the clk/VSS short. The ECO's detailed routing of an already
routed database is therefore the cause, which was not traced further. The
final database is taken from detailed routing, and the ECO remains as
``make eco``.

5. Sign-off on the Final Database
=================================

``make signoff`` ran on the clean clone at commit 7711bd3, so it rebuilt
only the final stage and GDS and then started ``signoff run
signoff/fdn_core.toml`` at 04:27. The results of the sign-off command are
listed below. A "stale row" result is a pass whose pending row was still
in that commit's signoff/pending.

==================  ============  ==========================================================
Check               Result        Figure
==================  ============  ==========================================================
lock, design        pass          2/2, 14/14
bench               pass          19/19 items, 11 runs, bench_slot_cycles 144
coverage, mutants   pass          coverage 3/3, mutants 2/2 (27/30 and 16/20 on c820f18)
gatesim             pass          22/22, synthesis and final netlists, four starts each
size, structure     pass          structure 7/7 with 3 listed constant outputs (stale row)
equiv               pass          6/6 (stale row)
rtl                 pass          283 of 24,155 points rest on 20,000 random cycles
                                  (multiplier registers), the rest proved (stale row)
crossings           pass          14/14, two schemes taken on their reason (stale row)
placement, macros   pass          3/3, 15/15
grid                pass          7/7
corners, sdc        pass          18/18, 47/47
constrained         pass          33/33
exceptions          pass          3/3
parasitics          pass          every loaded net annotated (stale row)
power               pass          workload activity, zero-delay (stale row)
ir                  pass          static, six taps a rail (stale row)
slack               open          setup -0.928 ns slow in func and bist (u_hadamard.w[161]
                                  to u_hadamard.clipped, 67 endpoints, TNS -18.57 ns); hold
                                  -0.009 ns slow, -0.039 ns fast (func), -0.046 ns fast
                                  (shift, scan_in[14] to u_bank4.rd_q[37] SCD)
electrical          open          u_mbist_ctrl.bist_en drives 13 loads and 1,338 fF, 11.45
                                  ns of slew at the memories' BIST_EN; A_DOUT[44] of bank 2
                                  66.35 fF against 64
clocks              open          clock pin slew 217 ps at typical on three pins (150)
antenna             open          23 nets, worst ratio 263 on Metal4 (200)
routing             open          1 short, VSS to clk on Metal2 at (21.58, 0.05) um
lvs                 open          the same short, no open
drc                 not finished  the decks were still running after an hour
==================  ============  ==========================================================

6. Own Checks on the Final Database
===================================

The own checks were run on the same database, in parallel with the
sign-off command, from the main checkout with FLOW_BUILD pointing at the
clone's build. Their results are listed below.

=====================  ========  ===================================================
Check                  Result    Figure
=====================  ========  ===================================================
reset_macro_drivers    pass      1,431 memory pins, 755 registers, none with a live
                                 reset
timed_reset            pass      rst_n 0.3 ns after write edges of u_bank0, u_state
                                 port B and u_coef, 0 pin changes differ from the
                                 reference run, all ten memories equal
scan_shift_timed       pass      16 chains, 1,296 cycles at 40 ns, clocks 2.5 ns
                                 apart, 304 s
hold_area              pass      643 buffers, 10,500 um2, 0.83% of 1,271,855 um2
tm2_spacing            pass      4 wide straps, closest neighbour 6.0 um
clock_modes            fail      slow: insertion 3.553 ns, skew 0.899 ns, register
                                 spread 0.789 ns, means 0.071 ns, macro lead 0.160
                                 to 0.423 ns; fast: spread 0.467 ns, lead 0.070 to
                                 0.160 ns; shift mode stopped on the gated memory
                                 clocks. After the report skipped the memory lead
                                 in shift mode: stagger 2.405 to 2.585 ns slow and
                                 2.469 to 2.536 ns fast (pass), group means 0.095
                                 ns, 22 sinks with no shift clock (not examined).
                                 clock_modes.sh at 1c5c66b then gave a result in
                                 all eight runs, each a miss
ir_drop                fail      could not run: 6,739 of 6,963 registers matched
                                 the RTL workload run, under its 99% floor
=====================  ========  ===================================================

The clock figures on the routed database are well above the tree stage's
estimates (2.962 ns insertion, 0.483 ns spread), so the estimate used to
build the tree is not a usable guide at this size. The IR drop check was
written against the first route's netlist, whose register names it
matched above that floor. The packed arrays of commit 1fd21ab changed those names,
and the check fails rather than guess.
