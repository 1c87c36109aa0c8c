# ============================================================================
# rev2_place.tcl
# Setup repair at placement to the margin
# ============================================================================

# The clocks are still ideal, so only setup is repaired here, and to the
# margin rather than to zero, because the tree and the routes only take
# slack away from here on.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(HDRM_PLACE_SETUP_MARGIN) -repair_tns 100 \
    -skip_last_gasp -match_cell_footprint -verbose
report_worst_slack -max -digits 3
global_connect
