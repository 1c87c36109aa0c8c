# ============================================================================
# clock.tcl
# Branch balance, port budgets and repair after the tree
# ============================================================================

source $::env(HDRM_FLOW)/setup.tcl
set_propagated_clock [all_clocks]
source $::env(HDRM_FLOW)/clock_balance.tcl
detailed_placement

# Port delays count from the registers' mean clock arrival, which exists only
# now. SDC_FILE is unset in this stage, so the flow's SDC is named directly.
set ::clock_tree_built 1
read_sdc $::env(HDRM_FLOW)/hdrm.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
