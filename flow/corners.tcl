# ============================================================================
# corners.tcl
# Wire estimates scaled per corner as sign-off scales them
# ============================================================================

# The platform's layer values are nominal. Each corner gets them again with
# its capacitance scaled, resistance as it is.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $handle]
close $handle

set scales [list slow $::env(HDRM_CAP_SCALE_SLOW) fast $::env(HDRM_CAP_SCALE_FAST)]
set scaled 0
# The tree stage defines a split of its own, so lines are taken by regexp.
foreach line [regexp -all -inline -line {^.*$} $platform_rc] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
        foreach {corner scale} $scales {
            set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
        }
        incr scaled
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
        foreach {corner scale} $scales {
            set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $scale}]
        }
        incr scaled
    }
}
if {$scaled < 7} {
    utl::error FLW 1411 "Only $scaled wire values found in the platform's setRC.tcl."
}
utl::info FLW 1410 "Wire capacitance scaled by $::env(HDRM_CAP_SCALE_SLOW) (slow) and $::env(HDRM_CAP_SCALE_FAST) (fast), $scaled values."
