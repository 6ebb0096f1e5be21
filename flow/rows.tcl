# ----------------------------------------------------------------------------
# rows.tcl
# Row cutting around the placed macros
# ----------------------------------------------------------------------------

# The kit needs no tap cells, so only the rows under and beside each macro go.
cut_rows -halo_width_x $::env(GRK_HALO) -halo_width_y $::env(GRK_HALO)
