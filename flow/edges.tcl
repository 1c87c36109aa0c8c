# ============================================================================
# edges.tcl
# Interface registers fixed at their pins
# ============================================================================

# The registers that capture the in_ ports and launch the out_ ports are
# placed in the rows next to their pins and stay fixed through global
# placement. Left free, the placer pulled them towards their logic, up to
# 1.27 mm from the pin in release 1.1, which left the neighbours' budgets to
# a long wire. The port buffers follow them, since nothing else pulls on
# them.
source $::env(HDRM_FLOW)/setup.tcl
source $::env(HDRM_FLOW)/corners.tcl
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
# Two free sites between neighbours let repair size a register up without
# pushing it out of its place
set gap    [expr {2 * $site_w}]
set insets [dict create west [hdrm_dbu $::env(HDRM_EDGE_INSET_WEST)] east [hdrm_dbu $::env(HDRM_EDGE_INSET_EAST)]]

# Flops and clock gates capture; in_valid enables the sample bank's gate
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match "sg13g2_*df*" $master] || [string match "sg13g2_*lgcp*" $master]}]
}

# Registers reached from a net through at most three gates, forward for an
# input and backward for an output
proc registers_from {net forward {depth 3}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$forward && ![$iterm isInputSignal]} continue
        if {!$forward && ![$iterm isOutputSignal]} continue
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        if {$depth == 0} continue
        foreach next [$inst getITerms] {
            if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] ne "SIGNAL"} continue
            if {$forward && [$next isOutputSignal]} {
                lappend found {*}[registers_from [$next getNet] 1 [expr {$depth - 1}]]
            }
            if {!$forward && [$next isInputSignal]} {
                lappend found {*}[registers_from [$next getNet] 0 [expr {$depth - 1}]]
            }
        }
    }
    # Sorted by name, not by handle. A handle's text is a memory address,
    # whose order changed with the process environment and swapped the two
    # registers of in_valid between builds. Decreasing order is the one that
    # the released layouts of releases 2.0 and 2.1 were built with.
    set unique [dict create]
    foreach inst $found {
        dict set unique [$inst getName] $inst
    }
    return [lmap name [lsort -decreasing [dict keys $unique]] {dict get $unique $name}]
}

# Row segments in which a cell of the given width fits at x
proc rows_at {x width} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && [$box xMax] >= $x + $width} {
            lappend found $row
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Registers by edge
# ----------------------------------------------------------------------------
set edges {west {} east {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match "in_*" $name]} {
        set side west
        set registers [registers_from [$bterm getNet] 1]
    } elseif {[string match "out_*" $name]} {
        set side east
        set registers [registers_from [$bterm getNet] 0]
    } else {
        continue
    }
    if {![llength $registers]} {
        utl::error FLW 1400 "No register found on port $name."
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach register $registers {
        dict lappend edges $side [list $pin_y $register $name]
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each register, in pin order, takes the row that puts its origin nearest
# its pin, counting the distance along the row from the edge and across the
# rows. A row fills outward from the edge.
set placed 0
set worst 0
foreach side {west east} {
    set inset [dict get $insets $side]
    set fill [dict create]
    set done [dict create]
    # Registers go from the middle of their pins outward, so that the ends of a
    # dense pin row reach out on their own side
    set items [dict get $edges $side]
    set pins_y [lsort -integer [lmap item $items {lindex $item 0}]]
    set middle [lindex $pins_y [expr {[llength $pins_y] / 2}]]
    set order [lmap item $items {list [expr {abs([lindex $item 0] - $middle)}] {*}$item}]
    foreach entry [lsort -integer -index 0 $order] {
        set item [lrange $entry 1 end]
        lassign $item pin_y register port
        if {[dict exists $done $register]} continue
        dict set done $register 1
        set width [[$register getMaster] getWidth]
        set best {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_y [$box yMin]
            if {abs($row_y + $row_h / 2 - $pin_y) > 40 * $row_h} continue
            if {$side eq "west"} {
                if {[$box xMin] > [$core xMin]} continue
                set used [expr {[dict exists $fill $row_y] ? [dict get $fill $row_y] : [$core xMin] + $inset}]
                set x $used
                set along [expr {$x - [$core xMin]}]
            } else {
                if {[$box xMax] < [$core xMax]} continue
                set used [expr {[dict exists $fill $row_y] ? [dict get $fill $row_y] : [$core xMax] - $inset}]
                set x [expr {(($used - $width - [$box xMin]) / $site_w) * $site_w + [$box xMin]}]
                set along [expr {[$core xMax] - $x}]
            }
            set cost [expr {$along + abs($row_y + $row_h / 2 - $pin_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq ""} {
            utl::error FLW 1401 "No row near port $port for [$register getName]."
        }
        lassign $best cost row x
        set row_y [[$row getBBox] yMin]
        dict set fill $row_y [expr {$side eq "west" ? $x + $width + $gap : $x - $gap}]
        $register setOrient [$row getOrient]
        $register setLocation $x $row_y
        $register setPlacementStatus FIRM
        odb::dbBoolProperty_create $register hdrm_edge 1
        set worst [expr {max($worst, $cost)}]
        incr placed
    }
}
utl::info FLW 1402 [format "Interface registers fixed at their pins: %d, farthest %.1f um from the core edge and pin row." \
    $placed [hdrm_um $worst]]
