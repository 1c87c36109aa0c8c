# ============================================================================
# rev2_global_route.tcl
# Corner estimates and repair margins of the global-route stage
# ============================================================================

source $::env(HDRM_FLOW)/corners.tcl
source $::env(HDRM_FLOW)/global_route.tcl
