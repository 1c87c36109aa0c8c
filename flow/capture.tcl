# ============================================================================
# capture.tcl
# Capture registers in front of the SRAM read pins
# ============================================================================

# The read path leaves about 0.94 ns of an 8.333 ns period for the wire, so
# every read word is captured in a register at the macro's pins
# (specification, section 10.1). Global placement pulls some of these registers
# towards the logic that reads them: in run route-4 they stood up to 320 um
# from their A_DOUT pins, whose load limit is 64 fF. This step moves each
# register that an A_DOUT pin drives to the rows in front of that pin, in
# the order of the pins, and leaves it PLACED so that detailed placement
# makes the rows legal. Sourced by place.tcl after global placement.

source $::env(HDRM_FLOW)/setup.tcl

proc hdrm_capture_place {} {
    set block  [ord::get_db_block]
    set halo   [hdrm_dbu $::env(HDRM_HALO)]
    set rows   [$block getRows]
    set row_h  [[[lindex $rows 0] getSite] getHeight]
    set site_w [[[lindex $rows 0] getSite] getWidth]
    set core   [$block getCoreArea]
    set moved 0
    set far 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        # R0 has its pins on the bottom edge, MX on the top edge
        set south [expr {[$inst getOrient] eq "R0"}]
        set regs {}
        foreach iterm [$inst getITerms] {
            if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [$iterm getBBox]
            set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
            foreach sink [$net getITerms] {
                set reg [$sink getInst]
                # Flip-flops of the kit: sg13g2_dfrbp*, sg13g2_sdfrbp* and so on
                if {$reg eq $inst || ![string match "sg13g2_*df*" [[$reg getMaster] getName]]} continue
                lappend regs [list $px $reg]
            }
        }
        # Rows outward from the halo edge; each keeps the right end of the
        # last register put into it
        set ends {}
        foreach item [lsort -integer -index 0 $regs] {
            lassign $item px reg
            set w [[$reg getMaster] getWidth]
            set x [expr {(($px - $w / 2) / $site_w) * $site_w}]
            set x [expr {max([$core xMin], min($x, [$core xMax] - $w))}]
            set row 0
            while {$row < [llength $ends] && [lindex $ends $row] > $x} { incr row }
            if {$row == [llength $ends]} { lappend ends 0 }
            lset ends $row [expr {$x + $w}]
            # Rows start at the core's lower edge
            set y0 [$core yMin]
            if {$south} {
                set edge [expr {$y0 + (([$box yMin] - $halo - $y0) / $row_h) * $row_h}]
                set y [expr {$edge - ($row + 1) * $row_h}]
            } else {
                set edge [expr {$y0 + (([$box yMax] + $halo - $y0 + $row_h - 1) / $row_h) * $row_h}]
                set y [expr {$edge + $row * $row_h}]
            }
            set old [$reg getBBox]
            if {abs([$old xMin] - $x) + abs([$old yMin] - $y) > [hdrm_dbu 100]} { incr far }
            $reg setLocation $x $y
            $reg setPlacementStatus PLACED
            incr moved
        }
        utl::info FLW 970 "[$inst getName]: [llength $regs] capture registers in [llength $ends] rows."
    }
    utl::info FLW 971 "Capture registers moved to their SRAM pins: $moved, $far of them from more than 100 um."
}

hdrm_capture_place
