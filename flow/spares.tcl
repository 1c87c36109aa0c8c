# ============================================================================
# spares.tcl
# Spare-cell clusters on a grid over the standard-cell area
# ============================================================================

# A metal-only fix needs gates and a flop within reach of any logic. One
# cluster stands at each point of a grid; a point that falls on a
# macro or its halo moves to the nearest row clear of it. Inputs are tied
# low, at most eight to a tie cell because of the kit's fanout limit, and
# outputs stay open. The clusters come after the tree, so the tree builder
# never sees the spare flops, and dont_touch keeps repair off them.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set ::spare_core $core
set pitch_x [hdrm_dbu [lindex $::env(HDRM_SPARE_PITCH) 0]]
set pitch_y [hdrm_dbu [lindex $::env(HDRM_SPARE_PITCH) 1]]
set halo   [hdrm_dbu $::env(HDRM_HALO)]
set masters $::env(HDRM_SPARE_CELLS)
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_row_h $row_h

set ::spare_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend ::spare_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# A grid point on a macro moves up or down to the nearest clear height
proc clear_point {x y} {
    foreach box $::spare_macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set below [expr {$y0 - 4 * $::spare_row_h}]
            set above [expr {$y1 + 4 * $::spare_row_h}]
            set core $::spare_core
            set options {}
            if {$below > [$core yMin]} { lappend options [list [expr {$y - $below}] $below] }
            if {$above < [$core yMax]} { lappend options [list [expr {$above - $y}] $above] }
            if {![llength $options]} { return {} }
            return [clear_point $x [lindex [lsort -integer -index 0 $options] 0 1]]
        }
    }
    return [list $x $y]
}

set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
set rows    [expr {int(ceil(double([$core dy]) / $pitch_y))}]
set x_step  [expr {[$core dx] / $columns}]
set y_step  [expr {[$core dy] / $rows}]

set clusters 0
set cells 0
set created {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set point [clear_point [expr {[$core xMin] + $x_step / 2 + $column * $x_step}] \
                               [expr {[$core yMin] + $y_step / 2 + $row * $y_step}]]
        if {![llength $point]} continue
        lassign $point x y
        set prefix spare_${column}_${row}
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h}]

        # Cells side by side in one row, centred on the point
        set width 0
        foreach name $masters {
            set width [expr {$width + [[[ord::get_db] findMaster $name] getWidth]}]
        }
        set cursor [expr {$x - $width / 2}]
        set tie ""
        set tie_count 0
        set tie_index 0
        set index 0
        foreach name $masters {
            set master [[ord::get_db] findMaster $name]
            set inst [odb::dbInst_create $block $master ${prefix}_$index]
            $inst setLocation $cursor $y
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [$master getWidth]}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$tie eq "" || $tie_count == 8} {
                    set tie_inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie_index]
                    $tie_inst setLocation $cursor [expr {$y + $row_h}]
                    $tie_inst setPlacementStatus PLACED
                    set tie [odb::dbNet_create $block ${prefix}_low$tie_index]
                    [$tie_inst findITerm L_LO] connect $tie
                    lappend created $tie_inst $tie
                    set tie_count 0
                    incr tie_index
                }
                $iterm connect $tie
                incr tie_count
            }
            lappend created $inst
            incr index
            incr cells
        }
        incr clusters
    }
}
# dont_touch only once every pin is connected, supply pins too, since it
# bars connect and global_connect alike
global_connect
foreach object $created {
    $object setDoNotTouch 1
}
utl::info FLW 1420 "Spare cells: $cells in $clusters clusters on a [hdrm_um $x_step] x [hdrm_um $y_step] um grid."
