# ----------------------------------------------------------------------------
# route_global.tcl
# Global routing capacity by layer
# ----------------------------------------------------------------------------

# The placement's flat share of 0.30 left 84 tracks of overflow at the east
# mouth of the ingest strips and beside the ingest stack, where the DOUT
# registers and the MBIST muxes of I2 and I3 leave to the west channel. The
# horizontal layers and Metal4 keep a smaller share back here; the router
# finished in four passes with them.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.10


# With per-corner layer values the router's estimate on global routes falls
# back to routes through gcell centres, which read 81% more capacitance than
# sign-off on the nets of release 1.1. The global-route stage estimates with
# the slow corner's fitted values for both corners instead.
source $::env(GRK_ROOT)/flow/parasitics.tcl
source_fitted_rc $::env(LAYER_PARASITICS_FILE) slow
