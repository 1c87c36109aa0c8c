# ============================================================================
# repair.mk
# ORFS settings of release 2.0's repair on the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# The tree is balanced by sizing on the routed extraction, where the
# estimate of the tree stage put the early subtrees in the wrong place. The
# goal leaves 0.05 ns of the 0.45 ns target for the nets routed again.
export HDRM_SKEW_GOAL           = 0.40
export HDRM_REPAIR_SETUP_MARGIN = 0.35
export HDRM_REPAIR_HOLD_MARGIN  = 0.15
export HDRM_REPAIR_MEND_MARGIN  = 0.135
