# ============================================================================
# edge_fix.tcl
# Interface cells held in place through detailed placement
# ============================================================================

# The detailed placer's wire-length pass moved edge registers a column away
# from their pins, towards their logic. The cells that edges.tcl and
# edge_buffers.tcl marked stay fixed through it and are released after.
set status $::env(HDRM_EDGE_STATUS)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst hdrm_edge] eq "NULL"} continue
    $inst setPlacementStatus $status
    incr count
}
utl::info FLW 1406 "Interface cells set $status: $count."
