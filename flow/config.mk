# ----------------------------------------------------------------------------
# config.mk
# Layout settings of the block, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = grk_top
export DESIGN_NICKNAME = grk
export PLATFORM        = ihp-sg13g2

FLOW_DIR := $(GRK_ROOT)/flow

export VERILOG_FILES       = $(GRK_NETLIST)
export SYNTH_NETLIST_FILES = $(GRK_NETLIST)
export SDC_FILE            = $(GRK_FLOW_SDC)

# ============================================================================
# Macros and corners
# ============================================================================

export ADDITIONAL_LEFS      = $(foreach macro,$(GRK_MACROS),$(GRK_SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(GRK_MACROS),$(GRK_SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(GRK_MACROS),$(GRK_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(GRK_MACROS),$(GRK_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(GRK_MACROS),$(GRK_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# Layer and via resistance and capacitance fitted per corner to sign-off's
# extraction of the last release's routed nets (scripts/fit_rc.py)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc_fitted.tcl

# ============================================================================
# Floorplan
# ============================================================================

# The die is sized in the floorplan's first hook from the netlist's area.
export GRK_UTILIZATION  = 52
export GRK_CELL_GROWTH  = 0.10
export GRK_ASPECT       = 1.4
export GRK_EDGE_MARGIN  = 10
export GRK_CHANNEL      = 60
export GRK_HALO         = 10
export GRK_EDGE_STRAP   = 10

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_pins.tcl

export MAKE_TRACKS   = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Pins
# ============================================================================

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT       = 100

# Global placement is not timing-driven; setup is repaired before detailed
# placement instead.
export GPL_TIMING_DRIVEN = 0

# Hold into the SRAMs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ============================================================================
# Clock tree and routing
# ============================================================================

# Each stage after placement keeps its settings in a file of its own, so that
# a change there redoes only that stage and those after it.
include $(FLOW_DIR)/config_cts.mk
include $(FLOW_DIR)/config_route.mk
