# ============================================================================
# handoff_abstract.tcl
# Hand-off abstract LEF and netlist of the final database
# ============================================================================

read_db $::env(HANDOFF_ODB)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The flow's netlist leaves out the antenna diodes, but sign-off's extraction
# connects them, so read against it every net that has one loses part of its
# tree. The hand-off netlist keeps them and drops only cells without signal
# pins.
set removed {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend removed [$master getName] }
    }
}
write_verilog -remove_cells $removed $::env(HANDOFF_NETLIST)
