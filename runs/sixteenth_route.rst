.. ======================================================================
.. sixteenth_route.rst
.. Release 2.0: memory diodes in row slots, run 48
.. ======================================================================

===================================================
Release 2.0: Memory Diodes in Row Slots, Run 48
===================================================

1. Causes and Mends
===================

Run 47 (runs/fifteenth_route.rst) broke the memories' input slew limit
at three pins and the strict antenna rule at one memory gate, and left the
clk port unbuffered. The diode step placed each diode at its pin and left
it to legalisation, which spread the diodes along the memory edges; the
ECO stage judged a diode's reach from the pin, took most of them for
missing and added a second one; and no stage after the global route
repaired slew. Three changes were made (commits 9ca8de3 and aad7aa5):

- **Diodes in row slots.** The diode step (flow/scripts/diodes.tcl) maps
  the rows' free sites and puts each diode in the free slot nearest its
  pin, within 12 rows above and below, where legalisation has nothing to
  move; the diodes are locked while the cells around them are legalised.
- **Diodes counted by net.** A net gets a diode for each memory input or
  memory-driven gate beyond the diodes that it already carries, given to
  the pins farthest from those diodes. The ECO and closing stages
  therefore add a diode only where a repair has split a net.
- **Slew after the last diodes.** The ECO stage's memory input slew
  repair, which sizes up the driver of each memory input over 0.9 of the
  Liberty limit, is a shared procedure (flow/scripts/eco_route.tcl). The
  closing stage runs it on the routed diodes of the stage before, before
  its setup repair, and counts a memory input over the fraction as work
  to do.

``make signoff`` now runs the sign-off and the own checks side by side,
and the own checks run the strict antenna check beside the others.
scripts/diode_distance.tcl measures each memory diode's distance from
the nearest input on its net.

2. Clock Port Buffer
====================

Commit fe3ed7c put a buffer between the clk port and the four group
muxes in the tree stage, choosing among sg13g2_buf_4, _8 and _16 the one
with which the mux outputs arrive earliest on the placement estimate.
The tree stage was run twice on this session's placed database at eight
threads, once with the buffer (build b48 below) and once without (commit
58e3c90's tree stage, whose scripts equal run 47's). With it:

- sg13g2_buf_8 was kept (latest mux output 1.302 ns, against 1.317 ns
  with _16 and 1.337 ns with _4);
- the muxes' A0 pins moved from 0.019 to 0.121 ns;
- the group means after the group balance ranged from 2.720 to 2.753
  ns, against 2.618 to 2.667 ns without it;
- ``scripts/clock_report.tcl`` on the trial global route
  (CLOCK_GLOBAL_ROUTE=run) read the largest insertion at slow as 2.946 ns,
  against 2.845 ns without the buffer.

Without the buffer the tree is run 47's, whose routed insertion was
2.987 ns, 0.142 ns above its trial figure, so the buffer would bring the
routed insertion near 3.09 ns against the 3.0 ns target. It was taken
out again (d920de8) and the clk port stays unbuffered.

The trial route shows where the insertion is set. Group 3's latest
register, u_slot_sched.tap_line[2], arrives at 2.845 ns (the group's
median is 2.612 ns and its 99th percentile 2.755 ns). Below the mux and
its three trunk buffers, the tree builder's root net of group 3 feeds the
gated and memory clock tree and, through eight sg13g2_buf_16 delay
buffers (delaybuf_56 to delaybuf_63, about 0.1 ns each), the tree of its
ungated registers, which it pads to the gated tree's latency. Group 3
takes no group delay buffer, and groups 0, 1 and 2 take three, three and
one to reach its mean. The insertion is therefore set by the latency of
group 3's gated and memory branches, and the buffer's 0.1 ns can come
only from them: one delay buffer fewer in group 3's register path, and
one group delay buffer fewer in each other group, once those branches
arrive 0.1 ns sooner. That change has not been made or tried.

The tree stage with the buffer went on to the global-route and detailed
route stages in its own folder at low priority, beside run 48, and was
not used further.

3. Run 48
=========

