# ----------------------------------------------------------------------------
# grk.toml
# Sign-off configuration of the level grk
# ----------------------------------------------------------------------------

include = "signoff/grk.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/grk/synth/grk.v"
def   = "build/grk/final/grk.def"
gds   = "build/grk/final/grk.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grk_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grk_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/grk_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/grk_mbist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/grk_tb_pkg.sv", "tb/models/grk_tb_sram_core.sv", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/grk_tb_pkg.sv", "tb/models/grk_tb_sram_core.sv", "tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/grk_tb_pkg.sv", "tb/models/grk_tb_sram_core.sv", "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/grk_tb_pkg.sv", "tb/models/grk_tb_sram_core.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/grk_tb_pkg.sv", "tb/models/grk_tb_sram_core.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# ----------------------------------------------------------------------------
# Test logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and their output gates are stitched after global placement"

# ----------------------------------------------------------------------------
# Goals of the implementation
# ----------------------------------------------------------------------------

# The specification's update bound at two lanes
[[goal]]
figure = "bench_update_cycles"
max    = 17000
