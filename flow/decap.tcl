# ============================================================================
# decap.tcl
# Decap in the free rows before detailed routing
# ============================================================================

# Placed ahead of the router, decap is an obstruction that the router lays
# its Metal1 around; placed as fill after routing it broke the kit's Metal1
# spacing (M1.b). Each row gap keeps a few free sites at both ends for
# antenna diodes and repair buffers, and takes decap in between.
source $::env(HDRM_FLOW)/setup.tcl
set block   [ord::get_db_block]
set keep    $::env(HDRM_DECAP_KEEP)
set prefix  [expr {[info exists ::env(HDRM_GAP_PREFIX)] ? $::env(HDRM_GAP_PREFIX) : "decap_"}]
set masters {}
foreach name $::env(HDRM_DECAP_CELLS) {
    lappend masters [[ord::get_db] findMaster $name]
}
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]

# Occupied spans of each row height, from every placed instance
set spans [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_h} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
}

set count 0
set area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set occupied [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
    set cursor [$box xMin]
    foreach span [concat [lsort -integer -index 0 $occupied] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span x0 x1
        if {$x1 <= [$box xMin] || $x0 > [$box xMax]} continue
        set start [expr {$cursor + $keep * $site_w}]
        set end   [expr {min($x0, [$box xMax]) - $keep * $site_w}]
        foreach master $masters {
            while {$start + [$master getWidth] <= $end} {
                set inst [odb::dbInst_create $block $master $prefix$count]
                $inst setOrient [$row getOrient]
                $inst setLocation $start $y
                $inst setPlacementStatus PLACED
                set start [expr {$start + [$master getWidth]}]
                set area [expr {$area + [hdrm_um [$master getWidth]] * [hdrm_um [$master getHeight]]}]
                incr count
            }
        }
        set cursor [expr {max($cursor, $x1)}]
    }
}
global_connect
utl::info FLW 1430 [format "Cells %s*: %d, %.0f um2." $prefix $count $area]
