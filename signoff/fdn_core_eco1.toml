# ======================================================================
# fdn_core_eco1.toml
# Sign-off configuration of fdn_core release 1.1
# ======================================================================
# Release 1.1 is a functional ECO on release 1.0's final database. The
# patched sources are made by make eco-source in build/eco1/src.
include = "signoff/fdn_core.limits.toml"
design  = "eco/design.json"
# As for release 1.0 (see signoff/fdn_core.toml)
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
synth = "build/eco1/flow/1_synth.v"
odb   = "build/eco1/flow/6_final.odb"
gds   = "build/eco1/flow/6_final.gds"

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
to     = ["u_jtag_tap.dr_shift_q"]
reason = "the fail flags are stable while done is high and are read through an AND with the synchronised done"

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
# ECO
# ----------------------------------------------------------------------
# Release 1.1 is made on release 1.0's final database, which make builds
# with the frozen flow. No cell of it moves, and its ports, pins, outline
# and clock tree stay as they are.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ain_rx.mute*", "_208696_", "_208697_", "_208698_", "_208706_", "_208710_", "_208712_", "_208714_"]
reason = "u_ain_rx.mute[0..7] are the eight MUTE flip-flops that release 1.1 adds, new sinks on seven leaves of SLOT_EN's branch; _208696_ to _208714_ are the seven gates that captured IDCODE bits 28 and 29 of version 1, which IDCODE version 2 makes constants"

# The ECO moves no cell, and routes only the nets that it lists: 180 new
# nets and 178 changed ones in run 29f (eco_nets.txt of the edit).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 358
