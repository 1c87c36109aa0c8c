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
# Back to back at the east edge: u_grid_odd faces north, u_grid_even south.
# One halo of space keeps their edge shapes apart.
set grid_x [snap [expr {$core_x1 - $small_w}] 0.48 down]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set even [place u_grid_even $grid_x [snap [expr {$middle - $::env(HDRM_HALO) / 2.0 - $small_h}] 0.42 down] R0]
set odd  [place u_grid_odd  $grid_x [snap [expr {$middle + $::env(HDRM_HALO) / 2.0}] 0.42 up] MX]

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
