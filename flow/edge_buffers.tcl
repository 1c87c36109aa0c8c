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

# The register or clock gate on the far side of a port buffer
proc edge_register {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set inst [$other getInst]
            if {$inst eq $buffer} continue
            if {[regexp {^sg13g2_(\w*df\w*|\w*lgcp\w*)$} [[$inst getMaster] getName]]} {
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
        set register [edge_register $buffer]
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
        $buffer setLocation $x $y
        odb::dbBoolProperty_create $buffer hdrm_edge 1
        incr moved
    }
}
utl::info FLW 1405 "Port buffers put in front of their registers: $moved."
