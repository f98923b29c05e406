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
     adjacent groups sit 1.65 ns apart, below            0.35 ns, group means within 0.1 ns.     mode on run 24f's final
     the 2.0 ns stagger floor.                                                                   database: group means 0.081
                                                                                                 ns apart at slow and 0.044 ns
                                                                                                 at fast (pass); register
                                                                                                 spread 0.469 ns at slow and
                                                                                                 0.249 ns at fast (pass); run
                                                                                                 23e 0.504 ns at slow (missed)
R6   Hold at the macro inputs (0.85 to 1.05    medium    Macro clocks lead their interface       sign-off hold in all modes
     ns at slow) takes two delay cells per               registers by 0.25 to 0.3 ns. BIST       (met, run 24f: slack 84 of
     pin, about 11% of cell area.                        inputs have no register at each macro,  84; flow report +0.032 ns
                                                         and BIST masks are tied high.           fast); hold_area.tcl on the
                                                                                                 final database (1.50% of cell
                                                                                                 area, run 24f, passes)
R7   Insertion delay to the far end of the     medium    Trunks in reserved wide Metal4 and      trial tree on the placed
     u_bank3 pin edge reaches about 3.3 ns.              Metal5 corridors, gates at the taps,    floorplan (2.962 ns
                                                         at most three leaf levels.              estimated); clock_modes.sh on
                                                                                                 run 24f's final database:
                                                                                                 insertion 2.807 ns at slow,
                                                                                                 2.842 ns in shift mode, skew
                                                                                                 0.579 ns (all pass)

R8   An asynchronous clear 0.3 ns after a      medium    Registers driving macro address and     reset_macro_drivers.tcl on
     write edge moves address and data inside            data pins have no reset. Enable         the final database (passes,
     the macro hold window and corrupts a                registers clear synchronously. Enables  755 registers, none with a
     word.                                               are low one cycle either side of a      live reset); timed_reset.sh
                                                         BIST_EN change, and the memory clocks   across a write cycle on the
                                                         run until BIST_EN has fallen, also      final netlist (passes); make
                                                         when rst_n cuts a run.                  mbist-reset, rst_n at 13
                                                                                                 points of a run, both lane
                                                                                                 counts (passes)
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
     registers.                                          scan input at the capture edge too.     scan capture simulation on
                                                                                                 the final netlist, timed
                                                                                                 against zero delay (passes,
                                                                                                 run 24f)
S5   A return stream held for 2,000 cycles     medium    A slot-sample starts only with a free   bench:backpressure
     fills the eight-entry FIFO, and the next            return FIFO entry, counting those
     slot-sample's return has no entry.                  running.
S6   The plan does not say how L and R form    medium    x = (L + R) >>> 1, formed once per      bench:workload and every run
     the single input sample.                            slot-sample.                            against the reference model
===  ========================================  ========  ======================================  =============================


3. Review of the Revision
=========================

The plan was revised after the first full pass (run 19), and the revision
was read again against the requirements and the measured figures, for
faults between scan, clocking and timing. Each finding below is fixed in
the plan. A check that is still being built is named with the result not
yet run.

