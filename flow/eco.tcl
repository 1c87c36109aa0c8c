# ============================================================================
# eco.tcl
# Repair on extracted parasitics of the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(HDRM_FLOW)/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(HDRM_FLOW)/hdrm.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
# One nominal extraction serves both corners. Sign-off scales capacitance by
# 1.12 and 0.88 for them, which the repair margins below cover.
define_process_corner -ext_model_index 0 X
# The resizer takes the annotated parasitics as those of the routed wires
# only when told so. Otherwise it ignores them and repairs on wire-load
# models (EST-0027), which misses every long wire.
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
    est::set_parasitics_src detailed_routing
}

proc report_state {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract 5_4_eco_before
report_state "before repair"

# ----------------------------------------------------------------------------
# Global route of the unrouted design
# ----------------------------------------------------------------------------
# The router cannot take up a routed database: it reads back its own off-grid
# jogs at the macro and block pins as non-orthogonal wires (DRT-1010), and an
# incremental route of the changed nets alone ended with 400,000 markers. The
# global router also takes the old wires for routes that miss pins
# (RSZ-0074). Every signal wire is therefore removed first. The resizer draws
# the global route of every net that it buffers, so the design is then routed
# globally and kept up to date while it is repaired. The extracted
# parasitics stay on the nets that the repair leaves alone.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
utl::info FLW 960 "ECO: wires of $removed nets removed."
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
global_route -start_incremental

# The global route replaces the extracted parasitics with its own estimate,
# which put the SRAM data inputs up to 0.14 ns above their extracted hold
# slack, so they were never repaired (record "Hold margin on the routed
# database"). The extraction is read again, and only the nets that the
# repair changes take the global route's estimate.
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
est::set_parasitics_src detailed_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $::env(HDRM_ECO_SLEW_MARGIN) -cap_margin $::env(HDRM_ECO_CAP_MARGIN) \
    -match_cell_footprint -verbose
repair_timing -setup -setup_margin $::env(HDRM_ECO_SETUP_MARGIN) -repair_tns 100 \
    -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HDRM_ECO_HOLD_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antenna repair as in the route stage
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches from the database, so the database is
# written first.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract 5_4_eco_after
report_state "after repair"
