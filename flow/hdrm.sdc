# ============================================================================
# hdrm.sdc
# Implementation constraints with the test pins left free
# ============================================================================

# The functional constraints without their case analysis, so that shift and
# reset-bypass paths are timed and repaired as well.
set ::hdrm_flow 1
source $::env(HDRM_ROOT)/constraints/func.sdc
