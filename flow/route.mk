# ============================================================================
# route.mk
# ORFS settings of routing and finishing
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Repair margins of the global-route stage, applied by its hook. Nets that
# the global route gives more than 0.15 pF extract after detailed routing to
# 1.27 times that at the median and 1.68 at the 90th percentile (run route-3),
# and the slow corner adds 12%: a margin of 45% covers the 90th percentile.
export PRE_GLOBAL_ROUTE_TCL  = $(HDRM_FLOW)/global_route.tcl
export HDRM_GRT_CAP_MARGIN   = 45
export HDRM_GRT_SLEW_MARGIN  = 45
export HDRM_GRT_SETUP_MARGIN = 0.2
export HDRM_GRT_HOLD_MARGIN  = 0.05

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap placed as fill after routing broke the kit's Metal1 spacing rule
# (M1.b). Placed before detailed routing it is clean (release 2.0's decap.tcl,
# runs rev2-3 and release-3b). Release 1.0 keeps plain fill, so that it
# rebuilds unchanged.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
