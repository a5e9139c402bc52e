# Rows around bp_core
#
# Cut the rows 2 um clear of bp_core on every side. With the rows cut at its
# edge, cells of the top (fill, antenna diodes, a clock buffer) abutted it, and
# sign-off's LVS of run r23 found the top's wires touching bp_core's own
# Metal1 at 20 places along its west and east edges.
cut_rows -halo_width_x 2 -halo_width_y 2
