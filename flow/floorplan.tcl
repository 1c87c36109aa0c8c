# ============================================================================
# floorplan.tcl
# Scan replacement, the frozen outline and its utilization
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

# The outline was fixed at RTL freeze: the core is whole rows and sites, and
# the die is the core plus a uniform margin, a multiple of both track pitches.
# A later change of the netlist's area moves the utilization, not the outline.
set site_w   0.48
set site_h   3.78
set margin   $::env(HDRM_MARGIN)
set core_w   [expr {$::env(HDRM_CORE_SITES) * $site_w}]
set core_h   [expr {$::env(HDRM_CORE_ROWS) * $site_h}]
set die_w    [expr {$core_w + 2.0 * $margin}]
set die_h    [expr {$core_h + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
    [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

utl::info FLW 910 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_w $core_h $die_w $die_h \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
