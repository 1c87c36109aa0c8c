# ============================================================================
# floorplan.tcl
# Scan replacement and outline from the measured area
# ============================================================================

source $::env(HDRM_FLOW)/setup.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# scan_replace crashes on this kit once the power grid exists, and the
# outline must count the scan flops, so the swap comes first.
scan_replace

# Dead logic, tie cells and synthesis buffers as the stock floorplan leaves
# them, so that the area below is the area that is placed
eliminate_dead_logic
foreach {cell pin} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex [get_lib_pins */$cell/$pin] 0]
}
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[hdrm_um [$master getWidth]] * [hdrm_um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core = die less a uniform margin; the die is HDRM_ASPECT times as wide as
# tall. Solve (a*h - 2m)(h - 2m) = area for the die height h, then put the
# core on whole rows and sites. The margin is a multiple of both track pitches.
set site_w   0.48
set site_h   3.78
set margin   $::env(HDRM_MARGIN)
set aspect   $::env(HDRM_ASPECT)
set target   [expr {($cell_area + $macro_area) / $::env(HDRM_UTILIZATION)}]

set b        [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c        [expr {4.0 * $margin * $margin - $target}]
set die_h    [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows     [expr {($die_h - 2.0 * $margin) / $site_h}]

# Of the row counts either side, the one nearer the target utilization
set best {}
foreach count [list [expr {floor($rows)}] [expr {ceil($rows)}]] {
    set height [expr {$count * $site_h}]
    set width  [expr {round(($aspect * ($height + 2.0 * $margin) - 2.0 * $margin) / $site_w) * $site_w}]
    set miss   [expr {abs($width * $height - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $width $height]
    }
}
lassign $best miss core_w core_h
set die_w    [expr {$core_w + 2.0 * $margin}]
set die_h    [expr {$core_h + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
    [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

utl::info FLW 910 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_w $core_h $die_w $die_h \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
