# ============================================================================
# rev21_clock.tcl
# Tree structure, slew, balance, spares and repair after the tree
# ============================================================================

source $::env(HDRM_FLOW)/setup.tcl
source $::env(HDRM_FLOW)/corners.tcl
set_propagated_clock [all_clocks]

# Structure and slew are settled here. Later stages may size tree cells but
# never add, remove or split one.
source $::env(HDRM_FLOW)/clock_fanout.tcl
source $::env(HDRM_FLOW)/clock_levels.tcl
set clock_slew_goal $::env(HDRM_CLOCK_SLEW_GOAL)
estimate_parasitics -placement
source $::env(HDRM_FLOW)/clock_slew.tcl
source $::env(HDRM_FLOW)/edge_gates.tcl
source $::env(HDRM_FLOW)/clock_balance.tcl
estimate_parasitics -placement
source $::env(HDRM_FLOW)/clock_slew.tcl
source $::env(HDRM_FLOW)/spares.tcl
detailed_placement

# Port delays count from the registers' mean clock arrival, which exists only
# now. SDC_FILE is unset in this stage, so the flow's files are named here.
set ::clock_tree_built 1
foreach sdc $::env(HDRM_SDC_FILES) {
    read_sdc $sdc
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
