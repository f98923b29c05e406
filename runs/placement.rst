.. ======================================================================
.. placement.rst
.. Placement runs at 11.625 ns
.. ======================================================================

=================
Placement Runs
=================

1. Setup
========

Every run used the clock at 11.625 ns from the first synthesis, with scan
flip-flops, 5% derates and 0.35 ns setup uncertainty, timed at the slow
corner (1.08 V, 125 C) in func mode with ideal clocks. Six threads were used
throughout. The target for this stage is a worst slack no worse than about
-0.58 ns, 5% of the period.

2. Return Path
==============

Run C (RTL of ca0c75e) placed with a worst slack of -1.969 ns. The failing
paths ran from the 53-bit return sums through rounding and saturation into
the FIFO entries.

    u_out_tx.right_q[12] -> u_out_tx.g_entry[*].entry_q[67]
    arrival 12.84 ns, about 40 logic levels inside out_tx

The rounding was given a register stage of its own ahead of the FIFO
(cdccd1a), which moves the push one cycle later and costs one of the three
cycles of latency margin.

3. Result
=========

Run E placed the RTL of cdccd1a. The figures before and after the fix are
listed below.

===========================  ===============  ===============
Figure                       Run C            Run E
===========================  ===============  ===============
WNS after repair             -1.938 ns        -0.338 ns
WNS after placement          -1.969 ns        -0.452 ns
TNS after placement          -18.3 ns         -4.2 ns
Setup WNS, fast corner       +1.815 ns        +1.726 ns
Hold WNS, ideal clocks       -0.585 ns        -0.621 ns
Utilization, placed          53.89%           53.91%
Trial global route overflow  0                0
===========================  ===============  ===============

The worst remaining paths are listed below.

    g_lane[0].u_lane.b_q[3] -> pp_hl_q[31]           -0.452 ns
    u_slot_sched.sum_lane[0] -> u_out_tx.right_q[50]  -0.362 ns
    u_addr_unit.step_q[4] -> times85_q[57]            -0.277 ns
    u_coef.din_q[*] -> u_coef.u_ram pins              -0.258 ns

The first path ends on an a221oi_1 that drives 94 fF with a 1.87 ns slew,
which makes the setup time 0.68 ns. Hold is not repaired at this stage,
since it belongs after the clock tree. The constraints passed
``signoff run --early`` on the placed database (constrained 33 of 33, sdc
47 of 47, exceptions 3 of 3), and the floorplan check passed all 26 items.

4. Checks Seen to Fail
======================

Each failure below was produced on a scratch copy and stopped the flow or
the check with a non-zero exit.

===========================================  ==================================
Bad input                                    Failure
===========================================  ==================================
Port name typo in the func SDC               constraints: 1 queries match nothing
Audio output delays removed                  constraints: unconstrained endpoints
Bank gap of -20 um                           MPL-0041 macro overlap
u_state placed onto u_coef                   macros: u_coef.u_ram overlaps u_state.u_ram
Macro Metal4 to Metal5 connection removed    PSM-0039 unconnected VDD! and VDDARRAY!
u_bank1 flipped, ain_valid on south edge     check_floorplan: 4 items failed
Reset of the FIFO count removed              reset_xcheck: 2,600 unknown cycles
===========================================  ==================================

5. After Scan Stitching
=======================

The stitched runs placed the netlist with sixteen chains, and the return
sums take the lane products through a register of their own in out_tx. The
runs are listed below, at the slow corner in func mode with ideal clocks.

=====  ====================================  =======  ========  ========
Run    RTL and flow                          Threads  WNS (ns)  TNS (ns)
=====  ====================================  =======  ========  ========
D2     before out_tx input registers         6        -1.822    -24.2
F      out_tx input registers                4        -0.232    -1.6
G      59e242c (macro gates off in shift)    8        -0.593    -4.1
H      G with set_max_transition 2.0 ns      8        -0.657    -8.8
=====  ====================================  =======  ========  ========

Run D2 failed on the path from u_slot_sched.sum_lane into the 53-bit return
sums, where an a221oi_1 drove 111 fF at 2.18 ns slew. The register stage of
run F fixed it. Between F and G only the enables of the four macro clock
gates changed, and the worst path moved to u_coef.rd_q into u_state.b_din_q,
in which a nor2b_1 and an a21oi_2 drive a long wire at 5.4 and 7.1 ns of
slew. Those slews lie inside the kit's limits, so repair left them.

Run H held data slews to 2.0 ns to remove that path. The path was fixed,
but another from the scheduler's tap select into a lane operand register
came out at -0.657 ns, so the change was dropped. The spread of about 0.4
ns between runs F, G and H comes from placement alone and is the margin
that the remaining paths need. They are lane operand and multiplier paths,
the coefficient RAM data input (macro setup) and the modulator, each
between -0.2 and -0.6 ns.
