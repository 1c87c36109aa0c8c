# ============================================================================
# rev2_resize.tcl
# Corner estimates and register release before repair
# ============================================================================

source $::env(HDRM_FLOW)/corners.tcl
source $::env(HDRM_FLOW)/resize.tcl
