# ============================================================================
# edge_gates.tcl
# Clock gates enabled by an input port, moved to the pin
# ============================================================================

# in_valid enables the sample bank's clock gate directly, so the gate
# captures the port and belongs at its pin like the registers. The tree
# builder has just put it at the centre of its bank, up to 120 um away.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set inset [hdrm_dbu $::env(HDRM_EDGE_INSET_WEST)]

# Clock gates on a net, through buffers and delay cells
proc enabled_gates {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_*lgcp*" $master]} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[enabled_gates [$output getNet]]
                }
            }
        }
    }
    return $found
}

set moved 0
foreach bterm [$block getBTerms] {
    if {![string match "in_*" [$bterm getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_h) * $row_h}]
    foreach gate [enabled_gates [$bterm getNet]] {
        $gate setLocation [expr {[$core xMin] + $inset}] $y
        $gate setPlacementStatus PLACED
        incr moved
        utl::info FLW 1403 "[$gate getName] moved to the pin of [$bterm getName]."
    }
}
utl::info FLW 1404 "Clock gates at their enabling pins: $moved."
