# ----------------------------------------------------------------------------
# grk_supply_eco.toml
# Sign-off configuration of the supply-pin ECO
# ----------------------------------------------------------------------------

include = "signoff/grk.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/grk/synth/grk.v"
def   = "build/supply_eco/grk.def"
gds   = "build/supply_eco/grk.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The ECO starts from the routed layout that signoff/grk.toml signs off, which
# make rebuilds unchanged. The layers listed here must not change at all.
# TopMetal1, TopVia2 and TopMetal2 are left off, since the ECO cuts and draws
# TopMetal2 and removes TopVia2 cuts, and a removed cut also counts as a
# change on the TopMetal1 below it. The pins item compares the signal pins only,
# so it stays in keep while the supply pins change by design.
[frozen]
start  = "build/grk/final/grk.def"
keep   = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "TopVia1"]
reason = "metal-only ECO of the supply pins on TopMetal2"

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
# Crossings
# ----------------------------------------------------------------------------

# In scan mode the reset synchronizers are bypassed, and the tester changes
# rst_n only while the clocks are stopped.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "scan mode drives the core reset from the pin, changed only with the clocks stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset pin, asserted and released through the two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_request"]
reason = "MBIST request level from the TAP, two flops in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.mbist_done"]
reason = "MBIST done level from the core, two flops in the TAP"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.mbist_failed", "u_mbist.mbist_index", "u_mbist.mbist_pass"]
reason = "MBIST result held while done is high, captured by the TAP only with the synchronized done"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock domains and clock-gate branches on the scan chains"

[[allow]]
what   = "unread_input"
names  = ["path_data[24]", "path_data[25]", "path_data[26]", "path_data[27]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "reserved bits of the path record, and register bits above 15, which no register implements"

# ----------------------------------------------------------------------------
# Registers paired by behaviour
# ----------------------------------------------------------------------------

# The other registers of the ingest pair by name, and what rests on random runs
# is the multiplier, pivot and pulse points that the proof leaves undecided.
[[retimed]]
registers = ["u_ingest.dirty"]
reason    = "the ingest's dirty flags reset to 1, and synthesis holds their complement in reset flip-flops, which the RTL check pairs by behaviour and not by name"

# ----------------------------------------------------------------------------
# Test logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and their output gates are stitched after global placement"

# ----------------------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------------------

# The kit's extra rules run flat on one core each; the latch-up deck alone ran
# past 4.3 hours on this die, so the main deck decides (make drc-extra runs them).
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# No cell changes, and only the two supply nets are redrawn.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2
