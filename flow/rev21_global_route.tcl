# ============================================================================
# rev21_global_route.tcl
# Global-route stage with the interface paths held at their pins
# ============================================================================

source $::env(HDRM_FLOW)/rev2_global_route.tcl

# Hold repair at this stage's margin fills the rows behind the west edge with
# delay cells, and the stage's legalisation then pushed a port buffer 47 um
# inward, to 103 um from its pin. Every cell between an in_* or out_* pin and
# its first register stays fixed through the stage, so that the placer moves
# the new cells instead. edge_release.tcl frees them before the database is
# written.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match in_* $port] && ![string match out_* $port]} continue
    set input [string match in_* $port]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {$input && ![$iterm isInputSignal]} continue
            if {!$input && ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $seen [$inst getName]] || [$master getType] ne "CORE"} continue
            dict set seen [$inst getName] 1
            if {[odb::dbBoolProperty_find $inst hdrm_edge] eq "NULL"} {
                odb::dbBoolProperty_create $inst hdrm_edge 1
                incr held
            }
            if {[$master isSequential]} continue
            foreach next [$inst getITerms] {
                if {[$next getNet] eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
                if {($input && [$next isOutputSignal]) || (!$input && [$next isInputSignal])} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
}
utl::info FLW 1407 "Interface path cells added to the interface cells: $held."

set ::env(HDRM_EDGE_STATUS) FIRM
source $::env(HDRM_FLOW)/edge_fix.tcl
