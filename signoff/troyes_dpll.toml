# ------------------------------------------------------------------------------
# troyes_dpll.toml - sign-off configuration of the Troyes-DPLL block
# ------------------------------------------------------------------------------

include = "signoff/troyes_dpll.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/troyes_dpll/synth/troyes_dpll.v"
def   = "build/troyes_dpll/6_final.def"
gds   = "build/troyes_dpll/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/troyes_dpll_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/troyes_dpll_scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"
