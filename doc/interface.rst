.. ======================================================================
.. interface.rst
.. fdn_core ports, streams, registers and test access
.. ======================================================================

==================
fdn_core Interface
==================

1. Ports
========

fdn_core has the ports listed below. Beat encodings, formats and control
registers are given in the specification, sections 2 to 5.

=============  ===  =====  ===============================  ==================
Port           Dir  Width  Function                         Timed by
=============  ===  =====  ===============================  ==================
clk            in   1      core clock, 86.016 MHz
scan_clk0..3   in   1      shift clocks of scan groups 0-3
rst_n          in   1      core reset, active low           asynchronous
ain_valid      in   1      input beat valid                 clk
ain_data       in   40     input beat                       clk
ain_ready      out  1      input beat accepted              clk
aout_valid     out  1      return beat valid                clk
aout_data      out  72     return beat                      clk
aout_ready     in   1      return beat taken                clk
jtag_tck       in   1      test clock, up to 20 MHz
jtag_tms       in   1      test mode select                 jtag_tck rising
jtag_tdi       in   1      test data in                     jtag_tck rising
jtag_trst_n    in   1      test reset, active low           asynchronous
jtag_tdo       out  1      test data out                    jtag_tck falling
test_mode      in   1      test mode, 0 in functional use   static
scan_en        in   1      scan shift enable, 0 in use      static
scan_in        in   16     scan chain inputs                scan_clk of chain
scan_out       out  16     scan chain outputs               scan_clk of chain
=============  ===  =====  ===============================  ==================

A transfer takes place on a rising edge of clk at which both valid and ready
are high. A valid signal never waits for ready, and the beat that it carries
is held until the transfer.

2. Input Stream
===============

2.1 Acceptance
--------------

ain_ready is driven from a register. The core takes every beat into a
one-beat input stage, and ain_ready is low in the cycles in which that stage
still holds a beat that it could not pass on. The stage passes a beat on in
the cycle after the transfer unless one of the conditions below holds.

==========================  =================================================
Beat                        Held while
==========================  =================================================
RIGHT for an enabled slot   the slot holds a complete pair and a pending
                            left word
CFG_ADDR, CFG_LO, CFG_HI    the coefficient queue is full (four entries)
any                         never otherwise
==========================  =================================================

A RIGHT held for a full slot passes on in the cycle after the start that
takes the slot's pair.

ain_ready is also low while rst_n is asserted, during the two clk cycles of
its synchronizer, during every full clear and during an MBIST run. The
router may therefore send a beat in every cycle in which ain_ready is high.

Because ain_ready is a register, the beat after a held beat can still be
accepted in the cycle in which the hold is found, and it waits behind the
held beat. In the same way ain_ready falls in the cycle after a full clear
or an MBIST run begins, and a beat accepted in that cycle acts after the
clear or the run.

2.2 Samples
-----------

Each enabled slot keeps a pending left word and one complete stereo pair. A
LEFT beat is stored as the pending left word and replaces one already there.
A RIGHT beat with a pending left word forms a complete pair and empties the
pending word. A RIGHT beat without a pending left word is dropped. Samples
for a disabled slot, and for slots 4 to 7 at 96 kHz, are accepted and
dropped, so they never block the stream.

2.3 Slot-Sample Start
---------------------

A slot is eligible for a slot-sample when all of the conditions below hold.

- It is enabled and holds a complete pair.
- Its enable clear has finished.
- No coefficient write to it that was queued before its pair completed is
  still waiting.
- No earlier slot-sample of the same slot is still running.

Eligible slots start in the order in which their pairs completed. A start
also needs no full clear in progress, at least 144 cycles since the previous
start, and a free entry in the return FIFO after counting the slot-samples
already running. With two lanes a start can wait up to six
cycles beyond the 144-cycle spacing, so that the programs of two
slot-samples never meet on a lane or a port. The latency bound of section
3.1 still holds. A started slot-sample takes the pair, so that the slot can
take the next one.

