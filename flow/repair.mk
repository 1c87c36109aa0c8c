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
# In run release-5 (variant rev21) the hold of round 1's changed nets came
# back from their route up to 0.047 ns below the estimate (0.152 to
# 0.105 ns), under the mending margin, so rev21's round 1 repairs to 0.20 ns.
ifeq ($(FLOW_VARIANT),rev21)
export HDRM_REPAIR_HOLD_MARGIN  = 0.20
endif
export HDRM_REPAIR_MEND_MARGIN  = 0.135