Run 48 is ``make final`` of commit d920de8 at eight threads. Every stage
ran in this session from an empty build folder: synthesis to placement in
one folder, which was then copied, and the tree stages of commit 58e3c90,
whose stage inputs equal d920de8's, in the copy, where ``make final`` of
d920de8 then found them current and ran the global-route stage and those
after it. The tree stage with the clk port buffer (section 2) and its
later stages shared the machine throughout, at the lowest priority from
the ECO stage on, as did two CI runs, so the stage times below are not
comparable with run 46's.

=======================  ==========  ==========
Stage                    Run 46 (s)  Run 48 (s)
=======================  ==========  ==========
synthesis                114         200
global placement         185         323
placement repair         55          90
tree                     1,754       3,022
tree repair              500         734
global route             588         1,317
detailed route           2,050       5,018
extraction               29          52
ECO                      694         2,334
ECO extraction           29          39
closing stages           1,032       2,152
final                    79          125
GDS                      13          19
=======================  ==========  ==========

3.1 Diodes
----------

The global-route stage found 3,514 memory pins and gates and put a diode
in a free row slot for each, 29.0 um from its pin at the median and
203.5 um at most, by its own count; its legalisation then moved no
diode. On the final database ``scripts/diode_distance.tcl`` read the
3,514 diodes at a median of 27.6 um from the nearest input on their net,
57.7 um at the 90th percentile, 150.8 um at the 99th and 203.3 um at most;
698 lie over 40 um away and 305 over 60 um. The farthest are those of
u_coef.u_ram's data and mask inputs (A_DIN, A_BM, A_BIST_DIN and
A_BIST_BM, bits 9 to 19, 160 to 203 um), whose pins face the narrow channel
between u_coef and u_state, where every row within 12 rows of the pins is
full for about 170 um on each side. Detailed routing left 37 nets over
the ratio, then 2, then 0 in its diode rounds. The ECO stage and both
closing stages found every pin served by a diode on its net and added
none; the ECO stage added 81 cells in all and resized 40, against 2,266
and 29 on run 47.

3.2 Timing and Slew
-------------------

The ECO stage read setup at -0.173 ns at slow and hold at -0.010 ns at
fast on the first route's extraction, and +0.052 and +0.061 ns after its
repair. Its memory slew repair found 123 memory inputs over 0.536 ns
(0.9 of the limit at slow) and 16 after three rounds, whose drivers had
no larger size. The first closing stage found 10 over the fraction on the
ECO database's extraction and the second 10, then 3; the final database
reads setup +0.086 ns at slow and +2.242 ns at fast, and hold +0.204 ns
at slow and +0.061 ns at fast. Two memory inputs stay over the limit at
slow: u_coef.u_ram/A_DIN[13] (0.62 ns) and A_DIN[11] (0.60 ns), each
driven by a hold delay cell, sg13g2_dlygate4sd3_1, which has no larger
size, through a net whose diode lies 174 and 202 um from the pin.

4. Sign-off, Own Checks and Hand-off Views
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on run 48's final database,
with the own checks in the order clock-modes, antenna-strict (beside the
others), hold-area, floorplan-check, tm2-spacing, reset-drivers,
chains-check, bist-final, ir-drop, xcheck, scan-shift-final,
timed-reset, scan-shift-timed and scan-capture, and with tb/pending as at
58e3c90. The hand-off targets ran beside it. The figures below are those
that had ended when this record was written.

The sign-off passed lock, design, size, bench, structure, placement,
antenna (1 of 1), coverage, equiv (6 of 6), crossings, grid, parasitics,
gatesim (24 of 24), slack (84 of 84), power (4 of 4, 30.60 mW summed from
its instance table), corners, clocks (41 of 41), exceptions, constrained,
sdc, macros, routing (6 of 6), ir (2 of 2), mutants (2 of 2), rtl (7 of
7) and lvs (12 of 12). Its electrical check ended OPEN, 32 of 37 items
passed: slew at slow in each of the four modes, at the two
u_coef.u_ram pins of section 3.2, and port_buffers (the clk port). Its
slew reports read::

    slow_1p08V_125C  u_coef.u_ram/A_DIN[13]  0.595200  0.620864  -0.025664 (VIOLATED)
    slow_1p08V_125C  u_coef.u_ram/A_DIN[11]  0.595200  0.601149  -0.005949 (VIOLATED)
    typ_1p20V_25C    u_bank0.u_ram/A_BIST_ADDR[5]  0.476000  0.363688  0.112312 (MET)
    fast_1p32V_m40C  u_bank0.u_ram/A_BIST_ADDR[5]  0.380000  0.312001  0.067999 (MET)

