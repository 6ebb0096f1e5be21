# ----------------------------------------------------------------------------
# config_route.mk
# Routing and finishing settings
# ----------------------------------------------------------------------------

# ============================================================================
# Global route
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl

# Sign-off's slow corner takes 1.12 times the extracted capacitance, which
# put a repaired net 3% over its slew limit, so the design repair on global
# routes keeps a fifth of each slew and capacitance limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ============================================================================
# Detailed route
# ============================================================================

export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_detail.tcl

# Fillers are placed in the detailed-route hook, so the stock fill step
# only copies the database.
export FILL_CELLS =

# ============================================================================
# Antennas
# ============================================================================

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
