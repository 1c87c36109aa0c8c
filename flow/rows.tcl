# ============================================================================
# rows.tcl
# Rows cut around the macros
# ============================================================================

# The halo keeps cells off the macro edges, so that pins and supply straps
# stay reachable. The kit has no tap or end cells.
cut_rows -halo_width_x $::env(HDRM_HALO) -halo_width_y $::env(HDRM_HALO)

# Capture registers need the final rows
source $::env(HDRM_FLOW)/capture.tcl
