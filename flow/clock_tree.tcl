# ============================================================================
# clock_tree.tcl
# Clock gate clusters, trunk and H-tree ahead of the tree builder
# ============================================================================

source $::env(HDRM_FLOW)/setup.tcl
set block  [ord::get_db_block]
set db     [ord::get_db]
set core   [$block getCoreArea]

set bank_size     $::env(HDRM_BANK_SIZE)
set bank_diameter [hdrm_dbu $::env(HDRM_BANK_DIAMETER)]
set segment       [hdrm_dbu $::env(HDRM_TRUNK_SEGMENT)]
set ::hdrm_levels $::env(HDRM_HTREE_LEVELS)

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin location: the average of its shapes, or the cell's centre
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    return [center [$iterm getInst]]
}

# A legal-looking spot on the row grid; detailed placement settles the rest
proc place_at {inst x y} {
    set core  [[ord::get_db_block] getCoreArea]
    set site  [hdrm_dbu 0.48]
    set row   [hdrm_dbu 3.78]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row, $y))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A node that falls on a macro moves off it. A macro of the grid peninsula
# has its east end on the core edge and logic on both long sides, so its
# nodes go to its free west end, where both sides meet. Others move to the
# nearest edge that faces the core.
proc off_macros {x y} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set halo  [hdrm_dbu [expr {$::env(HDRM_HALO) + 5.0}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        if {$x <= [$box xMin] - $halo || $x >= [$box xMax] + $halo} continue
        if {$y <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} continue
        set on_east  [expr {[$core xMax] - [$box xMax] < $halo}]
        set on_west  [expr {[$box xMin] - [$core xMin] < $halo}]
        set on_south [expr {[$box yMin] - [$core yMin] < $halo}]
        set on_north [expr {[$core yMax] - [$box yMax] < $halo}]
        set middle   [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$on_east && !$on_south && !$on_north} {
            return [list [expr {[$box xMin] - $halo}] $middle]
        }
        set moves {}
        if {!$on_south} { lappend moves [list [expr {$y - [$box yMin] + $halo}] $x [expr {[$box yMin] - $halo}]] }
        if {!$on_north} { lappend moves [list [expr {[$box yMax] + $halo - $y}] $x [expr {[$box yMax] + $halo}]] }
        if {!$on_west}  { lappend moves [list [expr {$x - [$box xMin] + $halo}] [expr {[$box xMin] - $halo}] $y] }
        if {!$on_east}  { lappend moves [list [expr {[$box xMax] + $halo - $x}] [expr {[$box xMax] + $halo}] $y] }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        utl::info FLW 943 [format "Clock node moved off %s to %.1f %.1f um." [$inst getName] [hdrm_um $x] [hdrm_um $y]]
    }
    return [list $x $y]
}

proc new_buffer {name input x y} {
    lassign [off_macros $x $y] x y
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    place_at $inst $x $y
    return $output
}

# Weighted centroid of {weight x y ...} items
proc centroid {items} {
    set total 0.0
    set sx 0.0
    set sy 0.0
    foreach item $items {
        lassign $item weight x y
        set total [expr {$total + $weight}]
        set sx [expr {$sx + $weight * $x}]
        set sy [expr {$sy + $weight * $y}]
    }
    return [list [expr {round($sx / $total)}] [expr {round($sy / $total)}]]
}

# Items on both sides of a macro, within its width, are parted at the macro's
# middle, so that no cluster or H-tree branch has to route round it. Items
# are {anything x y ...}.
proc macro_parts {items} {
    set parts [list $items]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set next {}
        foreach part $parts {
            set above 0
            set below 0
            foreach item $part {
                lassign $item name x y
                if {$x < [$box xMin] || $x > [$box xMax]} continue
                if {$y >= [$box yMax]} { set above 1 }
                if {$y <= [$box yMin]} { set below 1 }
            }
            if {!($above && $below)} {
                lappend next $part
                continue
            }
            set low {}
            set high {}
            foreach item $part {
                if {[lindex $item 2] > $middle} { lappend high $item } else { lappend low $item }
            }
            lappend next $low $high
        }
        set parts $next
    }
    return $parts
}

