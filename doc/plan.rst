.. ======================================================================
.. plan.rst
.. fdn_core specification, floorplan and clocking
.. ======================================================================

===========================================
fdn_core Feedback Delay Network Reverb Core
===========================================

1. Design
=========

fdn_core is the reverb engine of a venue reverb processor. It runs up to
eight reverb slots of sixteen delay lines each at 48 kHz, or four slots at
96 kHz. The core clock ``clk`` runs at 86.016 MHz, 1,792 times the 48 kHz
word clock, so a 48 kHz sample period is 1,792 cycles and a 96 kHz period is
896 cycles.

The audio router sends stereo input samples and configuration packets on a
40-bit valid/ready stream tagged by slot. The core returns one stereo sample
per slot-sample on a 72-bit valid/ready stream. A slot-sample is the
processing of one stereo input sample of one slot. Eight slot-samples fit
into each 48 kHz frame, one every 144 cycles.

The core holds ten SRAM macros of the IHP SG13G2 kit. Eight 2048x64 banks
hold the delay lines, a 1024x64 RAM holds the line coefficients, and a
1024x32 two-port RAM holds the filter and modulator state. Around them sit
the address unit, the multiply-accumulate lanes, a 16-point Hadamard network,
the input and return stream units, a March memory BIST and an IEEE 1149.1
test access port.

2. Numeric Formats
==================

Every value is a two's complement integer that stands for a fixed-point
number. The formats are listed below.

=============  =====  ========  ===============  ===========================
Quantity       Bits   Fraction  Range            Use
=============  =====  ========  ===============  ===========================
Sample         32     31        [-1, 1)          audio in and out, taps, state
Wide sample    35     31        [-8, 8)          Hadamard input h
Hadamard sum   39     31        [-128, 128)      Hadamard registers
Coefficient    32     29        [-4, 4)          gains, biquad coefficients
Product        64     60        [-16, 16)        lane multiplier output
Accumulator    48     44        [-8, 8)          lane accumulator
Position       32     16        unsigned         fractional delay in samples
Base delay     32     18        signed           modulator centre
Depth          32     16        signed           modulator depth in samples
Phase, rate    32     32        [0, 1) cycles    modulator phase and increment
=============  =====  ========  ===============  ===========================

The operators below are used in section 3. All shifts are arithmetic, so a
right shift rounds toward minus infinity.

=============  ==============================================================
Operator       Definition
=============  ==============================================================
mul(c, v)      (c * v) >>> 16, the exact 64-bit product cut to 48 bits
sat_N(a)       a clipped to [-2^(N-1), 2^(N-1) - 1]
acc            a running sum in which every addition is followed by sat_48
r32(a)         sat_32((a + 2^12) >>> 13), round half up to a sample
r35(a)         sat_35((a + 2^12) >>> 13), round half up to a wide sample
=============  ==============================================================

3. Processing of a Slot-Sample
==============================

3.1 Inputs
----------

A slot-sample of slot s takes the slot's stereo pair (L, R), its time index
t and its line length N (256 at 48 kHz, 512 at 96 kHz). The mono input is
formed once for the slot-sample.

    x = (L + R) >>> 1

The sum is taken in 33 bits, so x always fits a sample. Sixteen lines i = 0
to 15 are then processed with the coefficients and state of section 5.

3.2 Tap Positions
-----------------

The stored position d (state word POS, read as signed) is clamped to the
range that keeps every tap inside the line and away from index t, which is
written at the end of the slot-sample.

    dc = min(max(d, 2 * 2^16), (N - 3) * 2^16 + 0xFFFF)
    D  = dc >> 16
    m  = dc & 0xFFFF

The four taps are the line's samples at delays D - 1, D, D + 1 and D + 2.

    v_k = line[(t - (D - 1 + k)) mod N],   k = 0 to 3

3.3 Lagrange Interpolation
--------------------------

The address unit computes four-point Lagrange coefficients for the fraction
m (nodes at -1, 0, 1, 2, evaluated at m / 2^16). The products Q_k are exact
integers of at most 53 bits, and 21845 stands for 2^17 / 6.

    Q0 = m * (m - 2^16) * (m - 2^17)           c0 = ((-Q0) * 21845) >>> 36
    Q1 = (m + 2^16) * (m - 2^16) * (m - 2^17)  c1 = Q1 >>> 20
    Q2 = (m + 2^16) * m * (m - 2^17)           c2 = (-Q2) >>> 20
    Q3 = (m + 2^16) * m * (m - 2^16)           c3 = (Q3 * 21845) >>> 36

The coefficients are in the coefficient format. The interpolated sample is
accumulated from zero in the order k = 0, 1, 2, 3. Its partial sums stay
below 1.25 in magnitude and never saturate, so the four products may be
summed in any order.

    u = r32(acc(mul(c0, v0), mul(c1, v1), mul(c2, v2), mul(c3, v3)))

3.4 Absorption Filters
----------------------

