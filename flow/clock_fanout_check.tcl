# ============================================================================
# clock_fanout_check.tcl
# Clock tree fanout held to the kit's limit
# ============================================================================

# The clock stage settles the tree. A clock buffer over the Liberty fanout
# limit means that it did not, or that an antenna diode landed on a full
# net, and the repair stops. The diode's pin has no fanout_load, so Liberty's
# default of 1 counts it like any other load.
set limit 8
set over 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
    }
    if {$loads > $limit} {
        utl::warn FLW 1462 "[$inst getName] drives $loads clock loads, over the limit of $limit."
        incr over
    }
}
if {$over > 0} {
    utl::error FLW 1463 "$over clock buffers over the fanout limit of $limit."
}
utl::info FLW 1464 "Clock buffers within the fanout limit of $limit."
