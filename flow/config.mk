# ============================================================================
# config.mk
# ORFS settings of the hdrm block
# ============================================================================

export DESIGN_NAME     = hdrm
export DESIGN_NICKNAME = hdrm
export PLATFORM        = ihp-sg13g2

export HDRM_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HDRM_FLOW  = $(HDRM_ROOT)/flow

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export VERILOG_FILES ?= $(sort $(wildcard $(HDRM_ROOT)/rtl/*.v))
export SDC_FILE       = $(HDRM_FLOW)/hdrm.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333

SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)

# Run-time copies of the SRAM views with A_DOUT's max_capacitance in pF
export HDRM_KIT            ?= $(WORK_HOME)/kit
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(HDRM_KIT)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(HDRM_KIT)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(HDRM_KIT)/$(m)_typ_1p20V_25C.lib)

# Timing is closed at the slow corner with the fast one for hold. Synthesis
# maps against the slow views too.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The area script maps for delay on this kit and gives the faster netlist.
export ABC_AREA                = 1
export REMOVE_ABC_BUFFERS      = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export HDRM_UTILIZATION = 0.53
export HDRM_ASPECT      = 1.5
export HDRM_MARGIN      = 30.24
# Core of the outline fixed at RTL freeze: 1,929.60 x 1,266.30 um
export HDRM_CORE_ROWS   = 335
export HDRM_CORE_SITES  = 4020
export HDRM_HALO        = 10
export HDRM_CHANNEL     = 40
export HDRM_GRID_CHANNEL = 240
export HDRM_GRID_RISE   = 300
export HDRM_CAPTURE_SKIP = 2
export HDRM_PIN_GAP     = 160
export HDRM_CHAINS      = 10

export PRE_FLOORPLAN_TCL   = $(HDRM_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HDRM_FLOW)/macros.tcl
export TAPCELL_TCL         = $(HDRM_FLOW)/rows.tcl
export PDN_TCL             = $(HDRM_FLOW)/pdn.tcl
export MAKE_TRACKS         = $(HDRM_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(HDRM_FLOW)/fastroute.tcl
export TIE_SEPARATION      = 5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HDRM_FLOW)/scan.tcl
export PRE_IO_PLACEMENT_TCL          = $(HDRM_FLOW)/pins.tcl
export PRE_RESIZE_TCL                = $(HDRM_FLOW)/resize.tcl
export POST_RESIZE_TCL               = $(HDRM_FLOW)/place.tcl
export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
# A global route of the routability-driven placement had no overflow at 18%
# usage, while the placer's own estimate never converged; it is left out.
export GPL_ROUTABILITY_DRIVEN        = 0

export SKIP_REPORT_METRICS = 1

# Settings of the later stages are kept apart, so that their stage keys do not
# reach back to synthesis.
include $(HDRM_FLOW)/clock.mk
include $(HDRM_FLOW)/route.mk
include $(HDRM_FLOW)/eco.mk