===  ========================================  ========  ======================================  =============================
No.  Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  =============================
R12  The shift hold multicycle between         high      The hold multicycle applies only to     sign-off hold in shift mode
     forward pairs of shift clocks also                  the D pins of scan flip-flops and the   with the narrowed exceptions
     covers the scan data pins. A chain that             GATE pins of clock gates. SCD paths     on run 24f (+0.252 ns slow,
     stepped from group g into g + 1 would               keep the setup multicycle alone, so     +0.032 ns fast, no SCD path
     take the new group-g bit about 1.1 ns               their hold is checked on the capture    between groups; slack 84 of
     after launch, before the 2.5 ns edge,               group's first edge after launch and a   84); a link planted into a
     and shift one bit short on every                    crossing chain fails sign-off hold by   later group fails hold by
     pattern while sign-off reports about                about 2 ns. Every element of a chain    2.131 ns slow and 2.651 ns
     +38 ns of hold slack.                               is clocked from its own group's mux.    fast, and the chain query
                                                                                                 check fails on planted links
                                                                                                 (make chains-cross-group, run
                                                                                                 19); scan_shift_timed.sh
                                                                                                 through every chain (passes,
                                                                                                 run 24f)
R13  The group table does not add up. Groups   medium    The table is taken from the stitched    check_chains.tcl on run 24f's
     of 2,159, 429, 429 and 3,817 hold 6,834             design, and each group's count is the   database (passes, 6,906 of
     flip-flops, but sixteen chains of 429               sum of its chains: 2,160, 429, 429 and  6,906 scan flip-flops in
     to 432 hold at least 6,864, and group               3,888 (6,906 in run 22).                chains of 429 to 432, each
     3's nine chains need at least 3,861.                                                        group equal to the sum of its
                                                                                                 chains and to the count under
                                                                                                 its mux); test note tables
                                                                                                 from doc/scan_groups.rst (run
                                                                                                 24f)
R14  The stagger is taken from group means     medium    Stagger of 2.0 to 3.0 ns at every       clock report in shift mode at
     (2.490 to 2.543 ns in run 19), not at               flip-flop pair of adjacent groups,      slow and fast with the
     the flip-flops. With a register spread              held by a register spread of all four   minimum and maximum over
     of 0.647 ns, two flip-flops in adjacent             groups of at most 0.5 ns in shift       flip-flop pairs (run 24f:
     groups can be clocked about 1.85 ns                 mode.                                   2.248 to 2.969 ns slow, 2.344
     apart while the mean figure passes.                                                         to 2.733 ns fast, passes; run
                                                                                                 23e: 2.229 to 3.004 ns slow,
                                                                                                 missed), seen to fail on a
                                                                                                 bad input (make clock-cases);
                                                                                                 register spread in shift mode
                                                                                                 0.469 ns at slow (run 24f,
                                                                                                 passes)
R15  The macro clock lead window of 0.25 to    medium    No fixed window. Macro clock pins       clock_modes.sh at slow and
     0.30 ns cannot hold at both corners.                arrive no later than the mean of their  fast (leads 0.067 to 0.256 ns
     The lead is cell delay and halves from              interface registers, within the 0.6 ns  slow and 0.005 to 0.132 ns
     slow to fast (0.286 to 0.431 ns at                  skew. Read setup and macro input hold   fast, run 24f, passes), seen
     slow, 0.132 to 0.217 ns at fast, run                are judged by sign-off slack and the    to fail on a late memory
     19).                                                hold-buffer area (two delay cells a     clock (make clock-cases);
                                                         pin at zero lead, about 7.7% of 0.86    skew 0.579 ns at slow (run
                                                         mm2).                                   24f, passes); sign-off hold
                                                                                                 in all modes (+0.032 ns, run
                                                                                                 24f, slack 84 of 84);
                                                                                                 hold_area.tcl (1.50%, run
                                                                                                 24f, passes)
R16  The shift groups are unequal. Group 3     medium    The groups stay. Equal groups would     group table with shares in
     shifts 56% of the flip-flops on one                 move about 1,290 flip-flops of the      the plan, section 8 (run 19);
     edge, 2.2 times a quarter, and the chip             central band into each bank-row group,  test note and integration
     integration has no figure for it.                   cutting paths whose trees share         notes tables from
                                                         nothing below the clock pins. Static    doc/scan_groups.rst (run
                                                         shift power does not depend on the      24f); ir_drop.sh at 1.25
                                                         grouping. The test note and the         times the heavier of workload
                                                         integration notes give each group's     (82.0 mW) and shift (43.8
                                                         count and share.                        mW): 0.873% VDD, 1.021% VSS
                                                                                                 (run 24f, passes)
