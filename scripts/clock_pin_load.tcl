# ============================================================================
# clock_pin_load.tcl
# Capacitance at the clk port, one corner
# ============================================================================

set corner $::env(HDRM_CORNER)
set kit    $::env(HDRM_KIT)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
read_liberty $::env(HDRM_PLATFORM_LIB)/sg13g2_stdcell_$corner.lib

# The SRAM views of the fast corner are characterised at -55 C, the cells at
# -40 C, so the views are matched on process and supply alone.
set supply [join [lrange [split $corner _] 0 1] _]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    set views [glob -nocomplain $kit/${macro}_${supply}_*.lib]
    if {[llength $views] != 1} {
        error "clock_pin_load: [llength $views] views of $macro at $supply in $kit, expected one"
    }
    read_liberty [lindex $views 0]
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
read_db $::env(HDRM_ODB)
read_spef $::env(HDRM_SPEF)

# ----------------------------------------------------------------------------
# Load at the port
# ----------------------------------------------------------------------------
set net [get_nets clk]
set scene [sta::cmd_scene]
set femto 1e15
set pin_min  [expr {[$net pin_capacitance $scene min] * $femto}]
set pin_max  [expr {[$net pin_capacitance $scene max] * $femto}]
set wire     [expr {[$net wire_capacitance $scene max] * $femto}]
set total    [expr {[$net capacitance $scene max] * $femto}]

# A net missing from the SPEF reads as zero wire, which is never a result.
if {$wire <= 0.0} {
    error "clock_pin_load: net clk has no wire capacitance in $::env(HDRM_SPEF)"
}

set loads {}
foreach pin [get_pins -of_objects $net] {
    lappend loads "[get_full_name $pin] ([get_name [get_lib_cells -of_objects [$pin instance]]])"
}
if {[llength $loads] == 0} {
    error "clock_pin_load: net clk has no load pins"
}

puts [format "clk port load %-16s pin %6.2f-%6.2f fF  wire %6.2f fF  total %6.2f fF  loads %s" \
    $corner $pin_min $pin_max $wire $total [join $loads ", "]]
