# ============================================================================
# grt_correlation.tcl
# Global-route estimate of every net's load, written as SPEF
# ============================================================================

# Routes the global-route stage's database again and writes the estimated
# parasitics, which scripts/cap_ratio.py compares with the extraction of the
# detailed route (make grt-correlation).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30
estimate_parasitics -global_routing -spef_file $::env(HDRM_GRT_SPEF)
