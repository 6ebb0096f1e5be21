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