3. Return Stream
================

3.1 Order and Latency
---------------------

The return FIFO holds eight beats, in the order in which their slot-samples
started. aout_valid is high while the FIFO holds a beat. Because a start
reserves its FIFO entry, no return is ever dropped or overwritten. While
aout_ready is low the FIFO fills, starts stop, the pairs wait, and the input
stream is held by the rule of section 2.1.

The latency is bounded as follows, with aout_ready high. Let r_j be the
cycle in which the RIGHT beat completing the j-th pair is accepted, in order
of completion, with every slot eligible as soon as its pair completes. The
return of that pair is valid at the latest in cycle T_j.

    T_j = max(r_j + 180, T_(j-1) + 144)

At 48 kHz with eight slots and each frame's sixteen sample beats sent at the
start of the frame, the return beats of one frame leave at most 144 cycles
apart and all eight leave within the frame.

3.2 Muted Slots
---------------

A return beat of a slot whose MUTE bit is set (specification, section 4.3)
carries zero in its left and right fields, and its slot, phase and overflow
fields as computed. The bit is read in the cycle in which the beat is
written into the return FIFO, which is the cycle before the beat can first
be presented. A beat already in the FIFO or on aout_data is never changed,
so its data holds while aout_valid waits for aout_ready.

A MUTE write changes the bit in the cycle after its CFG_HI beat is passed
on. Let c be the cycle in which that beat is accepted and a the first cycle
after c in which ain_ready is high. The beat is passed on in cycle a, which
is c + 1 unless it waited in the input stage behind a held beat (section
2.1). The write applies to a return beat of its slot exactly as follows.

- With the return FIFO empty and aout_ready high, a beat first presented in
  cycle p is affected exactly when p >= a + 2, which is p >= c + 3 for a
  CFG_HI beat passed on without waiting.
- A beat that waits in the FIFO is affected exactly when it entered the
  FIFO in cycle a + 2 or later. Its entry is the first cycle in which the
  FIFO holds it, which is the cycle in which it would be presented with the
  FIFO empty.
- If an MBIST run begins before the CFG_HI beat is passed on, the write is
  dropped with the unfinished packet (section 6.3).

MUTE does not enter the coefficient queue, so a MUTE write overtakes
coefficient writes that are still queued. An unmute whose CFG_HI beat is
passed on at least 1,568 cycles (2,030 with three lanes) after that of the
last coefficient packet acts after every queued write has been made, and
after the return of every slot-sample that used a replaced coefficient has
entered the FIFO. The wait holds with aout_ready high and no clear or MBIST
run in progress.

The wait is derived as follows. A queued write waits for the writes ahead of
it, for the end of at most one slot-sample of its own slot, and then for a
free cycle of the coefficient RAM, which comes at least once in every 9
cycles. From the packet's CFG_HI beat to the start of the last slot-sample
that a write waits for, at most nine slot-samples start, at most 151 cycles
apart (144 cycles, or 151 when the spacing rule of section 2.3 delays a
start). They are the pairs complete when the beat is passed on, at most one
per slot, and at most one younger pair, which can start while the older
pairs wait for queued writes to their own slots. A return enters the FIFO
171 cycles after its start, and a slot-sample ends at most 173 cycles after
its start, so every queued write is made, and every return that the unmute
waits for has entered the FIFO, within 9 x 151 + 173 + 4 x 9 = 1,568 cycles.

With three lanes starts are at most 144 cycles apart, a return enters the
FIFO 156 cycles after its start and a slot-sample ends at most 158 cycles
after it (specification, section 6). The coefficient RAM has a free cycle
between any two slot-samples, so one comes at least once in every 144
cycles, and the wait is 9 x 144 + 158 + 4 x 144 = 2,030 cycles.

4. Order of Requests
====================

Where two requests meet on one address or resource, the outcome is listed
below.

