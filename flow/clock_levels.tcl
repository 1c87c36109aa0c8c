# ============================================================================
# clock_levels.tcl
# Inner levels of the built tree sized apart from its leaves
# ============================================================================

# The tree builder uses one buffer below the taps and gates. A node that
# drives other buffers takes the inner cell, which saves about 0.05 ns a
# level at the slow corner, while the leaves, two thirds of the nodes, keep
# the smaller one. Trunk, H-tree, taps and padding are left as they are.
set inner_cell $::env(HDRM_INNER_BUFFER)
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf_*" $name] && ![string match "clock_split_*" $name]} continue
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} continue
    set inner 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [$load getName]] && ![string match "clkload*" [[$iterm getInst] getName]]} {
            set inner 1
        }
    }
    if {!$inner || [[$inst getMaster] getName] eq $inner_cell} continue
    replace_cell [get_cells [string map {\\ ""} $name]] $inner_cell
    incr resized
}
utl::info FLW 1475 "Inner tree levels: $resized buffers sized to $inner_cell."
