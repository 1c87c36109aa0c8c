# ============================================================================
# edge_buffers.tcl
# Port buffers between the edge registers and their pins
# ============================================================================

# Global placement left some port buffers beyond their registers, since the
# rows at the edge were already full, up to 94 um from the pin. Each buffer
# goes into the inset in front of its register, in the register's row, side
# by side with the buffer of the row's other register, and legalisation
# takes it from there.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# The register on the far side of a port buffer: the driver of
# an output buffer's input, or a load of an input buffer's output. Scan
# stitching puts other flops on the same nets, so the direction matters.
proc edge_register {buffer input} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {$input && ![$iterm isOutputSignal]} continue
        if {!$input && ![$iterm isInputSignal]} continue
        foreach other [[$iterm getNet] getITerms] {
            set inst [$other getInst]
            if {$inst eq $buffer} continue
            if {!$input && ![$other isOutputSignal]} continue
            if {$input && ![$other isInputSignal]} continue
            if {[regexp {^sg13g2_\w*df\w*$} [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return NULL
}

set moved 0
set used [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "in_*" $name] && ![string match "out_*" $name]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} continue
        set register [edge_register $buffer [string match "in_*" $name]]
        if {$register eq "NULL"} continue
        set y [lindex [$register getLocation] 1]
        set width [[$buffer getMaster] getWidth]
        set offset [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
        dict set used $y [expr {$offset + $width}]
        if {[string match "in_*" $name]} {
            set x [expr {[$core xMin] + $offset}]
        } else {
            set x [expr {[$core xMax] - $offset - $width}]
        }
        $buffer setOrient [$register getOrient]
        $buffer setLocation $x $y
        odb::dbBoolProperty_create $buffer hdrm_edge 1
        incr moved
    }
}
utl::info FLW 1405 "Port buffers put in front of their registers: $moved."
