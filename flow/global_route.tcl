# ============================================================================
# global_route.tcl
# Repair margins of the global-route stage (PRE_GLOBAL_ROUTE_TCL)
# ============================================================================

# The global-route stage repairs slew, load and timing on the global router's
# parasitics. On this floorplan the long nets, most of them round the grid
# pair, extract to 1.3 to 1.7 times the load that the global route gives
# them (record "Global-route margins", run route-3), and the slow corner adds
# 12% to that. The margins below make the stage repair such nets as if they
# had that load. They are set here, so that they reach this stage only and
# the earlier stages keep theirs.
set ::env(CAP_MARGIN)         $::env(HDRM_GRT_CAP_MARGIN)
set ::env(SLEW_MARGIN)        $::env(HDRM_GRT_SLEW_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(HDRM_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(HDRM_GRT_HOLD_MARGIN)
utl::info FLW 960 "Global-route repair margins: load $::env(CAP_MARGIN)%,\
 slew $::env(SLEW_MARGIN)%, setup $::env(SETUP_SLACK_MARGIN) ns,\
 hold $::env(HOLD_SLACK_MARGIN) ns."
