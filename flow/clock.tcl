# ============================================================================
# clock.tcl
# Port budgets and repair once the clock tree is built
# ============================================================================

# Port delays count from the registers' mean clock arrival, which exists only
# now. SDC_FILE is unset in this stage, so the flow's SDC is named directly.
set ::clock_tree_built 1
read_sdc $::env(HDRM_FLOW)/hdrm.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
