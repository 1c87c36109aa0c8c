# ============================================================================
# eco.mk
# ORFS settings of the repair on the routed database
# ============================================================================

# The margins cover sign-off's corner scaling of the nominal extraction.
export HDRM_ECO_SLEW_MARGIN  = 15
export HDRM_ECO_CAP_MARGIN   = 15
export HDRM_ECO_SETUP_MARGIN = 0.05
export HDRM_ECO_HOLD_MARGIN  = 0.05
