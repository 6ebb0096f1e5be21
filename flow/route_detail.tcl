# ----------------------------------------------------------------------------
# route_detail.tcl
# Filler cells ahead of detailed routing
# ----------------------------------------------------------------------------

# Fillers go in before detailed routing, so the router sees every row full.
# Decap cells stay out, since they break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
