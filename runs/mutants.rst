.. ======================================================================
.. mutants.rst
.. Mutant draw, survivors and their reasons
.. ======================================================================

================
Mutant Survivors
================

1. Result
=========

``signoff run signoff/fdn_core.toml --only lock,design,bench,coverage,mutants``
passed on the working tree of the Hadamard change (the commit that moves
the Hadamard's scaling and saturation to its outputs), with 28 of 30 mutants
caught over all modules and 17 of 20 in control logic. Twelve mutants were
set aside by the command's rule (idle RAM pins, unused reads or scan mode)
and redrawn. Coverage of lines and branches passed. The draw changed where
the RTL did, and left five survivors: 17, 18, 93, 96 and 105. Numbers 93, 96
and 105 are the former 92, 95 and 103, renumbered. The former 108 (start
ignores full_pending_q) is not in this draw. One new mutant in the
Hadamard, 25 (the load of a sum register stuck), was proved equivalent by
the command, and one (9, the last-pass flag stuck at 0) is caught by
hadamard_overflow.

The draw on commit c820f18 caught 27 of 30 and 16 of 20 and left six
survivors (17, 18, 92, 95, 103 and 108). The first draw, on commit ca0c75e,
left seven survivors, and one of them (102) is caught by mbist_pass, which
starts ten more runs of the state RAM while pairs complete across the cycle
in which the request reaches the core.

2. Survivors
============

Each survivor below was applied by hand to a scratch copy and run against
the bench. None is caught by a check whose expected values come from the
specification, for the reason given.

=====  ======================================  ===============================================
No.    Mutant                                  Reason it survives
=====  ======================================  ===============================================
12     clk_mux select stuck at 0 (group 0)     Acts only with test_mode and scan_en high, which
                                               the bench holds at 0. The scan shift simulation
                                               on the netlist drives them. Set aside by the
                                               command's scan-mode rule on c820f18.
17     bank write-back ignores a bank read     The slot is marked free 1 to 3 cycles early, so
                                               the clear of a re-enabled slot starts early.
                                               Memory contents and returns are unchanged, and
                                               the specification gives no clear duration.
18     bit 11 of a Lagrange difference stuck   Both operands are shifted left by 16, so the
       at 0                                    bit is always 0. No input changes an output.
93     ready_q stuck at 1 in the transfer      A beat offered while ain_ready is low is taken
                                               twice, which acts as once for every beat kind.
                                               Returns move 1 cycle earlier, within the bound.
96     state_ram read_q stuck at 1             Proved equal in the first draw and left
                                               undecided in the second. Not examined further.
105    MBIST hold released without core_idle   ain_ready rises 4 cycles earlier after the final
                                               clear, less than the uncertainty of reading
                                               busy through the TAP.
108    start ignores full_pending_q            hold_q is always 1 while full_pending_q is 1,
                                               shown by a Yosys induction proof, so the start
                                               is blocked either way. In the c820f18 draw
                                               only.
=====  ======================================  ===============================================

3. Release 2.0
==============

The draw on release 2.0's RTL (the register clock gating, commit d3b0a53,
run in CI on commit d8ed577) passed, and no mutant in the gating logic
survived: those drawn there were caught or proved equal by the command.
Five mutants survived, listed below. Survivors 14, 18, 92 and 97 match the
former 12, 17, 93 and 96 by their location and fault, and were not applied
by hand again. Survivor 31 is new to the draws.

=====  ======================================  ===============================================
No.    Mutant                                  Reason it survives
=====  ======================================  ===============================================
14     clk_mux scan clock input stuck at 0     As 12 above: acts only in scan modes.
18     ~tap_read stuck at 1 in wb_issue        As 17 above.
31     the lane accumulator's overflow test    No bench run drives a lane accumulator past
       (value[48] != value[47]) stuck at 0     48 bits, and the locked bench cannot gain such
                                               a run. The survivor now has a test beside the
                                               locked bench (make lane-saturation), which
                                               fails on the planted mutant
                                               (tests/cases/lane_saturation_bad). The draw
                                               runs only the bench, so the mutant still
                                               survives it.
92     ready_q stuck at 1 in the transfer      As 93 above.
97     state_ram read_q stuck at 1             As 96 above.
=====  ======================================  ===============================================

The draw on the RTL of commit d695ead (the memory clocks under rst_n and
the MBIST status hold), run with ``make mutants`` on commit 04aada6,
passed with six survivors: 14, 18, 31, 92 and 97 as above, and 3 below,
which is new to the draws.

=====  ======================================  ===============================================
No.    Mutant                                  Reason it survives
=====  ======================================  ===============================================
3      the first stage of the TAP's reset      jtag_trst_n still clears the second stage at
       synchronizer never reset                once, so the TAP's registers enter reset as
                                               before and leave it one jtag_tck edge after
                                               release instead of two. The controller needs
                                               three edges from Test-Logic-Reset to its first
                                               capture or update, so no port sees the
                                               difference. Not applied by hand.
=====  ======================================  ===============================================
