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
# The Liberty fanout limit of 8 holds on clock nets too. Leaf buffers drive
# at most eight pins nearby, for which sg13g2_buf_8 is as fast as buf_16 at
# half the internal energy (Liberty, slow corner).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HDRM_LEAF_BUFFER = sg13g2_buf_8

# ----------------------------------------------------------------------------
# Balance and repair
# ----------------------------------------------------------------------------
# Padding buffers delay a branch. In run lane1-1, 117 of them as
# sg13g2_buf_16 took 2.46 mW of the 7.56 mW of idle power, most of them on
# the registers without a gate, which run in blanking. Only the stage at the
# sinks drives a load: buf_4 for up to eight pins, buf_16 for an SRAM clock
# pin. The stages ahead drive one buffer input each, where buf_1 is as fast
# as buf_16 (0.12 ns a stage at the slow corner) for a thirteenth of the
# energy a transition.
export POST_CTS_TCL          = $(HDRM_FLOW)/clock.tcl
export HDRM_PAD_CELL          = sg13g2_buf_1
export HDRM_PAD_LOAD_CELL     = sg13g2_buf_4
export HDRM_PAD_STAGE_DELAY   = 0.12
export HDRM_PAD_TOLERANCE     = 0.08
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0
