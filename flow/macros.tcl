# ============================================================================
# macros.tcl
# SRAM placement, channels and soft blockages
# ============================================================================

source $::env(HDRM_FLOW)/setup.tcl
set block [ord::get_db_block]

set core    [$block getCoreArea]
set core_x0 [hdrm_um [$core xMin]]
set core_y0 [hdrm_um [$core yMin]]
set core_x1 [hdrm_um [$core xMax]]
set core_y1 [hdrm_um [$core yMax]]
set die_w   [hdrm_um [[$block getDieArea] dx]]
set channel $::env(HDRM_CHANNEL)
set pin_gap $::env(HDRM_PIN_GAP)

# Macros on the site grid across and the Metal2 track grid upright
proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$steps * $pitch}]
}

proc place {wrapper x y orient} {
    set inst [hdrm_sram $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 920 "$wrapper at [hdrm_box $inst] $orient"
    return $inst
}

# All pins lie on the bottom edge at R0, so R0 faces them south and MX north.
set big   [[hdrm_sram u_lb_small0] getMaster]
set small [[hdrm_sram u_grid_even] getMaster]
set big_w   [hdrm_um [$big getWidth]]
set big_h   [hdrm_um [$big getHeight]]
set small_w [hdrm_um [$small getWidth]]
set small_h [hdrm_um [$small getHeight]]

# ----------------------------------------------------------------------------
# Line buffers
# ----------------------------------------------------------------------------
# The small-line buffers sandwich the window logic at the west edge, and the
# large-line buffer sits north-east of them, one channel away.
set north_y [snap [expr {$core_y1 - $big_h}] 0.42 down]
set south_y [snap $core_y0 0.42 up]
set small0 [place u_lb_small0 $core_x0 $north_y R0]
set small1 [place u_lb_small1 $core_x0 $south_y MX]
set large  [place u_lb_large [snap [expr {$core_x0 + $big_w + $channel}] 0.48 up] $north_y R0]

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
# The gap between the south macros holds clk, rst_n and the test pins, west
# of the die's centre line.
set stats_x [snap [expr {$core_x0 + $big_w + $pin_gap}] 0.48 up]
set stats [place u_stats $stats_x $south_y MX]
if {$stats_x > $die_w / 2.0} {
    utl::warn FLW 921 "Pin gap ends at $stats_x um, east of the centre line at [expr {$die_w / 2.0}] um."
}

# ----------------------------------------------------------------------------
# Grid peninsula
# ----------------------------------------------------------------------------
# Face to face at the east edge: u_grid_even faces north, u_grid_odd south,
# so that both read words, both capture registers and the estimator's writes
# meet in one channel, which holds the interpolator. The peninsula stands low
# enough to leave the merge the wider area to its north, next to the output
# pins, and the statistics and estimator the area south.
#
# The interpolator is not fenced. The detailed placer keeps every cell that
# is not a member out of a group's region, and the repair buffers of the
# channel's own nets then landed beyond the macros, where their wires
# overflowed the global route (run fp1-place, 1,717 overflows).
set grid_x       [snap [expr {$core_x1 - $small_w}] 0.48 down]
set grid_channel $::env(HDRM_GRID_CHANNEL)
set grid_y       [snap [expr {$core_y0 + $::env(HDRM_GRID_RISE)}] 0.42 up]
set even [place u_grid_even $grid_x $grid_y MX]
set odd  [place u_grid_odd  $grid_x [snap [expr {$grid_y + $small_h + $grid_channel}] 0.42 up] R0]


# ----------------------------------------------------------------------------
# Soft blockages
# ----------------------------------------------------------------------------
# The placer would fill the mouths between macros with logic, which then
# overflows global routing. Repair and legalisation may still use them.
lassign [hdrm_box $small0] x0 y0 x1 y1
lassign [hdrm_box $large]  u0 v0 u1 v1
create_blockage -region [list $x1 $v0 $u0 $core_y1] -soft
lassign [hdrm_box $small1] x0 y0 x1 y1
lassign [hdrm_box $stats]  u0 v0 u1 v1
create_blockage -region [list $x1 $core_y0 $u0 $y1] -soft
