# ============================================================================
# edge_release.tcl
# Interface cells released after detailed placement
# ============================================================================

set ::env(HDRM_EDGE_STATUS) PLACED
source $::env(HDRM_FLOW)/edge_fix.tcl