R17  The planned size was an estimate of       medium    LANES = 2 stays as the value nearest    synthesis record in runs/
     31,000 cells. Synthesis counted 57,029              the estimate. The planned size becomes  (57,029 and 67,634 cells);
     cells at LANES = 2 and 67,634 at LANES              about 53,000 cells and 0.86 mm2, and    sign-off size check (run 24f,
     = 3, and the frozen RTL has 53,340                  the outline fixed at RTL freeze         passes; 53,525 logic cells by
     logic cells with every unit at full                 (3646.08 x 2804.76 um) follows from     its count after the RTL
     size.                                               it.                                     change of the half products,
                                                                                                 floorplan record);
                                                                                                 die_area_um2 goal of 10.20 to
                                                                                                 10.25 mm2 against 10.226 mm2
                                                                                                 (run 24f, passes)
===  ========================================  ========  ======================================  =============================

4. Review of Release 1.1
========================

The plan of release 1.1 (specification, section 12) was reviewed before the
change was written, for faults between the new function, the frozen
layout and the clock margins that release 1.0 leaves. Each finding below
is fixed in the plan. The ECO's results are in runs/tenth_route.rst and
runs/eleventh_route.rst (run 30).

===  ========================================  ========  ======================================  =============================
No.  Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  =============================
R18  The MUTE flip-flops join a group-3 leaf   high      The leaf is chosen by its timed         clock-modes on the ECO's
     with fanout room, chosen without its                arrival on release 1.0's extraction:    database in every mode at
     arrival. Eight more clock pins and about            it must clock registers only, no port   slow and fast: func skew
     100 to 150 um of branch add about 40 fF,            register, have room under the fanout    0.575 ns (release 1.0:
     which delays the leaf's sinks by 0.03 to            limit, and its latest register must be  0.579), shift spread 0.469
     0.05 ns at slow. Near the latest arrival            at least 0.10 ns before the block's     ns, stagger 2.248 to 2.969 ns
     that takes skew from 0.579 to about 0.62            latest. The eight flip-flops spread     slow, pass (run 30); [frozen]
     ns and shift spread from 0.469 to about             over seven leaves of one or two added   clock_tree 7 of 7 items (run
     0.51 ns. A leaf that clocks port                    pins each. The leaves are listed as     30); the edit's leaf choice
     registers moves the audio port timing.              changed nets, and the clock targets     (latest register of each
                                                         are measured after the route.           chosen leaf 2.480 to 2.510 ns
                                                                                                 against the block's 2.807 ns)
R19  A router that repairs what is in          high      New cells go only on filler sites with  compare_routes.py: every one
     violation cannot keep every other net's             no Metal1 or Via1 of another net over   of 82,903 unlisted nets
     wires. A new cell under a neighbour's               them and a free Metal2 track over each  carries release 1.0's wiring
     Metal1 or Metal2 makes that neighbour               pin. Every net that the edit does not   word for word (run 30);
     short or lose access, and the goal "the             list is held as special wiring while    nets_rerouted 355 of at most
     patch's own nets" leaves out the clock              the listed nets are routed, and the     358, cells_moved 0 and
     leaf, reset and scan enable leaves and              result must carry every unlisted net's  [frozen] placement (run 30
     stitch nets.                                        wiring word for word.                   sign-off, pass)
R20  A leaf chosen for fanout room can sit     medium    The MUTE flip-flops are clocked from    equiv of the ECO's netlist
     below a clock gate that is off when a               leaves of SLOT_EN's ungated branch      with the synthesized patched
     register packet is accepted, so the MUTE            (the same branch head), as the patched  RTL, 6 of 6 (run 30);
     write is lost.                                      RTL clocks them.                        bench:return_mute passes on
                                                                                                 the patched RTL and fails on
                                                                                                 release 1.0's, and passes on
                                                                                                 the ECO's final netlist
                                                                                                 (gatesim 24 of 24, run 30)
R21  An exact MUTE boundary is only possible   medium    MUTE acts as SLOT_EN does, at its       bench:return_mute, writes
     if MUTE skips the coefficient queue. An             CFG_HI beat, outside the queue. The     placed one and two cycles
     unmute after queued gain writes can let             interface note gives the boundary (p    before the entry of a return,
     a beat out with a mix of old and new                >= a + 2) and the wait of 1,568 cycles  with and without queued
     gains.                                              after the last coefficient packet.      coefficient writes, checked
                                                                                                 against the model (bench 20
                                                                                                 of 20, run 30)
R22  The plan's balance figure rests on group  low       The flip-flops join group 3's shortest  doc/scan_groups_1_1.rst from
     counts that do not add up (R13). Eight              chain, and the chain lengths after the  the ECO's database: chain 7
     flip-flops on a 432 chain against a 418             ECO are taken from the stitched         has 440, the chains 429 to
     one would be 5.3% over.                             database.                               440, 2.56% apart;
                                                                                                 check_chains.tcl passes (run
                                                                                                 30)
===  ========================================  ========  ======================================  =============================

5. Review of Release 2.0
========================

The plan of release 2.0 (specification, section 11) was reviewed before the
RTL was changed, against the kit's Liberty, the clock targets and the
budgets. The gating checks were found to have several nanoseconds of slack
at the slow corner, and IR drop, hold-buffer area and scan balance to stay
within their limits. Each finding below is fixed in the plan. R27 was found
while the power split of release 1.1 was measured.

===  ========================================  ========  ======================================  =============================
No.  Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  =============================
R23  A clock gate cannot take a buffer         high      Each gate drives 16 to 24 flip-flops,   clock-modes on the trial tree
     level's place. The kit's one gate,                  and a larger group gets several gates   and on the routed database,
     sg13g2_slgcp_1, takes about 0.5 ns into             on one enable. The tree taps each       every mode at slow and fast;
     16 flip-flops and 1.27 ns into 64 at                gate's clock about 0.3 ns earlier, and  sign-off clocks and
     slow, against 0.2 ns for a buf_8 leaf,              a gated leaf counts as about 0.6 ns of  electrical checks
     so gated leaves arrive 0.3 to 1.0 ns                insertion. A trial tree at slow with
     after free ones. A 128-bit group                    every gate comes before the first
     exceeds the gate's 0.3 pF limit.                    route.
R24  A saving of 15 to 20% may be out of       medium    The goal is at most 46.5 mW, 8% below   sign-off power of the
     reach at full load. Gating every held               release 1.1, and is tightened where     workload run against the
     flip-flop in every cycle saves at most              the derivation from the measured split  goal; power split of both
     about 7.6 mW at 2.2 uW a flip-flop, and             shows more with margin.                 releases
     the lane registers still clock in
     1,152 of 1,792 cycles.
R25  A valid carried inside each lane is the   low       The stage valids are made once in       rtl check of the sign-off,
     same flip-flop in both lanes, which                 slot_sched beside its issue strobes     no register without a
     synthesis merges, so the rtl check again            and feed both lanes' gates.             partner
     finds RTL registers without a partner.
R26  The group table of section 10 does not    low       The group counts and chain lengths are  chain check on the final
     agree with sixteen chains of 429 to 432,            restated from the stitched database,    database; the test note's
     and clock gating changes the counts                 and the four groups add up to the       tables generated from it
     again.                                              sixteen chains.
R27  A gate drives its leaf net directly,      medium    Each gate drives one buffer, which      sign-off electrical check
     but the kit's Liberty limits every net              drives leaves of at most eight          (fanout); clock-modes
     to a fanout of 8, clock nets included,              flip-flops, as below the memory         
     so a gate of 16 to 24 flip-flops breaks             gates. A gated leaf is then three
     the limit.                                          cells deep, about 0.65 ns at slow.
===  ========================================  ========  ======================================  =============================