=============================  ==================================================
Requests                       Outcome
=============================  ==================================================
Write and the slot's pairs     A coefficient write takes effect for every
                               slot-sample of its slot whose pair completes after
                               the write's CFG_HI beat, and for none whose pair
                               completed before it.
Write to a running slot        The write waits in the queue until that
                               slot-sample ends, so each slot-sample uses one set
                               of coefficients throughout.
Writes to one word             They take effect in stream order.
Register write                 SLOT_EN, RATE and MUTE act in the cycle after
                               their CFG_HI beat is passed on, ahead of later
                               beats.
MUTE and queued writes         A MUTE write overtakes coefficient writes still
                               in the queue. An unmute follows them after the
                               wait of section 3.2.
MUTE and returns               A MUTE write applies to the return beats of its
                               slot from the cycle given in section 3.2 on.
Bank read and write-back       They never meet. The write-back cycle of each bank
                               is reserved in the next slot-sample's read
                               pattern, and two slot-samples of one slot never
                               run together.
State RAM ports, one address   A read and a write never meet in one cycle. A
                               line's words are read before they are written in a
                               slot-sample, and two slot-samples of one slot
                               never run together.
Slot clear, running slot       The clear of a re-enabled slot starts after its
                               running slot-sample ends.
Sample to a full slot          A LEFT replaces the pending left word. A RIGHT
                               that would form a second pair is held (2.1).
Disable before a start         Whether a pair that completed but has not started
                               is returned depends on timing. The router waits
                               for the return of a slot's last pair before it
                               disables the slot, changes RATE or starts MBIST.
Return backpressure            Section 3.1. No beat is dropped.
First cycle after rst_n        No beat is accepted, since ain_ready stays low
                               until the clear of section 5 ends, and aout_valid
                               is low.
First cycle after jtag_trst_n  The TAP is in Test-Logic-Reset and follows
                               jtag_tms from the first rising edge of jtag_tck.
=============================  ==================================================

5. Resets
=========

The two resets are listed below with their minimum lengths. Each length
covers its own synchronizer and the crossings that it clears.

=============  ================  ============================================
Reset          Minimum low time  Clears
=============  ================  ============================================
rst_n          4 clk cycles      every clk-domain register: streams, pairs,
                                 queues, scheduler, lanes, MBIST controller
                                 except its fail flags, control registers
                                 (SLOT_EN, RATE, MUTE), the clk side of the
                                 MBIST crossings
jtag_trst_n    3 jtag_tck        the TAP, its instruction and data registers,
               cycles            the jtag_tck side of the MBIST crossings
=============  ================  ============================================

rst_n is asserted asynchronously and released two clk edges after the pin
rises. After release the core clears all ten memories in 2,048 cycles, with
ain_ready low, and then starts with every slot disabled and unmuted at
48 kHz. ain_ready rises at the 2,053rd rising edge of clk after rst_n
rises, and at the 2,051st in test_mode. rst_n alone leaves the TAP as it
is. A capture of MBIST_STATUS reads idle from the fourth rising edge of
jtag_tck after rst_n falls, and the last run's status before it.

jtag_trst_n alone puts the TAP into Test-Logic-Reset with IDCODE selected.
Test-Logic-Reset clears MBIST_CTRL whether jtag_trst_n or jtag_tms brings
the TAP there, so the next write of run = 1 is a rising edge. The TAP
controller takes jtag_trst_n directly, as IEEE 1149.1 expects, and follows
jtag_tms from the first rising edge of jtag_tck after release. Its other
registers leave reset two jtag_tck edges later, before any capture or
update can reach them. An MBIST run already started
goes on to its end, and the next capture of MBIST_STATUS reads its result.
A run request that jtag_trst_n cuts before it reaches clk either runs or
is dropped.

In test_mode the reset synchronizer is bypassed, so that rst_n acts directly
as the scan reset.

6. Test Access Port
===================

