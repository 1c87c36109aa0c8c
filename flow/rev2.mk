# ============================================================================
# rev2.mk
# ORFS settings of release 2.0
# ============================================================================

# Release 2.0 reuses release 1.0's synthesis, floorplan, scan chains and pin
# placement, and places, clocks and routes anew from there.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export HDRM_SDC_FILES = $(HDRM_FLOW)/hdrm.sdc $(HDRM_ROOT)/constraints/slew.sdc

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
# Sign-off scales extracted capacitance by 1.12 at the slow corner and 0.88 at
# the fast one. The estimates of placement, tree and global route are scaled
# the same way per corner.
export HDRM_CAP_SCALE_SLOW = 1.12
export HDRM_CAP_SCALE_FAST = 0.88

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL = $(HDRM_FLOW)/edges.tcl
export PRE_RESIZE_TCL       = $(HDRM_FLOW)/rev2_resize.tcl
export POST_RESIZE_TCL      = $(HDRM_FLOW)/rev2_place.tcl
# Interface rows start this far inside the core edge. West, the port buffer
# and the inputs' delay cells stand in front of the registers. East, a
# register's origin is its far side, so the row starts closer.
export HDRM_EDGE_INSET_WEST = 12
export HDRM_EDGE_INSET_EAST = 4
export PRE_DETAIL_PLACE_TCL = $(HDRM_FLOW)/edge_fix.tcl
export POST_DETAIL_PLACE_TCL = $(HDRM_FLOW)/edge_release.tcl
export HDRM_EDGE_STATUS     = FIRM
export HDRM_PLACE_SETUP_MARGIN = 0.3
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export POST_CTS_TCL         = $(HDRM_FLOW)/rev2_clock.tcl
# Spare clusters at most 200 um apart across and 160 um up, which gives 80
# clusters of five, about 1% of the logic cells
export HDRM_SPARE_PITCH     = 200 160
export HDRM_SPARE_CELLS     = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1
export SETUP_SLACK_MARGIN   = 0.4
export HOLD_SLACK_MARGIN    = 0.15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(HDRM_FLOW)/rev2_global_route.tcl
export HDRM_GRT_SETUP_MARGIN = 0.35
export HDRM_GRT_HOLD_MARGIN  = 0.15

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Decap goes into the larger row gaps before detailed routing, so that the
# router lays its Metal1 around it. Gaps keep a few free sites at each end
# for antenna diodes and repair buffers.
export PRE_DETAIL_ROUTE_TCL = $(HDRM_FLOW)/decap.tcl
export HDRM_DECAP_CELLS     = sg13g2_decap_8 sg13g2_decap_4
export HDRM_DECAP_KEEP      = 4

# Settings of the routed repair are kept apart, so that their stage key does
# not reach back to placement.
include $(HDRM_FLOW)/repair.mk
