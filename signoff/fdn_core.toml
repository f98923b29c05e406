# ======================================================================
# fdn_core.toml
# Sign-off configuration of the fdn_core block
# ======================================================================
include = "signoff/fdn_core.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# The simulation models add a stuck-bit fault selected by a plusarg, for
# the MBIST fail run; with no plusarg they are the kit's behaviour.
[[macro]]
name  = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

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
# Power
# ----------------------------------------------------------------------
# The grid is fed only at the chip's TopMetal2 taps, three per rail on the
# south edge and three on the north edge (written by the grid stage).
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [["TopMetal2", 609.360, 12.000], ["TopMetal2", 1828.080, 12.000], ["TopMetal2", 3046.800, 12.000], ["TopMetal2", 609.360, 2774.320], ["TopMetal2", 1828.080, 2774.320], ["TopMetal2", 3046.800, 2774.320]]
sources.VSS = [["TopMetal2", 609.360, 38.000], ["TopMetal2", 1828.080, 38.000], ["TopMetal2", 3046.800, 38.000], ["TopMetal2", 609.360, 2800.320], ["TopMetal2", 1828.080, 2800.320], ["TopMetal2", 3046.800, 2800.320]]
