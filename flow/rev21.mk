# ============================================================================
# rev21.mk
# ORFS settings of release 2.1
# ============================================================================

# Release 2.1 takes release 2.0's placed database and builds the clock tree
# again for energy. Every other setting is release 2.0's.
include $(dir $(lastword $(MAKEFILE_LIST)))rev2.mk

export HDRM_SDC_FILES = $(HDRM_FLOW)/hdrm.sdc $(HDRM_ROOT)/constraints/slew.sdc \
                        $(HDRM_ROOT)/constraints/clock_slew.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Below the taps and gates the tree builder uses buf_4 at every level. A
# leaf drives at most eight pins, about 45 fF with its wire, for which buf_4
# gives 0.09 ns of slew at the slow corner at a quarter of buf_16's energy a
# transition (Liberty). Gate copies serve at most 32 registers, so that a
# gated net needs one root and at most four leaves.
export PRE_CTS_TCL          = $(HDRM_FLOW)/rev21_tree.tcl
export HDRM_BANK_SIZE       = 32
export HDRM_TREE_BUFFERS    = sg13g2_buf_4
export HDRM_ROOT_BUFFER     = sg13g2_buf_4
export HDRM_LEAF_BUFFER     = sg13g2_buf_4
export HDRM_TREE_MAX_SLEW   = 0.150
# Nodes that drive other buffers are then sized to buf_8, 0.05 ns faster a
# level than buf_4 at the slow corner, which keeps insertion delay inside
# 2.7 ns with margin (2.631 ns at global route with buf_4 throughout)
export HDRM_INNER_BUFFER    = sg13g2_buf_8
export POST_CTS_TCL         = $(HDRM_FLOW)/rev21_clock.tcl
# Padding lifts a branch to within 0.04 ns of the target latency, half of
# release 2.0's tolerance, because the routed balance has less room to slow
# early subtrees under the slew bound
export HDRM_PAD_TOLERANCE   = 0.04
# The goal leaves 0.04 ns of the 0.200 ns bound to routing
export HDRM_CLOCK_SLEW_GOAL = 0.160

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(HDRM_FLOW)/rev21_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HDRM_FLOW)/edge_release.tcl
# On release 2.0 the global-route estimate read hold up to 0.077 ns better
# than sign-off did on sign-off's worst 100 endpoints (mean 0.011 ns), and
# setup 0.023 ns worse on average. Hold is repaired there to the goal plus
# that gap, so that the routed repair mends fewer endpoints; setup keeps
# release 2.0's margin.
export HDRM_GRT_HOLD_MARGIN = 0.18

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# The routed repair checks the tree's fanout and only sizes tree cells. Its
# balance first brings the latest paths forward by stronger sizes, then
# slows early subtrees within 0.170 ns of slew. In release 2.0 a net whose
# buffer the balance resized came back from its new route with 48% more wire
# (clk_htree_0_net, 59 to 88 fF), which took its loads from 0.168 to
# 0.204 ns. Each mending round therefore sizes up any tree driver whose loads
# its extraction reads over 0.190 ns, and a fourth round may follow.
export HDRM_TREE_SETTLED      = 1
export HDRM_BALANCE_LATE      = 1
export HDRM_REPAIR_CLOCK_SLEW = 0.170
export HDRM_MEND_CLOCK_SLEW   = 0.190
export HDRM_MEND_ROUNDS       = 3
