# ============================================================================
# capture.tcl
# Capture registers fixed at their SRAM read pins
# ============================================================================

# Each read word is captured at the macro's pins, because the read leaves
# little of the period for the wire. Left to global placement, the
# registers drift towards the logic that reads them: in the two-lane layout
# some stood 320 um from their A_DOUT pins and broke the pins' 64 fF limit,
# and moving them after global placement cost setup and slew elsewhere. So
# they are placed here, before any standard cell, in the rows in front of
# their pins, and stay fixed through global placement. The first rows after
# the halo are left to the drivers of A_DIN and their hold buffers.

source $::env(HDRM_FLOW)/setup.tcl
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set halo   [hdrm_dbu $::env(HDRM_HALO)]
set skip   $::env(HDRM_CAPTURE_SKIP)

# Row segment at height y that holds x to x + width, or NULL
proc row_at {y x width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
            return $row
        }
    }
    return NULL
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    set box [$inst getBBox]

    # Registers on the read pins, ordered by pin
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        foreach sink [$net getITerms] {
            set register [$sink getInst]
            if {$register eq $inst || ![string match "sg13g2_*df*" [[$register getMaster] getName]]} continue
            lappend registers [list $pin_x $register]
        }
    }

    # R0 has its pins on the bottom edge, MX on the top edge. Rows are
    # counted outward from the first whole row clear of the halo.
    set y0 [$core yMin]
    if {[$inst getOrient] eq "R0"} {
        set first [expr {$y0 + (([$box yMin] - $halo - $y0) / $row_h) * $row_h - $row_h}]
        set step  [expr {-$row_h}]
    } else {
        set first [expr {$y0 + (([$box yMax] + $halo - $y0 + $row_h - 1) / $row_h) * $row_h}]
        set step  $row_h
    }

    # Each register goes to the first capture row whose last register ends
    # left of its pin
    set ends {}
    foreach item [lsort -integer -index 0 $registers] {
        lassign $item pin_x register
        set width [[$register getMaster] getWidth]
        set x [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
        set row_index 0
        while {$row_index < [llength $ends] && [lindex $ends $row_index] > $x} { incr row_index }
        if {$row_index == [llength $ends]} { lappend ends [$core xMin] }
        set x [expr {max($x, [lindex $ends $row_index])}]
        set y [expr {$first + ($skip + $row_index) * $step}]
        set row [row_at $y $x $width]
        if {$row eq "NULL"} {
            utl::error FLW 931 "No row at [hdrm_um $y] um for [$register getName]."
        }
        set origin [[$row getBBox] xMin]
        set x [expr {$origin + (($x - $origin + $site_w - 1) / $site_w) * $site_w}]
        lset ends $row_index [expr {$x + $width}]
        $register setOrient [$row getOrient]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        incr placed
    }
    utl::info FLW 930 "[$inst getName]: [llength $registers] capture registers in [llength $ends] rows."
}
utl::info FLW 932 "Capture registers fixed at their SRAM pins: $placed."
