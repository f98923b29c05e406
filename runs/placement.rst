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
