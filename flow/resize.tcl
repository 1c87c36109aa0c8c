# ============================================================================
# resize.tcl
# Capture registers released before repair
# ============================================================================

# The capture registers stood fixed through global placement. Repair may
# resize them and legalisation must then be free to shift them a site or two.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 933 "Capture registers released for repair: $released."