6.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0101. The instructions are listed below. Any other code selects
BYPASS.

======  ==============  =====  ================================================
Code    Name            Bits   Data register
======  ==============  =====  ================================================
0001    IDCODE          32     0x2FDC00A3, selected in Test-Logic-Reset
0100    MBIST_CTRL      12     written on Update-DR, captures its own value
0101    MBIST_STATUS    13     captures status; updates are ignored
1111    BYPASS          1      captures 0
======  ==============  =====  ================================================

Data and instructions shift in at tdi, least significant bit first, on the
rising edge of jtag_tck, and jtag_tdo changes on the falling edge.

6.2 MBIST Registers
-------------------

The MBIST_CTRL fields are listed below.

=====  ========  ===========================================================
Bit    Field     Meaning
=====  ========  ===========================================================
0      run       a rising edge starts a run of the selected memories
8:1    banks     1 selects bank k at bit k + 1
9      coef      1 selects the coefficient RAM
10     state     1 selects the state RAM
11     zero      reads 0, and a written 1 is ignored
=====  ========  ===========================================================

The MBIST_STATUS fields are listed below.

=====  ========  ===========================================================
Bit    Field     Meaning
=====  ========  ===========================================================
0      busy      a run is in progress. busy stays 1 through the clear at the
                 end of the run, and done rises when that clear ends.
1      done      the last run has ended
2      fail      a selected memory failed in the last run
10:3   banks     bank k failed, at bit k + 3
11     coef      the coefficient RAM failed
12     state     the state RAM failed
=====  ========  ===========================================================

6.3 MBIST Run
-------------

A run tests every selected memory at once with March C- on all-zero and
all-one words: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1,
w0); up (r0). It takes about 10 x 2,048 clk cycles. The run waits for the
running slot-sample to end, and ain_ready is low from its start. The memory
enables are low for one cycle before and after each change of A_BIST_EN,
also when rst_n cuts the run, because the memory clocks run until
A_BIST_EN has fallen. At its end the core clears all ten memories, disables and unmutes every
slot, sets RATE to 0 and empties the coefficient queue and any unfinished
configuration packet, so functional use resumes from the state after
reset. A beat accepted before the run that is still in the input stage acts
after the run.

A run needs a rising edge of run after the previous run has ended, so a run
bit left at 1 across rst_n starts no run. done is cleared when a run starts
and by rst_n. fail and the per-memory flags refer to the last run and read 0
while done is 0. The TAP takes them when done reaches it and holds them
while done is 1, and rst_n leaves them as they are in the core, so a
capture never pairs done with flags of another run. An MBIST request cut
by rst_n either runs or is dropped, and in both cases use resumes from the
state after reset.

7. Revisions
============

This document describes release 2.0, whose ports act as those of release
1.1 except under rst_n during or after an MBIST run. The differences from
the earlier releases are listed below.

==========  ===============================  ================================
Section     Release 1.1 and later            Release 1.0
==========  ===============================  ================================
3.2, 4, 5,  register 2 is MUTE, cleared by   writes to register 2 are ignored
6.3         rst_n and at the end of an
            MBIST run
6.1         IDCODE reads 0x2FDC00A3,         IDCODE reads 0x1FDC00A3,
            version 2                        version 1
==========  ===============================  ================================

The differences of release 2.0 from release 1.1 are listed below.

==========  ===============================  ================================
Section     Release 2.0                      Release 1.1
==========  ===============================  ================================
5, 6.3      rst_n in a run moves A_BIST_EN   rst_n in a run stops the memory
            only with both enables low at    clocks before A_BIST_EN falls,
            an edge on each side             between two accesses
5, 6.2,     MBIST_STATUS reads the last      a capture within two jtag_tck
6.3         run's status or idle around      edges of rst_n can read done
            rst_n; done and busy reach the   with cleared fail flags; done
            TAP after three jtag_tck edges   and busy after two edges
==========  ===============================  ================================
