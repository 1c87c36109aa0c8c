# ============================================================================
# rev21_clock.tcl
# Tree structure, slew, balance, spares and repair after the tree
# ============================================================================

source $::env(HDRM_FLOW)/setup.tcl
source $::env(HDRM_FLOW)/corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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
detailed_placement

# Spares come after the balance, which would read their tied clock pins as
# branches without a latency. Each spare is snapped to the site grid at its
# point, takes its row's orientation and stays FIRM, and the legalisation
# moves the other cells out of its way. In run release-4 the legalisation of
# the whole stage pushed two spares 31 and 34 um from their cluster, over the
# spare check's 30 um, and with every other cell locked the spare flops went
# up to 52 um away for want of a free span.
source $::env(HDRM_FLOW)/spares.tcl
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set core_x [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
    if {![string match "spare_*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {$core_x + (($x - $core_x) / $site_width) * $site_width}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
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
