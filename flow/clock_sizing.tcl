# ============================================================================
# clock_sizing.tcl
# Clock balance by sizing early subtrees
# ============================================================================

# On the routed extraction the earliest subtrees still lie up to 0.15 ns
# ahead of the latest sinks, where the tree stage's estimate had them in the
# middle. The driver of each takes a weaker size of its own family until the
# subtree sits inside the skew goal. Release 1.1 did the same by ECO on two
# H-tree buffers.
set ::tree_children [dict create]
set ::tree_sinks {}

# Every buffer, inverter and clock gate on the tree from the clk port is a
# node, every other input on it a sink. Antenna diodes time nothing.
proc tree_walk {net parent} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*antenna*" $master]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set output ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                set output $candidate
            }
        }
        set node [expr {[regexp {^sg13g2_(buf|inv)_} $master] || [string match "*lgcp*" $master]}]
        if {$node && $output eq ""} continue
        dict lappend ::tree_children $parent $name
        if {$node} {
            tree_walk [$output getNet] $name
        } else {
            lappend ::tree_sinks $name
        }
    }
}

proc late_arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        utl::error FLW 1440 "$name has no clock arrival."
    }
    return $value
}

# Late arrival of every sink, and the earliest and latest below each pin
proc tree_arrivals {} {
    set ::arrival [dict create]
    foreach sink $::tree_sinks {
        dict set ::arrival $sink [late_arrival $sink]
    }
    set ::range [dict create]
    tree_range clk
}

proc tree_range {pin} {
    if {![dict exists $::tree_children $pin]} {
        set late [dict get $::arrival $pin]
        dict set ::range $pin [list $late $late]
        return [list $late $late]
    }
    set low 1e9
    set high -1e9
    foreach child [dict get $::tree_children $pin] {
        lassign [tree_range $child] child_low child_high
        set low  [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
    }
    dict set ::range $pin [list $low $high]
    return [list $low $high]
}

proc tree_skew {} {
    lassign [dict get $::range clk] low high
    return [list $low $high [expr {$high - $low}]]
}

# The topmost node pins whose whole subtree lies early and can move later
# without passing the latest sink
proc tree_early {pin low_bound high_bound skip} {
    lassign [dict get $::range $pin] low high
    if {$low >= $low_bound} { return {} }
    if {$pin ne "clk" && [dict exists $::tree_children $pin] && ![dict exists $skip $pin]} {
        if {$low_bound - $low <= $high_bound - $high} {
            return [list $pin]
        }
    }
    if {![dict exists $::tree_children $pin]} { return {} }
    set found {}
    foreach child [dict get $::tree_children $pin] {
        lappend found {*}[tree_early $child $low_bound $high_bound $skip]
    }
    return $found
}

# A lower drive strength of the same cell family, strongest first
proc weaker_masters {master} {
    if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} { return {} }
    set result {}
    foreach candidate {16 8 4 2 1} {
        if {$candidate < $size && [get_lib_cells -quiet */${family}_$candidate] ne ""} {
            lappend result ${family}_$candidate
        }
    }
    return $result
}

# Clock balance by sizing. Each round takes the latest sink as fixed and
# slows the topmost early subtrees, trying each weaker size of the node that
# drives them, until the whole subtree lies inside the goal. A node that no
# size fits is left as it is, and its children are tried in the next round.
set block [ord::get_db_block]
set skew_goal $::env(HDRM_SKEW_GOAL)
set balanced [dict create]
set skip [dict create]
tree_walk [[$block findBTerm clk] getNet] clk
tree_arrivals
lassign [tree_skew] low high skew
utl::info FLW 1441 [format "Clock skew before balance %.3f ns (%.3f to %.3f)." $skew $low $high]
for {set round 1} {$round <= 12} {incr round} {
    lassign [tree_skew] low high skew
    if {$skew <= $skew_goal} break
    set low_bound [expr {$high - $skew_goal}]
    set candidates [tree_early clk $low_bound $high $skip]
    if {![llength $candidates]} break
    foreach pin $candidates {
        set inst_name [file dirname $pin]
        set inst [$block findInst $inst_name]
        set original [[$inst getMaster] getName]
        lassign [dict get $::range $pin] pin_low pin_high
        set chosen ""
        foreach master [weaker_masters $original] {
            replace_cell [get_cells $inst_name] $master
            tree_arrivals
            lassign [dict get $::range $pin] new_low new_high
            if {$new_high > $high} break
            set chosen $master
            if {$new_low >= $low_bound} break
        }
        replace_cell [get_cells $inst_name] [expr {$chosen eq "" ? $original : $chosen}]
        if {$chosen ne ""} {
            dict set balanced $inst_name [list $original $chosen]
        }
        dict set skip $pin 1
        tree_arrivals
        lassign [dict get $::range $pin] new_low new_high
        utl::info FLW 1442 [format "Round %d: %s %s -> %s, subtree %.3f-%.3f now %.3f-%.3f ns." \
            $round $inst_name $original [expr {$chosen eq "" ? "unchanged" : $chosen}] \
            $pin_low $pin_high $new_low $new_high]
    }
}
lassign [tree_skew] low high skew
utl::info FLW 1443 [format "Clock skew after balance %.3f ns (%.3f to %.3f), %d nodes resized." \
    $skew $low $high [dict size $balanced]]
