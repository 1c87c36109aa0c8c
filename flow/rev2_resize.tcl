# ============================================================================
# rev2_resize.tcl
# Corner estimates, port buffers and register release before repair
# ============================================================================

source $::env(HDRM_FLOW)/corners.tcl
source $::env(HDRM_FLOW)/setup.tcl
source $::env(HDRM_FLOW)/edge_buffers.tcl
source $::env(HDRM_FLOW)/resize.tcl
