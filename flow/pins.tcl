# ============================================================================
# pins.tcl
# Pin sides and ranges
# ============================================================================

source $::env(HDRM_FLOW)/setup.tcl
set block   [ord::get_db_block]
set channel $::env(HDRM_CHANNEL)
set halo    $::env(HDRM_HALO)

# ----------------------------------------------------------------------------
# West: pixel inputs between the small-line buffers
# ----------------------------------------------------------------------------
set low  [expr {[lindex [hdrm_box [hdrm_sram u_lb_small1]] 3] + $channel}]
set high [expr {[lindex [hdrm_box [hdrm_sram u_lb_small0]] 1] - $channel}]
set_io_pin_constraint -pin_names [hdrm_ports in_*] -region left:$low-$high

# ----------------------------------------------------------------------------
# East: pixel outputs north of the grid peninsula
# ----------------------------------------------------------------------------
set low  [expr {[lindex [hdrm_box [hdrm_sram u_grid_odd]] 3] + $channel}]
set high [expr {[hdrm_um [[$block getCoreArea] yMax]] - $channel}]
set_io_pin_constraint -pin_names [hdrm_ports out_*] -region right:$low-$high

# ----------------------------------------------------------------------------
# South: clock, reset and test pins in the gap between the south macros
# ----------------------------------------------------------------------------
# A pin under a macro cannot be reached, so the range keeps clear of the
# macro halos.
set low  [expr {[lindex [hdrm_box [hdrm_sram u_lb_small1]] 2] + $halo}]
set high [expr {[lindex [hdrm_box [hdrm_sram u_stats]] 0] - $halo}]
set south [concat clk rst_n scan_en test_mode [hdrm_ports scan_in*] [hdrm_ports scan_out*]]
set_io_pin_constraint -pin_names $south -region bottom:$low-$high