Two direct-form-I biquads follow in cascade. The feedback coefficients are
stored negated (na1 = -a1, na2 = -a2), so every term is added. Each sum is
accumulated from zero in the order given, with the new input last.

    y = r32(acc(mul(b1, x1), mul(b2, x2), mul(na1, y1), mul(na2, y2), mul(b0, u)))
    f = r32(acc(mul(b1', y1), mul(b2', y2), mul(na1', z1), mul(na2', z2), mul(b0', y)))

Here b0' to na2' are the second biquad's coefficients, x1 and x2 are the first biquad's past inputs, y1 and y2 its past
outputs, which are also the second biquad's past inputs, and z1 and z2 the
second biquad's past outputs. The state then moves on.

    x2 <- x1,  x1 <- u,  y2 <- y1,  y1 <- y,  z2 <- z1,  z1 <- f

Each of y1 and y2 is read before it is updated, so the second biquad sees the
first biquad's outputs of the two previous slot-samples.

3.5 Returns
-----------

Each line adds its output to the stereo return through its left and right
gains gl and gr. The sixteen products of each side are summed exactly (52
bits suffice) and rounded once.

    left  = sat_32((sum over i of mul(gl_i, f_i) + 2^12) >>> 13)
    right = sat_32((sum over i of mul(gr_i, f_i) + 2^12) >>> 13)

3.6 Input Term and Hadamard Feedback
------------------------------------

The input gains g' are programmed in the Hadamard domain (g' = H16 g / 4),
so a plain per-line gain g costs no storage of its own. Each line forms its
Hadamard input without saturation to a sample.

    h_i = r35(sat_48((f_i << 13) + mul(g'_i, x)))

Since abs(f) <= 1, abs(x) <= 1 and abs(g') < 4, h_i lies within (-5, 5),
and neither saturation in it can act. The sixteen
h_i pass through four ranks of butterflies in 39 bits without loss, and the
result is scaled by 1/4 once.

    e_j = sum over i of (-1)^popcount(i & j) * h_i
    w_j = sat_32((e_j + 2) >>> 2)

w_j is written to line j at index t. Because H16 H16 = 16 I, this gives
``w = H16 f / 4 + g x``.

3.7 Modulator
-------------

Each line's read position moves with a triangle modulator. The triangle of
the phase p is formed from its bits, with q = {p[30:0], 1'b0} ^ 0x80000000.

    tri = p[31] ? ~q : q

The next position uses the phase before it advances.

    a    = sat_48((B << 13) + mul(Dd, tri))
    POS <- (a >>> 15) mod 2^32
    PH  <- (p + rate) mod 2^32

B is the base delay and Dd the depth of section 2. The saturation of a can
never act, because the product is below 2^46 and the shifted base below
2^44. The new position is used
by the line's next slot-sample, so reads never wait for the modulator.

3.8 Time Index and Flags
------------------------

The slot's time index t advances by one, modulo N, after every slot-sample.
The return carries an overflow flag, set when any w_j or either return sample
was clipped by its saturation in this slot-sample. In 96 kHz mode the return
also carries the phase bit, which is t[0] of the slot-sample; at 48 kHz it
is 0.

4. Streams and Configuration
============================

4.1 Input Beats
---------------

An ain_data beat has an 8-bit header and a 32-bit payload. The fields are
listed below.

=========  ========  =========================================================
Bits       Field     Meaning
=========  ========  =========================================================
39:37      slot      slot number, 0 to 7
36:32      kind      beat kind, below
31:0       payload   sample or configuration word
=========  ========  =========================================================

The beat kinds are listed below. A beat of any other kind is accepted and
ignored.

======  ===========  =========================================================
Kind    Name         Payload
======  ===========  =========================================================
0       LEFT         left sample
1       RIGHT        right sample
2       CFG_ADDR     bit 31: target (0 coefficient RAM, 1 register);
                     bits 6:0 coefficient word {line[3:0], word[2:0]};
                     bits 1:0 register number; other bits ignored
3       CFG_LO       bits 31:0 of the configuration word
4       CFG_HI       bits 63:32 of the configuration word
======  ===========  =========================================================

4.2 Configuration Packets
-------------------------

A configuration packet is the three beats CFG_ADDR, CFG_LO and CFG_HI in this
order. Sample beats of any slot may stand between them. The packet takes its
slot from the CFG_ADDR header, and the slot fields of CFG_LO and CFG_HI are
ignored. One packet is open at a time. A CFG_ADDR beat always starts a new
packet and drops any unfinished one, and a CFG_LO or CFG_HI beat out of this
order is ignored. The packet takes effect with its CFG_HI beat.

A coefficient packet writes one 64-bit word of the coefficient RAM at
{slot, line, word}. It joins a queue of four entries and is written in a free
cycle of the coefficient RAM, at the time given in the interface
specification, section 4.

4.3 Control Registers
---------------------

The control registers are listed below. They are written by register
packets, which act when their CFG_HI beat is passed on and do not enter the
queue, so they overtake coefficient writes still queued (interface
specification, sections 3.2 and 4). Only bit 0 of the configuration word is
used. SLOT_EN and MUTE hold one bit per slot, and RATE one bit for the
core.

======  ===========  ===========  ============================================
Number  Name         Reset        Meaning
======  ===========  ===========  ============================================
0       SLOT_EN      0            1 enables the packet's slot, 0 disables it
1       RATE         0            0: 8 slots at 48 kHz; 1: 4 slots at 96 kHz
2       MUTE         0            1 mutes the packet's slot, 0 unmutes it
3       none                      writes are ignored
======  ===========  ===========  ============================================

Enabling a disabled slot clears its delay line words and state words and
sets its time index to 0. Its coefficients are kept. A slot-sample of the
slot starts only after that clear. On an idle core the slot's first
slot-sample can start N + 4 cycles after the enable acts. Clears run one
slot at a time, after the slot's running slot-sample, in cycles that
slot-samples leave free, so under load they take longer. Disabling a slot
empties its input pair and pending left word, and a slot-sample of it
already started still runs to its return. In 96 kHz mode slots 4 to 7 do
not exist, and an enable of one of them is ignored. Coefficient writes to
them are still made, and are used after a change to 48 kHz.

Writing SLOT_EN with the value it already holds has no effect, so an
enabled slot is not cleared again. RATE changes only while every slot is
disabled, and a write at any other time, or of the value it holds, is
ignored. A change starts a full clear of the eight banks and the state RAM.
ain_ready is low for 2,051 cycles from the cycle after the change acts.

A muted slot returns zero in the left and right fields of its return beats,
while slot, phase and overflow are sent as computed. The slot keeps running,
and its delay lines, state, modulators and time index advance as before, so
the first return after an unmute continues the reverb tail where it stands.
A disable and a later enable cannot do this, because the enable clears the
slot. The mute is applied as a return beat enters the return FIFO, so a beat
already queued or presented on aout is never changed.

MUTE is cleared by rst_n and at the end of an MBIST run, with SLOT_EN and
RATE. It is kept across SLOT_EN and RATE writes and across the clears they
start. In 96 kHz mode a MUTE write for slots 4 to 7 is ignored, whatever its
value.

4.4 Return Beats
----------------

An aout_data beat carries the return of one slot-sample. The fields are
listed below.

=========  ========  =========================================================
Bits       Field     Meaning
=========  ========  =========================================================
71:69      slot      slot number
68         phase     t[0] of the slot-sample at 96 kHz, 0 at 48 kHz
67         overflow  a saturation occurred (section 3.8)
66:64      zero
63:32      right     right return sample, 0 while the slot is muted
31:0       left      left return sample, 0 while the slot is muted
=========  ========  =========================================================

5. Memory Map
=============

The ten macros and their contents are listed below.

=============  ================================  ===========================
Instance       Macro                             Address
=============  ================================  ===========================
u_bank0 to 7   RM_IHPSG13_1P_2048x64_c2_bm_bist  slot * N + t
u_coef         RM_IHPSG13_1P_1024x64_c2_bm_bist  {slot[2:0], line[3:0], word[2:0]}
u_state        RM_IHPSG13_2P_1024x32_c2_bm_bist  {slot[2:0], line[3:0], word[2:0]}
=============  ================================  ===========================

Bank k holds line 2k in bits 31:0 and line 2k + 1 in bits 63:32 of every
word, so one write stores both lines' w at index t. A slot owns 256 words of
each bank at 48 kHz and 512 at 96 kHz (5.3 ms in both modes).

The eight coefficient words of a line are listed below. Bits 31:0 hold the
first field and bits 63:32 the second.

=====  ===========================  ===========================
Word   Bits 31:0                    Bits 63:32
=====  ===========================  ===========================
0      B, base delay                Dd, depth
1      rate, phase increment        g', input gain
2      b0, first biquad             b1
3      b2                           na1
4      na2                          b0', second biquad
5      b1'                          b2'
6      na1'                         na2'
7      gl, left gain                gr, right gain
=====  ===========================  ===========================

The eight 32-bit state words of a line are listed below.

=====  =====  ================================================
Word   Name   Contents
=====  =====  ================================================
0      POS    position for the next slot-sample
1      PH     modulator phase
2      X1     first biquad, last input
3      X2     first biquad, input before last
4      Y1     first biquad, last output
5      Y2     first biquad, output before last
6      Z1     second biquad, last output
7      Z2     second biquad, output before last
=====  =====  ================================================

6. Slot-Sample Schedule
=======================

A slot-sample processes its sixteen lines one after another, each line by
the same fixed program, and the lines start a fixed interval I apart: 9
cycles with two lanes and 8 cycles with three. Line i runs on lane i mod
LANES. Cycle 0 is the slot-sample's first bank read, so line i's program
is shifted by 9i cycles (8i with three lanes). A cycle below is the cycle
whose closing clock edge performs the access at the macro, or in which a
lane's multiplier holds the operands of an operation.

The program of one line is listed below, in cycles from the line's own
start. The operation order is that of section 3, except that the four tap
products are issued in the order 1, 2, 0, 3, which section 3.3 allows.

======================  ================================================
Cycles of a line        Action
======================  ================================================
-4                      state RAM port A reads POS
-1                      coefficient RAM reads word 2 (b0, b1)
0, 1, 2, 5              line's bank reads taps 1, 2, 0 and 3
2, 3                    port A reads Y2, Y1
3, 4, 5, 8              lane multiplies the taps by c1, c2, c0, c3
4, 9, 10, 11, 14        coefficient RAM reads words 3, 4, 5, 0, 6
6, 7, 8, 9, 13          port A reads X1, X2, PH, Z2, Z1
6, 9                    port B writes Y2 and X2 with the old Y1 and X1
9 to 13                 lane runs the first biquad (u ready from 12)
13                      port B writes X1 = u
14                      lane multiplies Dd by the triangle
15 to 18, 20            lane runs the second biquad (y ready from 17,
                        f from 24)
16                      coefficient RAM reads word 1; port B writes Z2
19                      lane multiplies g' by x; port B writes PH
20                      port B writes POS
21                      coefficient RAM reads word 7 (gl, gr)
23                      port B writes Y1 = y
24, 25                  lane multiplies gl and gr by f
25                      h is in Hadamard register i
26                      port B writes Z1 = f
27, 28                  the gl and gr products join the return sums
======================  ================================================

Each line makes 8 coefficient reads, 8 port A reads, 8 port B writes and 4
bank reads, at cycles that differ modulo 9 and modulo 8, so the lines of one
slot-sample never meet on a port. With I = 9 one coefficient cycle in nine
is free, 16 per slot-sample, and queued configuration writes take it. With
I = 8 the coefficient RAM reads in every cycle from cycle 14 to cycle 126, and
queued configuration writes take the other cycles. A bank holds two
lines that start I cycles apart, so its eight reads fall at cycles
0, 1, 2, 5, I, I + 1, I + 2 and I + 5 of its first line.

A lane starts a line every 2I cycles (18 with two lanes), and the line uses
it in 18 cycles: cycles 3 to 5 and 8 to 20 for the tap and biquad products,
the modulator and the input gain product, and cycles 24 and 25, which are
cycles 6 and 7 of the lane's next line, for the output gains. With two lanes
every lane cycle from cycle 3 to 151 (lane 0) or 12 to 160 (lane 1) carries
an operation, 144 per lane. The accumulator of a line is read for rounding
in the cycle in which the lane's next line accumulates its first product.

The end of a slot-sample is listed below for LANES = 2. With three lanes
every cycle is 15 earlier.

=========  ===================================================================
Cycle      Action
=========  ===================================================================
159, 160   lane 1 multiplies gl and gr of line 15 by f
160        h of line 15 is in the Hadamard registers
160 - 163  four butterfly passes; from cycle 164, w is their result scaled by
           1/4 and saturated on the way out of the registers
162, 163   the last gl and gr products join the return sums
164        the returns are rounded and registered with the overflow flag of
           the last pass
165        the return beat is written into the FIFO
165        all eight banks write w at index t, or up to three cycles later
           while the next slot-sample reads a bank (cycle 168 at the latest)
166        aout_valid is high, and the beat leaves at the end of the cycle
           when aout_ready is high
=========  ===================================================================

The cycle budget follows from the line interval. Sixteen lines I cycles
apart take 15I cycles to start, 135 with two lanes, and the last line needs
another 25 cycles to its Hadamard input and 4 passes, which brings the
write-back to cycle 165. The lanes are the bound with two lanes: 16 lines of 18 operations on 2 lanes are 144
operation cycles each. With three lanes the coefficient RAM is the bound:
128 reads at one a cycle.

Slot-samples start at least 144 cycles apart, so their programs overlap by
up to 24 cycles. The next slot-sample's first lines then use the lanes and
ports in the cycles that the last lines of the previous one leave free,
which holds for a spacing of exactly 144, for every multiple of I above it,
and for every spacing past the end of the previous program. With two lanes
the spacings 145 to 150, 152, 155 and 157 would let two lines meet on a lane
or a port, and a start waits past them, by at most six cycles. With three
lanes every spacing from 144 on is free. The write-back of a bank is
reserved in the next slot-sample's read pattern in this way: it waits while
any bank is read, and reads never run for more than three cycles in a row.

The position of line 0 is addressed in the cycle in which the slot-sample
starts and read at cycle -4, so cycle 0 is the fifth cycle after the start.
A RIGHT beat accepted in cycle r completes its pair in the next cycle, and
the slot-sample can start in the cycle after the pair completes. Its return
is then valid from cycle r + 173 (r + 158 with three lanes) when the start
does not wait, and from cycle r + 179 at the latest when it waits for an
allowed spacing, within the bound of interface section 3.

The cycle budget of one slot-sample is listed below for LANES = 2.

=======================  ============  ======================================
Resource                 Busy cycles   Work per slot-sample
=======================  ============  ======================================
Lanes                    144 each      16 lines x 18 operations / 2 lanes
Coefficient RAM          128 of 144    8 words per line, 16 free for writes
State RAM, port A        128 of 144    8 words per line read
State RAM, port B        128 of 144    8 words per line written
Each bank                9 of 144      8 tap reads and 1 write-back
Hadamard                 4 passes      after the last f of the slot-sample
=======================  ============  ======================================

7. Clocks and Resets
====================

The clocks are listed below. scan_clk0 to scan_clk3 come from the chip's
test clock mux, already staggered.

============  ==========  ==========================  ==========================
Clock         Period      Waveform                    Relation
============  ==========  ==========================  ==========================
clk           11.625 ns   0, 5.8125                   asynchronous to jtag_tck
scan_clk0..3  40 ns       rising at 0, 2.5, 5.0, 7.5  one source, fixed phase
jtag_tck      50 ns       0, 25                       asynchronous to clk
============  ==========  ==========================  ==========================

Four clock muxes at the southwest corner select, for scan group g,
scan_clk<g> when test_mode and scan_en are both high and clk otherwise. Each
group drives its own tree. Clock gates (sg13g2_slgcp_1) sit below the group
muxes with their test enable on scan_en. Each bank macro's clock is gated
per bank. The TAP runs on jtag_tck and is not scanned, because it must hold
its state while the chains shift.

The clock tree targets are listed below. Insertion, skew and the macro
clock arrival hold in every mode at the slow and fast corners, and the
stagger and register spread in shift mode at both corners.

==================================================  ============================
Target                                              Value
==================================================  ============================
Insertion delay from the corner pin                 at most 3.0 ns
Skew over all sinks, macro clock pins included      at most 0.6 ns
Stagger at every flip-flop pair of adjacent groups  2.0 to 3.0 ns
Register spread of all four groups, shift mode      at most 0.5 ns
Macro clock pin arrival                             no later than the mean of
                                                    its interface registers
==================================================  ============================

The stagger is judged at every pair of flip-flops in adjacent groups, not
at the group means. Each flip-flop of group g + 1 must be clocked 2.0 to
3.0 ns after each flip-flop of group g. The shift clocks reach their pins
2.5 ns apart, and no two registers differ in latency by more than the
register spread, so a spread of at most 0.5 ns meets the stagger at every
pair. This one rule replaces the former targets of 0.35 ns for the register
spread and 0.1 ns for the spread of the group means.

The macro clock pins may lead their interface registers, which helps the
read path (9.0 ns from clock to A_DOUT at slow) and hold at the macro
inputs. The lead has no fixed window. It is made of cell delay and shrinks
by about half from slow to fast (0.286 to 0.431 ns at slow and 0.132 to
0.217 ns at fast in run 19), so the former window of 0.25 to 0.3 ns cannot
hold at both corners and is replaced by the arrival rule above. Sign-off
slack judges the read path and the macro input hold, and the hold-buffer
area check of section 10 judges what the hold repair costs. With a lead
near 0.2 ns at slow, the registers of the functional tree must lie within
about 0.4 ns of each other to keep the skew target.

rst_n resets the clk domain through a reset synchronizer, asserted
asynchronously and released after two clk edges. In test_mode the
synchronizer is bypassed so that scan controls the reset. jtag_trst_n resets
the TAP alone. MBIST start and memory select cross from jtag_tck to clk as a
synchronized request with qualified data. busy and done cross back through
synchronizers, and the TAP takes the fail flags one jtag_tck edge after the
synchronized done rises and holds them while it stays high. The fail flags
take no reset, so rst_n never moves them while the TAP reads them. Minimum
reset lengths are given in the interface specification, section 5.

8. Modes and Scan
=================

The four modes are listed below with the values held by case analysis.

=======  =============================  =========  =======  ====================
Mode     Clocks                         test_mode  scan_en  Held
=======  =============================  =========  =======  ====================
func     clk 11.625 ns, jtag_tck        0          0        MBIST enable at 0
shift    scan_clk0..3 40 ns, jtag_tck   1          1        memory enables off
capture  clk 40 ns, jtag_tck            1          0        one capture edge
bist     clk 11.625 ns, jtag_tck        0          0        MBIST enable at 1
=======  =============================  =========  =======  ====================

There are sixteen chains, scan_in[i] to scan_out[i], balanced within 5% in
length, each inside one shift group. Chain length is the flip-flop count
divided by sixteen, and group borders follow flip-flop count, with the
floorplan regions as a guide. The state RAM wrapper and the two west bank
interfaces were moved across group borders so that every group holds a
whole number of chains. The groups are listed below with the counts of the
stitched design (run 20). Each group's count is the sum of its chain
lengths, and its share is of all 6,906 scan flip-flops.

=====  ===============================================  ==========  =====  ======
Group  Units                                            Flip-flops  Share  Chains
=====  ===============================================  ==========  =====  ======
0      lanes, Hadamard, state RAM wrapper               2,160       31.3%  0-4
1      bank interfaces 1 to 3                           429         6.2%   5
2      bank interfaces 5 to 7                           429         6.2%   6
3      address unit, scheduler, ain_rx, out_tx, MBIST,  3,888       56.3%  7-15
       coefficient RAM wrapper, bank interfaces 0, 4
=====  ===============================================  ==========  =====  ======

Chains 0 to 4 and 7 to 15 hold 432 flip-flops each, and chains 5 and 6
hold 429. These counts replace the former table's 2,159 and 3,817 for
groups 0 and 3, which did not add up to sixteen chains of 429 to 432. Run
19, before the RTL change of the half products, had 3,871 in group 3. Every element of a chain must be clocked from its
own group's mux.

The groups stay as stitched, although group 3 shifts 56% of the flip-flops
on one edge. Four equal groups of about 1,720 flip-flops would need about
1,290 more in each bank-row group from the central band. That would cut
paths whose launch and capture trees share nothing below the clock pins,
and it would move RAM wrappers off their macros' trees. The static shift
power that the IR-drop target uses does not depend on the grouping. The test note and the
integration notes must give each group's flip-flop count and share, taken
from the chain check report, for the chip's power-integrity analysis.

Flip-flops are stitched by placement after global placement. Synchronizer
stages stay together and away from the chain ends, so no chain ends on a
synchronizer's first stage. The macro clock gates close while scan_en is
high, so the memories are not accessed during shift.

The scan flip-flop (sg13g2_sdfrbp_1) and clock gate check setup on D and
GATE whatever the scan enable, so functional paths between groups are timed
in shift mode within 2.5 to 7.5 ns. The shift constraints therefore give
every path from a group to a later one a setup multicycle of 2, which puts
its hold check on the capture group's edge in the same shift cycle. Only
the paths that end on the D pins of scan flip-flops and the GATE pins of
clock gates also get a hold multicycle of 1, which moves that check back
one cycle. These paths carry nothing in shift, because scan_en keeps every
flip-flop on its scan input.

Paths that end on a scan data pin (SCD) must keep their hold check on the
first edge of the capture group after the launch, 2.5 to 7.5 ns later. A
chain that stepped from one group into a later one then fails sign-off
hold by about 2 ns. Under the former exception, which covered every pin,
such a chain would show about +38 ns of hold slack while it shifted one
bit short on every pattern. With no exception at all, the hold check
would fall one period earlier and a crossing chain would pass it. The
group counts and chain links are listed in doc/scan_groups.rst, and the
scan shift simulation through every chain with staggered clocks remains
the proof of the shift path.

In test_mode the data that each memory wrapper passes on is its registered
write data instead of its read capture register, so capture sees no unknown
value. The bypass sits after the read capture register, so nothing stands
between A_DOUT and that register and the read path keeps the budget of
section 10. The read capture registers load A_DOUT directly, so their scan
enable pins are driven by test_mode alone, and they take their scan input
at the capture edge as well as in shift.

9. Floorplan
============

The outline is a rectangle 1.3 times as wide as tall, sized for 52%
utilization counted as cells and macros over the core. The macro area is
4,461,182 um2 (eight 784.48 x 626.70 banks, the 784.48 x 336.46 coefficient
RAM and the 685.49 x 385.37 state RAM).

The planned size of the level is about 53,000 standard cells and 0.86 mm2
at LANES = 2. Synthesis counted 57,029 cells at LANES = 2 and 67,634 at
LANES = 3, and two lanes stay as the value nearest the first estimate of
31,000 cells. The frozen RTL has 53,340 logic cells (buffers and ties
aside) in 855,700 um2, with every unit at full size. These figures replace
that estimate and its 0.6 mm2 of cells, which gave a core of about
9.73 mm2.

The outline was fixed at RTL freeze from the measured area. Cells and
macros over 52% give 10.225 mm2, and the outline is 3646.08 x 2804.76 um
(10.226 mm2, 1.300:1, 51.99% utilization). The locked limits hold it as a
goal on die_area_um2 between 10.20 and 10.25 mm2.

The core stands in from the outline by two sites (0.96 um) at the west and
east edges and by one row (3.78 um) at the south and north edges, and is
3644.16 x 2797.20 um. Cells drawn to their abutment edge reach past it, by
0.24 um of NWell at a row's ends and by up to 0.63 um of Metal1 rail and
via stack at the rows' edges, and with the core at the die edge the layout
reached past the outline. The utilization target stays on the outline, as
it was sized; over the core the frozen netlist's cells and macros take
52.13%.

The outline stays as frozen for release 2.0. Its netlist, with the clock
gates and their enables, has 874,815 um2 of cells and takes 52.18% of the
outline, so the floorplan check lets a netlist lie up to one point above
the 52% that the outline was sized for.

The regions are listed below. Positions count from the southwest corner
of the outline, and the memories stand flush with the core's edges.

===============  ============================================================
Region           Contents
===============  ============================================================
North row        u_bank0 to u_bank3 flush with the north and east core edges,
                 40 um apart, orientation R0, pins facing south
South row        u_bank4 to u_bank7 flush with the south and east core edges,
                 40 um apart, orientation MX, pins facing north
Central band     about 1.55 mm tall: bank interface registers along both pin
                 edges, lanes, Hadamard, address unit, tap gather; u_coef
                 and u_state in the west half with pins facing the lanes
West strip       about 0.39 mm wide: ain_rx and out_tx beside the audio pins,
                 scheduler, clock muxes at the southwest corner, TAP and
                 MBIST near the south edge
===============  ============================================================

The four banks of a row and their three gaps take 3,258 um, which leaves a
west strip of 388 um. Two rows take 1,253 um of height, which leaves a band
of 1,551 um. The audio streams take the west edge, the clock pins the
southwest corner, and test access and scan the south edge. Soft blockages
keep logic out of the 40 um gaps between banks. The five clock trunks run
in reserved Metal4 and Metal5 corridors with a double-width rule.

The power grid uses Metal5 horizontal straps over the macros, crossing their
Metal4 VDD!, VDDARRAY! and VSS! pins, TopMetal1 vertical straps over the full
height, and TopMetal2 straps along the north and south edges. Over the
standard cells the TopMetal1 straps connect straight to the Metal1 rails,
because Metal5 straps there would run parallel to the rails, which the grid
generator does not connect, and Metal5 is left to signal routing.
Supply enters at six taps per rail, three on the north edge and three on the
south, which are the grid's only sources. Signal and clock routing stay on
Metal1 to Metal5. A TopMetal2 line wider than 5 um keeps 5 um to any
parallel neighbour that runs beside it for over 50 um.

10. Budgets
===========

The timing budgets at the slow corner (1.08 V, 125 C, 5% derate, 0.35 ns
setup uncertainty) are listed below.

==============================================  ==============================
Path                                            Budget
==============================================  ==============================
Bank clock to A_DOUT to capture register        9.45 ns derated, about 1.8 ns
                                                left for wire, setup and skew
Capture register to lane operand register       one cycle, up to 3.3 mm
Accumulate loop, 48-bit add with saturation     one cycle
One Hadamard pass, 39-bit add and pass mux      one cycle
Address and write data to a far bank            one cycle, setup 0.3 to 0.9 ns
Audio input port to first register              11.625 - 5.2 ns
Register to audio output port                   11.625 - 4.7 ns
==============================================  ==============================

Hold buffers must stay under 10% of cell area in every mode. The macros'
hold times at the slow corner are 0.85 ns on address and 1.05 ns on data,
and about 0.4 ns at fast. The first estimate for two delay cells on each
of the about 730 functional data and address pins, about 0.066 mm2, is 7.7%
of the planned 0.86 mm2, so the limit holds with no macro clock lead. The
lead of section 7 serves the read path and the hold slack instead. Run 19
used 583 delay cells, 0.77% of cell area.

Static IR drop must stay within 2% per rail at 1.25 times the heavier of
the full-load power (the testbench's workload run) and the shift-mode
power.

11. Clock Gating and Power
==========================

11.1 Power of Release 1.1
-------------------------

Release 1.1 draws 50.53 mW in the workload run (typical corner,
parasitics from the layout). Its parts are listed below.

=====================================  =========  ======
Part                                   Power      Share
=====================================  =========  ======
Clock buffers above the leaves         9.60 mW    19.0%
Leaf clock buffers (1,273)             14.73 mW   29.2%
Flip-flops (6,988)                     17.39 mW   34.4%
Logic, repair buffers, taps and fill   5.72 mW    11.3%
Memories                               3.00 mW    5.9%
Clock gates and group muxes            0.09 mW    0.2%
=====================================  =========  ======

Almost every flip-flop is clocked on every edge. A flip-flop that holds
costs about 2.4 uW, and its share of the leaf buffer that clocks it 2.3 to
3.0 uW more. The bank and coefficient registers that release 1.1 already
gates cost 1.05 to 1.28 uW each with their leaves.

11.2 Clock Gates
----------------

A group of registers that share a load enable and hold while it is low is
clocked through a clock gate (clk_gate, on sg13g2_slgcp_1), which is
instantiated in the RTL and named u_cg_NAME_K. Each gate clocks 16 to 24
flip-flops, so a larger group gets several gates on one enable. Groups of
fewer than 16 flip-flops are not gated, because a gate and its buffer cost
about as much as such a group saves. Yosys's own clock gating is not used.
The gates are listed below. The duty is the share of the workload run's
41,001 cycles in which a gate is open, as the gating check measures it.

===============  ======================  =============================  =====  ==========  =====  =============
Unit             Gates                   Enable                         Gates  Flip-flops  Group  Duty
===============  ======================  =============================  =====  ==========  =====  =============
mac_lane (each)  u_cg_operand            op_load                        4      64          0      56.2%
                 u_cg_partial            mul_en (slot_sched)            7      112         0      56.8%
                 u_cg_product            sum_en (slot_sched)            2      48          0      56.8%
                 u_cg_acc                acc_first, acc_next, acc_last  2      48          0      43.7%
                 u_cg_kw                 ld_kw                          4      64          0      12.5%
                 u_cg_result             round_q                        2      32          0      9.4%
                 u_cg_b1b0               ld_b1b0                        4      64          0      3.1%
                 b0p, bpre, y1, y2, z1,  their load strobes             18     291         0      3.1%
                 z2, phase, side, pgx
hadamard16       u_cg_sum (2 for each    own load or a pass             32     624         0      1.95%
                 of 16 registers)
addr_unit        times85, coefficient,   two adjacent pos_step stages   10     188         3      12.5%
                 halves
                 factor                  pos_step stages 0 and 1        1      17          3      12.5%
                 position, square, p1,   one pos_step stage or          15     270         3      6.2%
                 q0, c1, c2, q3          pos_valid
ain_rx           u_cg_pending (2 each    left beat of the slot          16     256         3      0.05%
                 of 8 slots)
                 u_cg_pair (4 each of    right beat of the slot         32     512         3      0.05 to 2.3%
                 8 slots)
                 u_cg_queue (4 entries)  configuration beat or pop      16     296         3      2.5 to 5.0%
                 u_cg_low                configuration low word         2      32          3      2.5%
                 u_cg_skid               beat staged, skid empty        2      40          3      9.3%
slot_sched       u_cg_time               start window, clears           4      72          3      54.8%
                 u_cg_start              start window                   5      91          3      45.4%
                 u_cg_x                  new input pair of a context    4      64          3      0.2%
out_tx           u_cg_product            sum_load                       2      48          3      12.5%
                 u_cg_left, u_cg_right   sum_left, sum_right            6      106         3      6.2%
                 u_cg_round              push_in_q                      4      66          3      0.4%
===============  ======================  =============================  =====  ==========  =====  =============

The 237 gates clock 4,128 of the 6,974 flip-flops. The memory clock gates
of release 1.1 stay as they are and clock 1,736 more. The 1,110 flip-flops
left free are slot_sched's token shift registers and per-cycle control,
which load in every cycle, ain_rx's stage register, whose enable is high
whenever the stage is empty, groups of fewer than 16 flip-flops, and the
MBIST controller and TAP.

The partial-product and product registers of both lanes load one and two
cycles after an operand load. Their enables, mul_en and sum_en, are made
once in slot_sched from the lanes' operand loads and feed the gates of
both lanes, because a valid carried in each lane would be one flip-flop
twice. The registers that the RTL of release 1.1 held twice (had_load and
tok_v[28], the address unit's step_q and the token stages, sum_left and
sum_right, mbist_hold and busy_q, and the sign copies of the address
unit's stage registers) are kept once, so that every register of the
netlist has a partner of the same name in the RTL.

11.3 Gating Rules
-----------------

A gate's enable comes from a flip-flop, or from at most two gate levels of
decode behind one, because the gate is clocked ahead of its registers and
its enable is timed as a gating check. The functional enable stays in the
registers' logic as well, so the gate adds no function of its own and the
netlist compares plainly with the RTL. The rules below hold in every mode.

- While scan_en is high every gate is open (the gate's test enable), so
  shift is unchanged.
- In capture a gate follows its functional enable, which comes from
  scanned flip-flops, so the captured state is known.
- Registers with an asynchronous clear are cleared whatever their gate
  does.
- A group with a synchronous clear has its gate forced open while the
  clear is asserted. The time registers of slot_sched are such a group,
  opened by the full and slot clears.
- A configuration write opens the gates of the registers that it writes
  in any cycle, idle ones included. The coefficient queue's gates open on
  every configuration beat.

Each gate lies in its registers' unit, so its registers lie in one shift
group, and the gate is a sink of that group's tree.

11.4 Clock Tree
---------------

A gate drives one buffer placed on it, and that buffer drives leaves of at
most eight flip-flops, because the kit's Liberty limits every net to a
fanout of eight. A gated leaf is therefore three cells deep, about 0.65 ns
at the slow corner against about 0.2 ns for a free leaf buffer, and the
tree taps each gate's clock input about that much earlier. The insertion
estimate counts a gated leaf as about 0.6 ns. The tree stage must meet the
skew and register spread of section 7 with at least 0.05 ns to spare at
both corners on its trial global route, so that the routed tree needs no
clock pin moves. A trial tree at the slow corner with every gate in it
comes before the first route.

11.5 Expected Saving and Power Goal
-----------------------------------

A gate saves, in each cycle that it is closed, the clock energy of its
flip-flops and of the leaf buffers below it. It costs its own clock pin in
every cycle and a buffer level in each cycle that it is open. The expected
saving of gate g is

    S(g) = n(g) (1 - d(g)) (P_ff + P_leaf) - P_gate - d(g) P_open

with n(g) its flip-flops and d(g) its duty from section 11.2, P_ff = 2.4 uW
(a held flip-flop), P_leaf the unit's leaf buffer power for one flip-flop
in release 1.1 (2.26 uW in ain_rx to 2.97 uW in the address unit),
P_gate = 1.4 uW + 3.0 uW d(g) (the memory gates of release 1.1), and
P_open = 4.0 uW for the gate's buffer. The sums by unit are listed below.

=============  =====  ==========  ===========  ===========
Unit           Gates  Flip-flops  Mean duty    Saving
=============  =====  ==========  ===========  ===========
mac_lane (2)   86     1,446       23.5%        5.28 mW
ain_rx         68     1,136       1.8%         5.10 mW
hadamard16     32     624         1.9%         3.04 mW
addr_unit      26     475         8.9%         2.27 mW
out_tx         12     220         5.8%         1.01 mW
slot_sched     13     227         35.6%        0.70 mW
All            237    4,128                    17.39 mW
=============  =====  ==========  ===========  ===========

The gates' own cost is 0.53 mW of the 17.92 mW that they remove, so the
workload power of release 2.0 is expected near 33.1 mW, 34% below
release 1.1. The estimate leaves out the new tree's other changes (delay
buffers ahead of the gates, and the upper tree's load), so the goal keeps
half of the derived saving as margin: the workload power of release 2.0
must be at most 42.0 mW, 17% below release 1.1 and inside the 46.5 mW
that the release asks for.

12. Revisions
=============

This specification describes release 2.0, which has release 1.1's function
at every port and through the TAP, IDCODE 0x2FDC00A3 included, and adds
the clock gating of section 11. The changes from release 1.0 are listed
below.

=======  =======  ====================================  ====================================
Section  Release  Change                                Before
=======  =======  ====================================  ====================================
4.3      1.1      register 2 is MUTE                    writes to register 2 are ignored
4.4      1.1      left and right are 0 while the slot   left and right always carry the
                  is muted                              return samples
11       2.0      237 register clock gates, stage       every register outside the memory
                  valids made once in slot_sched, no    wrappers and out_tx's entries
                  register held twice                   clocked on every edge
11.5     2.0      workload power at most 42.0 mW        no power goal (50.53 mW measured
                                                        in release 1.1)
=======  =======  ====================================  ====================================
