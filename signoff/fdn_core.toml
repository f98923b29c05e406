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
