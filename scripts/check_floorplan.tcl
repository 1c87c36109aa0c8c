# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

source $::env(HDRM_FLOW)/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HDRM_CHECK_ODB)
set block [ord::get_db_block]

set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_w   [hdrm_um [$die dx]]
set die_h   [hdrm_um [$die dy]]
set core_x0 [hdrm_um [$core xMin]]
set core_y0 [hdrm_um [$core yMin]]
set core_x1 [hdrm_um [$core xMax]]
set core_y1 [hdrm_um [$core yMax]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set figures [dict create]
set report [open $::env(REPORTS_DIR)/hdrm_floorplan.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^(\w+)\s+(.*)$} $line -> key value] && $key ne "macro"} { dict set figures $key $value }
}
close $report

set utilization [dict get $figures utilization]
check [expr {abs($utilization - $::env(HDRM_UTILIZATION)) <= 0.005}] \
    [format "utilization %.2f%% of the scan-inserted netlist before the tree (target %.0f%%)" \
        [expr {100 * $utilization}] [expr {100 * $::env(HDRM_UTILIZATION)}]]
check [expr {[dict get $figures core_um] eq [format "%.2f %.2f" [hdrm_um [$core dx]] [hdrm_um [$core dy]]]}] \
    "core of the placed design equals the floorplan's ([dict get $figures core_um] um)"
check [expr {abs($die_w / $die_h - $::env(HDRM_ASPECT)) <= 0.001 * $::env(HDRM_ASPECT)}] \
    [format "die %.2f x %.2f um, aspect %.4f" $die_w $die_h [expr {$die_w / $die_h}]]

# The outline was fixed at RTL freeze. A change of the netlist's area that
# would move it shows here first.
set frozen_die {1990.08 1326.78}
check [expr {[format "%.2f %.2f" $die_w $die_h] eq $frozen_die}] \
    [format "die %.2f x %.2f um equals the outline fixed at RTL freeze (%s um)" $die_w $die_h [join $frozen_die " x "]]
set margins [lmap margin [list $core_x0 $core_y0 [expr {$die_w - $core_x1}] [expr {$die_h - $core_y1}]] {
    format %.2f $margin
}]
check [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins] < 0.5}] \
    "uniform core margin: $margins um"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Wrapper, orientation and the side its pins face
set plan {
    u_lb_small0 R0 south
    u_lb_large  R0 south
    u_lb_small1 MX north
    u_stats     MX north
    u_grid_even MX north
    u_grid_odd  R0 south
}
set halo    $::env(HDRM_HALO)
set channel $::env(HDRM_CHANNEL)
set boxes [dict create]
foreach {wrapper orient side} $plan {
    set inst [hdrm_sram $wrapper]
    dict set boxes $wrapper [hdrm_box $inst]
    check [expr {[$inst getOrient] eq $orient}] "$wrapper orientation [$inst getOrient] (plan $orient)"
}

# The channel in front of each pin edge reaches the next macro or the core edge
foreach {wrapper orient side} $plan {
    lassign [dict get $boxes $wrapper] x0 y0 x1 y1
    set room [expr {$side eq "south" ? $y0 - $core_y0 : $core_y1 - $y1}]
    dict for {other box} $boxes {
        if {$other eq $wrapper} continue
        lassign $box u0 v0 u1 v1
        if {$u1 <= $x0 || $u0 >= $x1} continue
        if {$side eq "south" && $v1 <= $y0} { set room [expr {min($room, $y0 - $v1)}] }
        if {$side eq "north" && $v0 >= $y1} { set room [expr {min($room, $v0 - $y1)}] }
    }
    check [expr {$room >= $channel}] [format "%s pins face %s with %.1f um of channel" $wrapper $side $room]
}

set gap_x0 [lindex [dict get $boxes u_lb_small1] 2]
set gap_x1 [lindex [dict get $boxes u_stats] 0]
check [expr {$gap_x1 - $gap_x0 >= 150.0}] \
    [format "south pin gap %.1f um between u_lb_small1 and u_stats" [expr {$gap_x1 - $gap_x0}]]
check [expr {$gap_x1 <= $die_w / 2.0}] \
    [format "south pin gap ends at %.1f um, west of the centre line at %.1f um" $gap_x1 [expr {$die_w / 2.0}]]

