# ============================================================================
# pdn.tcl
# Power grid: Metal1 rails, TopMetal1 straps, Metal5 over the SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAM array supply VDDARRAY! runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins. TopMetal2 stays empty for
# the chip. Most of the static drop is on the Metal1 rails between straps, so
# the strap pitch sets it: at 50.4 um the placed design read 2.0% on VDD.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_ring   -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} \
               -spacings {2.0 2.0} -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2  -pitch 37.8 -spacing 3.2 \
               -offset 12.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over their
# full height. Metal5 straps cross them and rise to the TopMetal1 straps.
define_pdn_grid -macro -name sram -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
                -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 24.0 -spacing 2.4 -offset 6.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