# ----------------------------------------------------------------------------
# Clock gate clusters
# ----------------------------------------------------------------------------
# A bank whose registers are spread over the core gets one copy of its gate
# for each cluster of registers, with the same enable and test enable. Every
# gate then sits among its own registers, and no gated net crosses a macro.
proc kmeans {points count} {
    # Seeds spread along the longer side, so that the result repeats exactly
    set axis [expr {[spread_x $points] >= [spread_y $points] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set seeds {}
    for {set k 0} {$k < $count} {incr k} {
        set item [lindex $sorted [expr {(2 * $k + 1) * [llength $sorted] / (2 * $count)}]]
        lappend seeds [lrange $item 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat $count {}]
        foreach item $points {
            lassign $item name x y
            set best 0
            set best_distance inf
            set k 0
            foreach seed $seeds {
                lassign $seed sx sy
                set distance [expr {double($x - $sx) ** 2 + double($y - $sy) ** 2}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            lset groups $best [concat [lindex $groups $best] [list $item]]
        }
        set moved {}
        foreach group $groups seed $seeds {
            if {[llength $group] == 0} {
                lappend moved $seed
            } else {
                lappend moved [centroid [lmap item $group { list 1 [lindex $item 1] [lindex $item 2] }]]
            }
        }
        if {$moved eq $seeds} break
        set seeds $moved
    }
    return [lmap group $groups { if {[llength $group] == 0} continue; set group }]
}

proc spread_x {points} {
    set values [lmap item $points { lindex $item 1 }]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc spread_y {points} {
    set values [lmap item $points { lindex $item 2 }]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}

set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend points [list $iterm {*}[pin_location $iterm]]
    }
    set groups {}
    foreach part [macro_parts $points] {
        set diameter [expr {hypot([spread_x $part], [spread_y $part])}]
        set count [expr {max(int(ceil([llength $part] / double($bank_size))), \
                             int(ceil($diameter / double($bank_diameter))))}]
        set groups [concat $groups [kmeans $part $count]]
    }

    # The first cluster keeps the gate, the others get copies
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set inst $gate
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach pin {CLK GATE SCE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
            $net setSigType CLOCK
            [$inst findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        place_at $inst {*}[centroid [lmap item $group { list 1 [lindex $item 1] [lindex $item 2] }]]
        incr index
    }
}
utl::info FLW 940 "Clock gates: [llength $gates] in the netlist, $copies copies for register clusters."

# ----------------------------------------------------------------------------
# Sinks of the root
# ----------------------------------------------------------------------------
# Gates weigh as many as the registers behind them, so that the H-tree splits
# the load and not the count of pins.
set root [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set weight 1
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set weight [expr {max(1, [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1)}]
    }
    lappend sinks [list $weight {*}[pin_location $iterm] $iterm]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# From the pin up the gap between the south macros, then across to the die
# centre, one buffer at the pin and then one every segment.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set bterm [$block findBTerm clk]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$core yMin]

foreach item $sinks {
    [lindex $item 3] disconnect
}

set path [expr {($centre_y - $pin_y) + abs($centre_x - $pin_x)}]
set stops [expr {max(1, int(ceil(double($path) / $segment)))}]
set net $root
for {set stop 0} {$stop <= $stops} {incr stop} {
    set along [expr {$path * $stop / $stops}]
    if {$along <= $centre_y - $pin_y} {
        set x $pin_x
        set y [expr {$pin_y + $along}]
    } else {
        set x [expr {$pin_x + ($centre_x > $pin_x ? 1 : -1) * ($along - ($centre_y - $pin_y))}]
        set y $centre_y
    }
    set net [new_buffer clk_trunk_$stop $net $x $y]
}
utl::info FLW 941 [format "Clock trunk: %d buffers over %.0f um." [expr {$stops + 1}] [hdrm_um $path]]

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# Recursive bisection at the weighted median, across the longer side of each
# part. A node's buffer sits at the centroid of its part, and each leaf drives
# one tap net, which the tree builder buffers.
proc split {items} {
    set parts [macro_parts $items]
    if {[llength $parts] > 1} {
        # Two parts at most matter here; the rest joins the nearer one
        set first [lindex $parts 0]
        set second [concat {*}[lrange $parts 1 end]]
        return [list $first $second]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
    set total 0
    foreach item $sorted { incr total [lindex $item 0] }
    set running 0
    set cut 0
    foreach item $sorted {
        if {2 * ($running + [lindex $item 0]) > $total && $cut > 0} break
        incr running [lindex $item 0]
        incr cut
    }
    set cut [expr {min($cut, [llength $sorted] - 1)}]
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

set ::hdrm_taps {}
proc branch {input items level name} {
    if {$level == $::hdrm_levels || [llength $items] < 2} {
        set net [new_buffer clk_tap_[llength $::hdrm_taps] $input {*}[centroid $items]]
        foreach item $items {
            [lindex $item 3] connect $net
        }
        lappend ::hdrm_taps [$net getName]
        return
    }
    set net [new_buffer $name $input {*}[centroid $items]]
    lassign [split $items] low high
    branch $net $low  [expr {$level + 1}] ${name}0
    branch $net $high [expr {$level + 1}] ${name}1
}

lassign [split $sinks] low high
branch $net $low  1 clk_htree_0
branch $net $high 1 clk_htree_1
utl::info FLW 942 "Clock H-tree: [llength $::hdrm_taps] taps over $::hdrm_levels levels."

# ----------------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------------
# Only the taps and the gated nets get a tree. The trunk and H-tree above
# them are left as built. The tree builder splits the names at spaces, so
# they are passed as one string with the bus brackets still escaped.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set ::env(CTS_ARGS) [list \
    -clk_nets [join [concat $::hdrm_taps $gated_nets] " "] \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list sg13g2_buf_16 \
    -sink_clustering_buffer $::env(HDRM_LEAF_BUFFER) \
    -balance_levels \
    -repair_clock_nets]