``signoff run --only lock,electrical`` with tb/pending as committed now
(32d70fd) ended with electrical OPEN, each failed item under a row.

The worst slack in each mode and corner was:

=======  =========  =========  =========  =========
Mode     Setup      Setup      Hold       Hold
         slow (ns)  fast (ns)  slow (ns)  fast (ns)
=======  =========  =========  =========  =========
func     +0.086     +2.241     +0.204     +0.061
shift    +1.673     +2.241     +0.233     +0.061
capture  +1.673     +2.241     +0.204     +0.061
bist     +0.086     +2.241     +0.204     +0.061
=======  =========  =========  =========  =========

``make clock-modes`` passed in every mode at both corners:

=======  ======  =========  =====  ==========  ============  ============
Mode     Corner  Insertion  Skew   Register    Stagger       Memory lead
                                   spread      pairs
=======  ======  =========  =====  ==========  ============  ============
func     slow    2.986      0.464  0.464                     0.089 to
                                                             0.207
shift    slow    2.965      0.463  0.463       2.095 to
                                               2.828
capture  slow    2.986      0.464  0.464                     0.089 to
                                                             0.207
bist     slow    2.986      0.464  0.464                     0.089 to
                                                             0.207
func     fast    1.362      0.214  0.201                     0.041 to
                                                             0.101
shift    fast    1.354      0.201  0.201       2.351 to
                                               2.661
capture  fast    1.362      0.214  0.201                     0.041 to
                                                             0.101
bist     fast    1.362      0.214  0.201                     0.041 to
                                                             0.101
=======  ======  =========  =====  ==========  ============  ============

Figures in ns.

The hold area check passed (1,106 hold delay cells, 18,060.5 um2, 1.40%
of the standard-cell area), and so did the floorplan check, TM2 spacing,
the memory reset drivers, the chains check (16 chains of 429 to 432,
0.70%; 608 read capture registers with SCE on test_mode) and bist-final
(0x0002, 0x0106 for u_bank5 and 0x1006 for u_state, IDCODE 2fdc00a3).

The IR drop check passed: 0.660% on VDD and 0.634% on VSS at 1.25 times
the workload's 63.4 mW, above the shift power of 47.2 mW. The zero-delay
scan shift (16 chains, 1,296 shift cycles), the timed reset and the
four-state reset check (2,600 cycles) passed too.

``make handoff`` wrote the hand-off views in 1,212 s of stage time (two
threads), ``make handoff-check`` read them back (HANDOFF CHECK PASS) and
``make handoff-cases`` refused every spoiled copy (HANDOFF BAD PASS).
runs/routed_2_0.png is run 48's layout (``make layout-picture``).

5. Open
=======

- The sign-off's electrical check fails on slew at slow at
  u_coef.u_ram/A_DIN[13] and A_DIN[11] (section 3.2) and on the clk
  port's buffer (section 2), each listed in tb/pending.
- The diodes at u_coef.u_ram's data and mask inputs lie up to 203 um
  from their pins, because every row near those pins is full. Keeping
  room for them from the global-place stage on, as for the read capture
  registers, has not been tried.
- The clk port buffer needs 0.1 ns taken out of group 3's gated and
  memory branches first (section 2).
- ``make antenna-strict`` on run 48's GDS (8 threads, about 70 minutes)
  ended ANTENNA STRICT FAIL on 16 markers of two nets: two gates inside
  u_state.u_ram at (744.22, 1257.26) and (744.22, 1259.07) um, 32 um
  below its A_CLK pin, a memory clock input whose net runs on the clock
  layers, at 212.7 from Metal4 up, and two cell gates at (3006.19,
  654.95) and (3006.19, 656.58) um at 200.3, each against 200 on Metal4
  and every metal above. The marker at u_bank5.u_ram of run 47 is gone.
  The nets were found by position with a query that was not kept; the
  second gate's cell and net were not looked up.
- When this record was written, the sign-off's drc check, and with it
  its goals and record checks, had not ended, so the run wrote no
  record to runs/signoff.csv, which still holds run 46's figures. The
  scan capture had not ended either. The timed scan shift passed (16
  chains, 1,296 cycles at 40 ns, clocks 2.5 ns apart).
