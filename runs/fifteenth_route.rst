.. ======================================================================
.. fifteenth_route.rst
.. Release 2.0: diodes at the memory pins, run 47
.. ======================================================================

==============================================
Release 2.0: Diodes at the Memory Pins, Run 47
==============================================

1. Cause and Mend
=================

Run 46's GDS, read with the gates and wire inside the SRAM macros counted
and a driver counted only from the metal that joins it, broke the kit's
antenna rule on one net: u_bank0.u_ram/A_ADDR[9] (net net31410), a
summed ratio of 242 on Metal4 against 200. The flow's check_antennas and
the sign-off's antenna check both passed that database, because each
reads OpenROAD's abstract of the macro, and the kit's KLayout antenna deck
gives a net the limits with a diode as soon as a driver lies on it. A
memory's own wire takes up to 41% of the limit on an input, so a route
that stays inside the flow's ratio margin can still break the rule in the
GDS. That reading of run 46 was not taken by this repository's scripts,
and run 46's GDS was not kept, so ``make antenna-strict`` has not read
it.

Two things were added (commits c1056da and ed8b489):

- **Diodes at the memories.** The global-route stage puts an
  sg13g2_antennanp beside every memory input and beside every cell input
  that a memory output drives, after its slew and hold repairs and before
  its own antenna repair, and legalises them. A pin whose net already has
  a diode within 12 um (plus the 10 um halo at a memory) gets none. The
  ECO and closing stages run the same step before their legalisation, so
  that a net split by their hold repair gets its diode too.
- **Strict antenna check.** ``make antenna-strict`` runs a stricter copy
  of the kit's deck, made at each run, on the final GDS, and fails on any
  marker (test note, section 9.4). It is one of the own checks.

2. Run 47
=========

Run 47 is ``make final`` of commit c1056da from an empty build folder at
eight threads. Its CI run and, for its first stages, two test simulations
shared the machine, so its stage times are not comparable with run 46's.
They are listed below.

=======================  ==========  ==========
Stage                    Run 46 (s)  Run 47 (s)
=======================  ==========  ==========
synthesis                114         242
global placement         185         433
placement repair         55          129
tree                     1,754       3,316
tree repair              500         571
global route             588         960
detailed route           2,050       3,315
extraction               29          29
ECO                      694         2,850
ECO extraction           29          30
closing stages           1,032       143
final                    79          87
GDS                      13          15
=======================  ==========  ==========

The build's make was started before the diode step was committed and
took the stage scripts of c1056da when each stage began. Its make had read
flow.mk before that commit named diodes.tcl among the global-route
stage's inputs, so a later ``make final`` in the same folder ran the
global-route stage again. That rerun wrote the same figures to its log
(3,250 diodes, 334,231 fillers, setup -1.214 ns and hold +0.068 ns at
fast) and was stopped in detailed routing; the later stage databases were
kept and their dates set back in order. Detailed routing's log and time
were lost with it, and the figures above come from the first run's log
as read before.

2.1 Diodes and Antenna Repair
-----------------------------

The global-route stage found 3,514 memory pins and gates and added 3,250
diodes; 264 pins shared a net with a diode already in reach. Legalisation
displaced cells by 0.8 um on average and 76.2 um at most. Its own antenna
repair then found 262 nets over the ratio on the global routes, and 0
after its rounds. Detailed routing left 28 nets over the ratio, then 2,
then 0 in its diode rounds.

Legalisation had spread the diodes along the memory edges, so that on the
routed database the nearest diode of a memory input lay at a median of
26.0 um from its pin, 44.9 um at the 90th percentile and 80.4 um at most
(2,153 of 2,906 inputs beyond 22 um), measured by a script that was not
kept. The ECO stage's step, which judges reach from the pin, therefore
found only 1,322 of the 3,514 pins and gates with a diode in reach and
added 2,192 more. With them the ECO stage added 2,266 cells in all,
resized 29, touched 2,155 nets and routed 2,452, and its diode rounds left
6, then 1, then 0 nets over the ratio. Most memory pins therefore carry
two diodes, and the ECO stage took four times as long as run 46's.

2.2 Timing
----------

The ECO stage removed the four scan clock input buffers, after which each
group's shift output read 0.023 to 0.027 ns before func, and added no
delay buffer ahead of A1. It delayed 6 register gates by 11 cells in all
for setup, lane 1's product gate by 2 cells. Its repair read setup at
+0.075 ns at slow on the extraction, before the diodes' rerouting. The
closing stage read +0.098 ns of setup at slow and +0.048 ns of hold at
fast on the ECO stage's extraction and had nothing to repair.

3. Sign-off, Own Checks and Hand-off Views
==========================================

