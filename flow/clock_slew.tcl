# ============================================================================
# clock_slew.tcl
# Tree drivers sized for the clock slew goal
# ============================================================================

# Every buffer and inverter of the tree whose load pins see more than the
# goal at the slow corner takes the next size of its family, until none is
# over. Clock gates have one size, so an over-loaded gate is reported and
# left to its buffer below. The caller sets clock_slew_goal and the
# parasitics.
set goal $clock_slew_goal

proc tree_drivers {} {
    set found {}
    set frontier [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^sg13g2_(buf|inv)_\d+$} $master] && ![string match "*lgcp*" $master]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found $inst
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc load_slew {inst} {
    set worst 0.0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL"} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc next_size {master} {
    if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} { return "" }
    foreach candidate {1 2 4 8 16} {
        if {$candidate > $size} { return ${family}_$candidate }
    }
    return ""
}

set sized 0
set clock_slew_sized {}
set over {}
for {set round 1} {$round <= 4} {incr round} {
    set over {}
    set round_sized 0
    foreach inst [tree_drivers] {
        set slew [load_slew $inst]
        if {$slew <= $goal} continue
        set bigger [next_size [[$inst getMaster] getName]]
        if {$bigger eq ""} {
            lappend over [list [$inst getName] $slew]
            continue
        }
        replace_cell [get_cells [string map {\\ ""} [$inst getName]]] $bigger
        lappend clock_slew_sized [$inst getName]
        incr round_sized
    }
    incr sized $round_sized
    if {$round_sized == 0} break
}
foreach item $over {
    utl::warn FLW 1472 [format "%s drives %.3f ns of clock slew at its loads, over the goal of %.3f ns." {*}$item $goal]
}
utl::info FLW 1471 "Clock slew goal $goal ns: $sized tree drivers sized up, [llength $over] still over."
