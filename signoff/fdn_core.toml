# ======================================================================
# fdn_core.toml
# Sign-off configuration of the fdn_core block
# ======================================================================
include = "signoff/fdn_core.limits.toml"
design  = "design.json"
# The rtl check proves the netlist through its optimised reading of the RTL.
# Its first ABC round took 3.3 minutes beside one six-thread build, and passed
# the 12-minute limit of patience 4 when the check had a fifth of a core.
patience = 12

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# The simulation models add a stuck-bit fault selected by a plusarg, for
# the MBIST fail run; with no plusarg they are the kit's behaviour.
[[macro]]
name  = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.v", "tb/models/sram_model.v"]

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "tb/models/sram_model.v"]

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "tb/models/sram_model.v"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fdn_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdn_core_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fdn_core_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/fdn_core_bist.sdc"]

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# Scan chains are stitched after global placement; the RTL ties scan_out low.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["aout_data[64]", "aout_data[65]", "aout_data[66]"]
reason = "bits 66:64 of a return beat are zero (specification, Return Beats)"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage_q1", "u_rst_sync.stage_q2"]
modes  = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "test_mode bypasses reset_sync, so the tester drives every register's clear from rst_n while the clocks are stopped"

[[crossing]]
scheme = "reset"
from   = ["jtag_trst_n"]
to     = ["u_jtag_tap.u_rst_sync.stage_q1", "u_jtag_tap.u_rst_sync.stage_q2"]
reason = "jtag_trst_n is released to the TAP's data registers through their own reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
to     = ["u_jtag_tap.state_q"]
reason = "IEEE 1149.1 clears the TAP controller asynchronously on TRST. jtag_tms is held high across the release, so the controller stays in Test-Logic-Reset whichever edge sees it first"

[[crossing]]
scheme = "synchroniser"
from   = ["u_jtag_tap.control_q"]
to     = ["u_mbist_ctrl.u_sync_run.sync_q1"]
reason = "the MBIST run bit enters the core clock through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_jtag_tap.control_q"]
to     = ["u_mbist_ctrl.select_q"]
reason = "the memory select is held in the control register and sampled on the synchronised rise of the run bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.busy", "u_mbist_ctrl.done"]
reason = "busy and done return to jtag_tck through two-stage synchronisers"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.fail", "u_mbist_ctrl.fail_mem"]
to     = ["u_jtag_tap.fail_q", "u_jtag_tap.fail_mem_q"]
reason = "the TAP takes the fail flags once, one jtag_tck edge after the synchronised done rises, and holds them until it falls; the flags take no reset, so rst_n never moves them, and they change only at the next run's first read element, 2,055 clk cycles or more after it starts, which is later than that edge while a jtag_tck period is under 7.9 us"

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------
# A register group behind its own clock gate, whose gate opens exactly with
# the group's load enable, is clocked only while that enable is high. The
# hold arm of the enable is then never taken in function mode.
[[coverage.exclude]]
module = "mac_lane"
text   = ["_clk[", "end else if (acc_en) begin"]
reason = "each gated group's clock opens exactly with its load enable, so its hold arm is never reached"

[[coverage.exclude]]
module = "addr_unit"
text   = ["_clk[", "if (pos_valid) begin", "if (step[0]) begin", "end else if (step[1]) begin"]
reason = "each gated group's clock opens exactly with its step enable, so its hold arm is never reached"

[[coverage.exclude]]
module = "out_tx"
text   = ["_clk["]
reason = "each gated group's clock opens exactly with its sum or push strobe, so its hold arm is never reached"

[[coverage.exclude]]
module = "slot_sched"
text   = ["if (x_load) begin"]
reason = "the clock gates of the input sums open exactly with x_load, so its hold arm is never reached"

[[coverage.exclude]]
module = "hadamard16"
text   = ["end else if (write || (pass && !load)) begin"]
reason = "a sum register's clock is open only for its own load or a pass, and a pass never comes with a load"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# The grid is fed only at the chip's TopMetal2 taps, three per rail on the
# south edge and three on the north edge (written by the grid stage).
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [["TopMetal2", 607.680, 12.000], ["TopMetal2", 1823.040, 12.000], ["TopMetal2", 3038.400, 12.000], ["TopMetal2", 607.680, 2766.760], ["TopMetal2", 1823.040, 2766.760], ["TopMetal2", 3038.400, 2766.760]]
sources.VSS = [["TopMetal2", 607.680, 38.000], ["TopMetal2", 1823.040, 38.000], ["TopMetal2", 3038.400, 38.000], ["TopMetal2", 607.680, 2792.760], ["TopMetal2", 1823.040, 2792.760], ["TopMetal2", 3038.400, 2792.760]]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# Workload power of release 2.0: release 1.1's 50.53 mW less half of the
# saving that the clock gates are expected to give (specification,
# section 11.5)
[[goal]]
figure = "power_mw"
max    = 42.0

