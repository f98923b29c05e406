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

4. Next
=======

- Keep the wiring of a changed net that only gains pins, and route only
  the new connection, as trial 4 did by hand; it removed the shorts at old
  cells.
- Choose a new cell's site with the router's own access points (from the
  pin access of a scratch session) rather than a free track over the pin.
- Then extraction, timing, clock-modes in every mode at both corners,
  equivalence with the patched synthesis and the ECO's sign-off
  configuration with its [frozen] table and goals.
