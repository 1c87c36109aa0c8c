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
# Worst slew at the pins that a node drives, at any loaded corner
proc node_load_slew {inst_name} {
    set worst 0.0
    foreach output [get_pins -of_objects [get_cells $inst_name] -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} continue
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

set block [ord::get_db_block]
set skew_goal $::env(HDRM_SKEW_GOAL)

# Release 2.1 bounds clock slew. A weaker size that takes a node's loads
# over this bound is not taken. Release 2.0 had no bound here.
set slew_bound [expr {[info exists ::env(HDRM_REPAIR_CLOCK_SLEW)] ? $::env(HDRM_REPAIR_CLOCK_SLEW) : ""}]
set balanced [dict create]
set skip [dict create]
tree_walk [[$block findBTerm clk] getNet] clk
tree_arrivals
lassign [tree_skew] low high skew
utl::info FLW 1441 [format "Clock skew before balance %.3f ns (%.3f to %.3f)." $skew $low $high]

# ----------------------------------------------------------------------------
# Latest paths
# ----------------------------------------------------------------------------
# Release 2.1's slew bound leaves the weaker sizes little room, so the latest
# sinks are first brought forward. On the path from the latest sink up to
# the port, the lowest node that a stronger size of its family takes ahead
# without passing the earliest sink, or pushing its driver's loads over the
# bound, keeps that size. Each round starts again from the latest sink.
proc stronger_masters {master} {
    if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} { return {} }
    set result {}
    foreach candidate {2 4 8 16} {
        if {$candidate > $size && [get_lib_cells -quiet */${family}_$candidate] ne ""} {
            lappend result ${family}_$candidate
        }
    }
    return $result
}

if {[info exists ::env(HDRM_BALANCE_LATE)] && $::env(HDRM_BALANCE_LATE)} {
    set parent [dict create]
    dict for {node children} $::tree_children {
        foreach child $children { dict set parent $child $node }
    }
    set tried [dict create]
    set hastened 0
    for {set round 1} {$round <= 60} {incr round} {
        lassign [tree_skew] low high skew
        if {$skew <= $skew_goal} break
        set latest ""
        foreach sink $::tree_sinks {
            if {[dict get $::arrival $sink] >= $high} { set latest $sink }
        }
        set accepted 0
        set node [dict get $parent $latest]
        while {$node ne "clk" && !$accepted} {
            set inst_name [file dirname $node]
            set original [[$block findInst $inst_name] getMaster]
            set original [$original getName]
            set driver [dict get $parent $node]
            foreach master [stronger_masters $original] {
                if {[dict exists $tried $inst_name $master]} continue
                dict set tried $inst_name $master 1
                replace_cell [get_cells $inst_name] $master
                tree_arrivals
                lassign [tree_skew] new_low new_high new_skew
                set driver_ok [expr {$slew_bound eq "" || $driver eq "clk" || \
                                     [node_load_slew [file dirname $driver]] <= $slew_bound}]
                if {$new_skew < $skew - 0.001 && $driver_ok} {
                    dict set balanced $inst_name [list $original $master]
                    utl::info FLW 1444 [format "Latest path: %s %s -> %s, skew %.3f -> %.3f ns (%.3f to %.3f)." \
                        $inst_name $original $master $skew $new_skew $new_low $new_high]
                    incr hastened
                    set accepted 1
                    break
                }
                replace_cell [get_cells $inst_name] $original
                tree_arrivals
            }
            set node $driver
        }
        if {!$accepted} break
    }
    lassign [tree_skew] low high skew
    utl::info FLW 1445 [format "Clock skew after the latest paths %.3f ns (%.3f to %.3f), %d nodes sized up." \
        $skew $low $high $hastened]
}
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
            if {$slew_bound ne "" && [node_load_slew $inst_name] > $slew_bound} break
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