# Halos: no standard cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    lassign [hdrm_box $inst] a0 b0 a1 b1
    dict for {wrapper box} $boxes {
        lassign $box x0 y0 x1 y1
        if {$a1 > $x0 - $halo + 0.01 && $a0 < $x1 + $halo - 0.01 && $b1 > $y0 - $halo + 0.01 && $b0 < $y1 + $halo - 0.01} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "$intruders standard cells inside the $halo um macro halos"

# Capture registers in front of their read pins. They are placed 21 to 25 um
# from the pin edge, and packing and legalisation shift some a few sites.
set capture_limit 60.0
set capture_far {}
set capture_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [list [hdrm_um [[$iterm getBBox] xMin]] [hdrm_um [[$iterm getBBox] yMin]]] pin_x pin_y
        foreach sink [[$iterm getNet] getITerms] {
            set register [$sink getInst]
            if {$register eq $inst || ![string match "sg13g2_*df*" [[$register getMaster] getName]]} continue
            incr capture_count
            lassign [hdrm_box $register] a0 b0 a1 b1
            set distance [expr {abs(($a0 + $a1) / 2.0 - $pin_x) + abs(($b0 + $b1) / 2.0 - $pin_y)}]
            if {$distance > $capture_limit} { lappend capture_far [format "%s %.0f um" [$register getName] $distance] }
        }
    }
}
check [expr {$capture_count > 0 && [llength $capture_far] == 0}] \
    "$capture_count capture registers within $capture_limit um of their A_DOUT pins ([lrange $capture_far 0 2])"

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
check [expr {$soft >= 2}] "$soft soft blockages over the mouths between macros"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [hdrm_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [hdrm_um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
}
set peninsula_top [lindex [dict get $boxes u_grid_odd] 3]
set wrong {west {} east {} south {} layer {}}
foreach name [hdrm_ports in_*] {
    lassign [pin_place $name] x y layer
    if {$x > 1.0} { dict lappend wrong west $name }
}
foreach name [hdrm_ports out_*] {
    lassign [pin_place $name] x y layer
    if {$x < $die_w - 1.0 || $y < $peninsula_top} { dict lappend wrong east $name }
}
foreach name [concat clk rst_n scan_en test_mode [hdrm_ports scan_in*] [hdrm_ports scan_out*]] {
    lassign [pin_place $name] x y layer
    if {$y > 1.0 || $x < $gap_x0 || $x > $gap_x1} { dict lappend wrong south $name }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    lassign [pin_place [$bterm getName]] x y layer
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { dict lappend wrong layer [$bterm getName] }
}
check [expr {[llength [dict get $wrong west]] == 0}] "in_* on the west edge ([lrange [dict get $wrong west] 0 3])"
check [expr {[llength [dict get $wrong east]] == 0}] "out_* on the east edge north of the peninsula ([lrange [dict get $wrong east] 0 3])"
check [expr {[llength [dict get $wrong south]] == 0}] "clk, rst_n, scan and test pins in the south gap ([lrange [dict get $wrong south] 0 3])"
check [expr {[llength [dict get $wrong layer]] == 0}] "signal pins on Metal2 to Metal5 ([lrange [dict get $wrong layer] 0 3])"

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
check [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
    "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
check [expr {$top_shapes == 0}] "$top_shapes supply shapes on TopMetal2"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Traced from each scan_in through buffers, from SCD to Q, to its scan_out
proc buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [$cell is_buffer]}]
}
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
        if {[buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [next_flop [$out getNet]]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    return ""
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![buffer [$iterm getInst]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
        }
    }
    return 0
}

# Nets of the raw reset, through the port buffer
set raw_reset [list [[$block findBTerm rst_n] getNet]]
for {set index 0} {$index < [llength $raw_reset]} {incr index} {
    foreach iterm [[lindex $raw_reset $index] getITerms] {
        if {![$iterm isInputSignal] || ![buffer [$iterm getInst]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend raw_reset [$out getNet] }
        }
    }
}
# Spare flops (release 2.0) are in no chain by design and are counted apart
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match "spare_*" [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
set stitched 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chains
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {[set flop [next_flop $net]] ne ""} {
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
        if {$length > 2 * $scan_flops} break
    }
    incr stitched $length
    set closed [expr {$last ne "" && [reaches_port $net "scan_out\[$chain\]"]}]
    set on_reset [expr {$last ne "" && [[$last findITerm RESET_B] getNet] in $raw_reset}]
    check [expr {$closed && $length <= 600 && !$on_reset}] \
        [format "chain %d: %d flops, ends on %s%s" $chain $length \
            [expr {$last eq "" ? "nothing" : [$last getName]}] [expr {$length > 450 ? " (over the plan of 450)" : ""}]]
}
check [expr {$chains == $::env(HDRM_CHAINS)}] "$chains scan chains (plan $::env(HDRM_CHAINS))"
check [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the chains, $spare_flops spare flops apart"

if {$failures} {
    utl::error FLW 950 "$failures floorplan check(s) failed."
}
puts "All floorplan checks passed."
