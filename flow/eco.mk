# ============================================================================
# eco.mk
# ORFS settings of the repair on the routed database
# ============================================================================

# The margins cover sign-off's corner scaling of the nominal extraction
# (12%) and the route that follows the repair, which lays some nets anew.
export HDRM_ECO_SLEW_MARGIN  = 25
export HDRM_ECO_CAP_MARGIN   = 25
export HDRM_ECO_SETUP_MARGIN = 0.1
export HDRM_ECO_HOLD_MARGIN  = 0.08
