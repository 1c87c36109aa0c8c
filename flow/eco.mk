# ============================================================================
# eco.mk
# ORFS settings of the repair on the routed database
# ============================================================================

# The margins cover sign-off's corner scaling of the nominal extraction
# (12%) and the route that follows the repair, which lays some nets anew.
# Hold: sign-off's fast-corner extraction took up to 0.038 ns more slack
# than the flow's on near-critical paths, and the new route 0.028 ns at the
# 99th percentile (record "Hold margin on the routed database", run
# route-4). The margin covers their sum with 0.03 ns to spare for the
# estimated nets of the new buffers.
export HDRM_ECO_SLEW_MARGIN  = 25
export HDRM_ECO_CAP_MARGIN   = 25
export HDRM_ECO_SETUP_MARGIN = 0.1
export HDRM_ECO_HOLD_MARGIN  = 0.1
