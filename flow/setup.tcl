# ============================================================================
# setup.tcl
# Shared lookups for the hdrm flow scripts
# ============================================================================

# SRAM macro of a wrapper instance, found by instance path and master class
proc hdrm_sram {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} continue
        if {![string match "RM_IHPSG13_1P_*" [$master getName]]} continue
        if {[string match "*$wrapper/u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Wrapper $wrapper holds [llength $found] SRAM macros, expected one."
    }
    return [lindex $found 0]
}

proc hdrm_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc hdrm_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macro outline in microns: {x0 y0 x1 y1}
proc hdrm_box {inst} {
    set box [$inst getBBox]
    return [list [hdrm_um [$box xMin]] [hdrm_um [$box yMin]] [hdrm_um [$box xMax]] [hdrm_um [$box yMax]]]
}

# Bus-bit-ordered port names that match a pattern
proc hdrm_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}
