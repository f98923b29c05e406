.. ======================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ======================================================================

======================
fdn_core Design Review
======================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. Each finding below was fixed in the specification, and each names the
testbench run or flow run that shows the fix. Runs named ``bench:NAME`` are
runs of the top-level testbench, selected by ``+test=NAME``.

The findings are listed below, most serious first.

===  ========================================  ========  ======================================  =============================
No.  Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  =============================
R1   The memories are never cleared. A gate-   high      All ten memories are cleared after      bench:resets,
     level start with random contents                    rst_n in 2,048 cycles with ain_ready    bench:enable_rate, gate
     circulates random taps, biquad state and            low. Enabling a slot clears its lines   simulation from random and
     phases for the whole reverb time. A 48              and state. RATE changes only with       all-ones starts
     to 96 kHz change plays old audio, and a             every slot disabled and starts a full
     re-enabled slot replays its old tail.               clear.
R2   32-bit Hadamard registers wrap. With f0   high      39-bit registers hold the sums          bench:hadamard_overflow
     = f8 = 0.75 the first pass gives 1.5,               exactly, with one scaling by 1/4 and
     which wraps to -0.5.                                one saturation on the way out.
                                                         Input terms are added before the
                                                         passes.
R3   Functional paths between scan groups are  medium    Shift constraints carry a setup         sign-off in shift mode at
     timed in shift mode in 2.5 to 7.5 ns,               multicycle of 2 and a hold multicycle   slow and fast (setup and
     because the scan flip-flop and the clock            of 1 for each forward pair of shift     hold met, run 19);
     gate check D and GATE whatever the scan             clocks, with the reason beside them.
     enable, so 11 ns paths fail by up to 7                                                      scan_shift_timed.sh through
     ns.                                                                                         every chain with the
                                                                                                 staggered clocks on the final
                                                                                                 netlist (passes)
R4   Scan groups drawn by floorplan region     medium    Chain length is the flip-flop count     check_chains.tcl on the
     cannot give sixteen chains within 5%.               over 16, and group borders follow       stitched database (passes,
                                                         flip-flop count.                        lengths 429 to 432)
R5   Matching group means within 0.25 ns lets  medium    Registers of all four groups within     clock_report.tcl in shift
     adjacent groups sit 1.65 ns apart, below            0.35 ns, group means within 0.1 ns.     mode on run 19's final
     the 2.0 ns stagger floor.                                                                   database: stagger 2.490 to
                                                                                                 2.543 ns at slow and 2.493
                                                                                                 to 2.532 ns at fast, group
                                                                                                 means 0.043 ns (pass);
                                                                                                 register spread 0.647 ns at
                                                                                                 slow (misses)
R6   Hold at the macro inputs (0.85 to 1.05    medium    Macro clocks lead their interface       sign-off hold in all modes
     ns at slow) takes two delay cells per               registers by 0.25 to 0.3 ns. BIST       (met, +0.032 ns, run 19);
     pin, about 11% of cell area.                        inputs have no register at each macro,  hold_area.tcl on the final
                                                         and BIST masks are tied high.           database (0.77% of cell
                                                                                                 area, run 19, passes)
R7   Insertion delay to the far end of the     medium    Trunks in reserved wide Metal4 and      trial tree on the placed
     u_bank3 pin edge reaches about 3.3 ns.              Metal5 corridors, gates at the taps,    floorplan (2.962 ns
                                                         at most three leaf levels.              estimated); clock_modes.sh on
                                                                                                 run 19's final database:
                                                                                                 insertion 2.873 ns (2.986 ns
                                                                                                 in shift mode) at slow
                                                                                                 (passes), skew 0.730 ns
                                                                                                 (misses)
R8   An asynchronous clear 0.3 ns after a      medium    Registers driving macro address and     reset_macro_drivers.tcl on
     write edge moves address and data inside            data pins have no reset. Enable         the final database (passes,
     the macro hold window and corrupts a                registers clear synchronously. Enables  755 registers, none with a
     word.                                               are low one cycle either side of a      live reset); timed_reset.sh
                                                         BIST_EN change.                         across a write cycle on the
                                                                                                 final netlist (passes)
R9   One staging register per slot tears       medium    A pending left word and a complete      bench:frame_offset
     stereo pairs when a slot starts between             pair per slot. Only complete pairs
     L(n) and R(n).                                      start a slot-sample.
R10  slot_cycles as a mean start spacing       medium    slot_cycles is the largest spacing of   bench:workload, bench:rate96
     reads 224 at the real eight-slot rate.              returns within a frame burst, with
                                                         frames at the real rate.
R11  A third lane chosen by cell count alone   medium    LANES stays 2 or 3 by cell count, and   first-synthesis record in
     can do no work, since the coefficient               with three lanes the schedule must      runs/
     port bounds a slot-sample at 128 reads.             reach the coefficient-port bound.
===  ========================================  ========  ======================================  =============================


2. Second Review
================

A second reading of the plan found the cases below. Each held for the plan
and is fixed in the specification.

===  ========================================  ========  ======================================  =============================
No.  Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  =============================
S1   Samples for a disabled slot fill its      high      Samples for a disabled slot are         bench:enable_rate
     pair and pending word, and the next                 accepted and dropped. Disabling
     RIGHT holds the stream for good,                    empties the pair and pending word.
     together with the packet that would
     enable the slot.
S2   With g = 0.5 on every line, g' = (2, 0,   high      h is kept in 35 bits without            bench:hadamard_overflow
     ..., 0). At f = 0 and x = 0.75, h0 = 1.5            saturation, the Hadamard sums in 39
     clips to 1.0 in the lane, and every line            bits, and only w is saturated.
     is written 0.25 instead of 0.375.
S3   A preset of 128 coefficient words loaded  medium    A configuration beat is held while the  bench:config_traffic
     under full load arrives faster than the             four-entry queue is full.
     16 free coefficient cycles of each slot-
     sample take it, so later writes are
     lost.
S4   Scan capture loads the unknown macro      medium    The read capture registers take SCE     check_chains.tcl
     outputs into the 608 read capture                   from test_mode, so they load their      capture_enable item (passes);
     registers.                                          scan input at the capture edge too.     scan capture simulation (not
                                                                                                 run)
S5   A return stream held for 2,000 cycles     medium    A slot-sample starts only with a free   bench:backpressure
     fills the eight-entry FIFO, and the next            return FIFO entry, counting those
     slot-sample's return has no entry.                  running.
S6   The plan does not say how L and R form    medium    x = (L + R) >>> 1, formed once per      bench:workload and every run
     the single input sample.                            slot-sample.                            against the reference model
===  ========================================  ========  ======================================  =============================
