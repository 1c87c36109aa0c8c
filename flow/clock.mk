# ============================================================================
# clock.mk
# ORFS settings of the clock tree stage
# ============================================================================

# ----------------------------------------------------------------------------
# Gate clusters, trunk and H-tree
# ----------------------------------------------------------------------------
# clock_tree.tcl names the tap and gated nets to the tree builder itself.
export PRE_CTS_TCL        = $(HDRM_FLOW)/clock_tree.tcl
export HDRM_BANK_SIZE     = 64
export HDRM_BANK_DIAMETER = 350
export HDRM_TRUNK_SEGMENT = 500
export HDRM_HTREE_LEVELS  = 4

# ----------------------------------------------------------------------------
# Tree builder below the taps
# ----------------------------------------------------------------------------
# The Liberty fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# ----------------------------------------------------------------------------
# Balance and repair
# ----------------------------------------------------------------------------
export POST_CTS_TCL          = $(HDRM_FLOW)/clock.tcl
export HDRM_PAD_STAGE_DELAY   = 0.1
export HDRM_PAD_TOLERANCE     = 0.08
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0
