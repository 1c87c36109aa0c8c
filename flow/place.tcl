# ============================================================================
# place.tcl
# Setup repair at placement
# ============================================================================

# The clocks are still ideal, so only setup is repaired here, and hold waits
# for the tree. The worst fifth of the failing endpoints is worked on, which
# settles the worst slack in a few minutes; the rest is left to the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -skip_last_gasp -match_cell_footprint -verbose

# Cells added by the resizer get their supply pins
global_connect