``signoff run -j 8 --record signoff/fdn_core.toml``, the own checks and
the hand-off targets ran side by side on run 47's final database, with
tb/pending as at 2e96ec1 less the setup row. The sign-off had not ended
when this record was written: its drc check was still running after
5,900 s, while every other check had ended. The slack check passed 84 of 84: setup +0.098 ns
at slow and +2.240 ns at fast in func and bist, +1.660 ns at slow in
shift and capture, hold +0.205 ns at slow and +0.048 ns at fast. The
electrical check passed 24 of 37 items and failed the slew limit at
three memory pins in every mode, and its port_buffers item (the clk
port) as on runs 45 and 46. The worst of the slew items::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_state.u_ram/B_DIN[21] 0.6727 ns (at most 0.5952), u_bank0.u_ram/A_BIST_ADDR[5] 0.6442 ns (at most 0.5952)
    fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_bank0.u_ram/A_BIST_ADDR[2] 0.434 ns (at most 0.38), u_bank0.u_ram/A_BIST_ADDR[5] 0.4306 ns (at most 0.38)

Each of the three nets carries two memory diodes, 37.5 and 61.7 um from
B_DIN[21], 36.8 and 37.2 um from A_BIST_ADDR[5] and 36.8 and 40.6 um from
A_BIST_ADDR[2], and is driven from 141 to 661 um away. The sign-off's
antenna check passed (1 of 1), clocks 41 of 41, routing 6 of 6, lvs 12 of 12,
gatesim 24 of 24, equiv 6 of 6 and rtl 7 of 7, and the power check read
30.62 mW (the sum of its instance table, as the run wrote no report
yet). tb/pending now lists the slew items and the strict antenna check
besides the clk port, and ``signoff run --only lock,electrical`` with it
ended with electrical OPEN, every failed item under a row (421 s).

``make clock-modes`` passed in every mode at both corners, with the
figures below.

=======  ======  =========  =====  ==========  ============  ============
Mode     Corner  Insertion  Skew   Register    Stagger       Memory lead
                                   spread      pairs
=======  ======  =========  =====  ==========  ============  ============
func     slow    2.987      0.465  0.465                     0.086 to
                                                             0.203
shift    slow    2.966      0.464  0.464       2.095 to
                                               2.812
capture  slow    2.987      0.465  0.465                     0.086 to
                                                             0.203
bist     slow    2.987      0.465  0.465                     0.086 to
                                                             0.203
func     fast    1.359      0.210  0.196                     0.040 to
                                                             0.098
shift    fast    1.351      0.197  0.197       2.350 to
                                               2.655
capture  fast    1.359      0.210  0.196                     0.040 to
                                                             0.098
bist     fast    1.359      0.210  0.196                     0.040 to
                                                             0.098
=======  ======  =========  =====  ==========  ============  ============

Figures in ns.

``make own-checks`` with every own check but antenna-strict (three
threads) passed in 4,952 s: xcheck, floorplan, chains (429 to 432,
0.70%), scan shift, timed scan shift, timed reset, reset drivers,
clock-modes, hold area (1.39%), IR drop (0.661% VDD, 0.631% VSS at 1.25
times the workload's 63.5 mW), TM2 spacing, bist-final (0x0002, 0x0106
and 0x1006) and scan capture (6 patterns, 41,406 bits known and equal to
zero delay). The antenna check ran beside it, as below.

``make antenna-strict`` read the final GDS in 2,543 s with two threads
and ended ANTENNA STRICT FAIL on 10 markers, all of one net: the two
gates at (1613.10, 589.50) and (1613.10, 591.31) um, inside u_bank5.u_ram
41 um below its A_ADDR[9] pin (x 1613.00 um), at a summed ratio of 212.5
against 200 on Metal3 and again on each metal above it. The report
names no net, so the pin is placed by position. That net's two diodes
lie 44.4 and 48.2 um from the pin. No other gate, inside a memory or
out, was marked. The report's lines::

    Rule              Cell                             x         y       Ratio     Limit
    Ant.b_Metal3      fdn_core                   1613.10    589.50       212.5       200
    Ant.b_Metal3      fdn_core                   1613.10    591.31       212.5       200
    Failed rules  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    ANTENNA STRICT FAIL

``make handoff`` wrote the hand-off views in 1,048 s (two threads),
``make handoff-check`` read them back (HANDOFF CHECK PASS, 206 s) and
``make handoff-cases`` refused every spoiled copy (HANDOFF BAD PASS, 931
s).
runs/routed_2_0.png is run 47's layout (``make layout-picture``).

4. Open
=======

- The strict antenna check fails at one memory input (section 3), 12.5
  over the limit, with the net's diodes 44 and 48 um from its pin.
- The sign-off's electrical check fails on slew at three memory pins
  (section 3), whose nets each carry two diodes 37 to 62 um from the pin.
- The diode step places a diode at the pin and leaves it to
  legalisation, which spread the diodes along the memory edges (median
  26 um from the pin). The ECO stage's reach test therefore doubled most
  of them (section 2.1), and no stage after the global route repairs
  slew. A diode placed in a free slot at the pin, as the global-place
  stage places the read capture registers, and a reach test that counts
  the diodes already on the net, have not been tried.
- The clk port drives the group muxes with no buffer between, and the
  sign-off's electrical check fails its port_buffers item, as on runs 45
  and 46. Run 47 has 0.013 ns of insertion to spare at slow.
- The script that measured the diodes' distance from their pins on the
  routed database (section 2.1), and the queries that placed the antenna
  markers at their pin and listed the slew nets' diodes, were not kept.
