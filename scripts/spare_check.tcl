# ============================================================================
# spare_check.tcl
# Spare cell clusters for metal-only fixes
# ============================================================================

proc fail {message} {
    puts "SPARE-CHECK FAIL: $message"
    exit 1
}

foreach name {HDRM_SPARE_ODB HDRM_SPARE_CHAINS HDRM_SPARE_SHARE HDRM_SPARE_RADIUS HDRM_SPARE_NEIGHBOUR
              HDRM_SPARE_REACH HDRM_SPARE_GRID HDRM_SPARE_HALO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb    $::env(HDRM_SPARE_ODB)
set chains $::env(HDRM_SPARE_CHAINS)
lassign $::env(HDRM_SPARE_SHARE) share_min share_max
set radius_limit    $::env(HDRM_SPARE_RADIUS)
set neighbour_limit $::env(HDRM_SPARE_NEIGHBOUR)
set reach_limit     $::env(HDRM_SPARE_REACH)
set grid            $::env(HDRM_SPARE_GRID)
set halo            $::env(HDRM_SPARE_HALO)
foreach value [list $share_min $share_max $radius_limit $neighbour_limit $reach_limit $grid $halo] {
    if {![string is double -strict $value] || $value < 0} {
        fail "limit '$value' is not a number"
    }
}
if {$grid <= 0 || $share_min > $share_max} {
    fail "grid $grid um or share $share_min to $share_max % out of range"
}
foreach file [list $odb $chains] {
    if {![file readable $file]} {
        fail "$file not found"
    }
}
if {[catch {read_db $odb} message] || [ord::get_db_block] eq "NULL"} {
    fail "$odb is not a readable database ($message)"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures {}
proc problem {message} {
    lappend ::failures $message
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc leaf {name} {
    return [lindex [split $name /] end]
}

proc is_tie {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Spares and the function's cells
# ----------------------------------------------------------------------------
# The function's cells are every standard cell except fill, decap, tap,
# antenna diodes, spares and spare ties. Its own tie cells are counted.
set spares   {}
set ties     [dict create]
set clusters [dict create]
set function 0
set macros   {}
set mix      [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    set leaf   [leaf [$inst getName]]
    if {$type eq "BLOCK"} {
        lappend macros $inst
        continue
    }
    if {[string match spare_* $leaf]} {
        if {[regexp {^spare_(\d+)_(\d+)_tie} $leaf -> column row]} {
            if {![is_tie $inst]} {
                problem "[$inst getName] is named as a tie cell but is a $name"
            }
            dict lappend ties "$column $row" $inst
            dict lappend clusters "$column $row" $inst
        } elseif {[regexp {^spare_(\d+)_(\d+)_(\d+)$} $leaf -> column row index]} {
            if {[is_tie $inst]} {
                problem "[$inst getName] is a tie cell named as a spare"
            }
            lappend spares $inst
            dict incr mix $name
            dict lappend clusters "$column $row" $inst
        } else {
            problem "[$inst getName] does not follow spare_<column>_<row>_<index> or spare_<column>_<row>_tie"
        }
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^sg13g2_(fill|decap|antenna)} $name]} continue
    incr function
}
set count [llength $spares]
if {$function == 0} {
    fail "$odb holds no standard cells of the function"
}

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------
set share [expr {100.0 * $count / $function}]
if {$share < $share_min || $share > $share_max} {
    problem [format "%d spare cells are %.2f %% of the function's %d cells (bounds %s to %s %%)" \
        $count $share $function $share_min $share_max]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set centres [dict create]
set worst_radius {0.0 -}
dict for {key members} $clusters {
    lassign {0.0 0.0} sum_x sum_y
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $members]}]
    set cy [expr {$sum_y / [llength $members]}]
    dict set centres $key [list $cx $cy]
    foreach inst $members {
        lassign [centre $inst] x y
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance > [lindex $worst_radius 0]} { set worst_radius [list $distance [$inst getName]] }
        if {$distance > $radius_limit} {
            problem [format "%s lies %.1f um from the centre of cluster %s" [$inst getName] $distance [join $key _]]
        }
    }
    if {![dict exists $ties $key]} {
        problem "cluster [join $key _] has no tie cell"
    }
    if {[dict exists $ties $key] && [llength $members] == [llength [dict get $ties $key]]} {
        problem "cluster [join $key _] holds tie cells only"
    }
}

# Nearest other cluster, centre to centre
set pitches {}
dict for {key point} $centres {
    set nearest 1e9
    dict for {other where} $centres {
        if {$other eq $key} continue
        set nearest [expr {min($nearest, hypot([lindex $point 0] - [lindex $where 0], [lindex $point 1] - [lindex $where 1]))}]
    }
    lappend pitches $nearest
    if {$nearest > $neighbour_limit} {
        problem [format "cluster %s has no other cluster within %s um (nearest %s)" [join $key _] $neighbour_limit \
            [expr {$nearest >= 1e9 ? "none" : [format "%.1f um" $nearest]}]]
    }
}

# Coverage of the core, except under a macro and its halo and in the
# soft-blocked mouths between macros, which hold no logic
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                           [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
set soft 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr soft
}
puts "coverage leaves out [llength $macros] macros with their halo and $soft soft placement blockages"
set points 0
set uncovered 0
set worst_reach [list 0.0 {}]
set centre_list [dict values $centres]
for {set y $y0} {$y <= $y1 + 1e-6} {set y [expr {$y + $grid}]} {
    for {set x $x0} {$x <= $x1 + 1e-6} {set x [expr {$x + $grid}]} {
        set covered 0
        foreach box $keepouts {
            lassign $box a0 b0 a1 b1
            if {$x >= $a0 && $x <= $a1 && $y >= $b0 && $y <= $b1} { set covered 1; break }
        }
        if {$covered} continue
        incr points
        set nearest 1e9
        foreach point $centre_list {
            set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
        }
        if {$nearest > [lindex $worst_reach 0]} { set worst_reach [list $nearest [format "%.1f %.1f" $x $y]] }
        if {$nearest > $reach_limit} { incr uncovered }
    }
}
if {$points == 0} {
    problem "no grid point of the core lies outside the macro halos"
}
if {[dict size $centres] == 0} {
    problem "no spare cluster, so none of $points core points is covered"
} elseif {$uncovered > 0} {
    problem [format "%d of %d core points lie farther than %s um from a cluster, worst %.1f um at (%s)" \
        $uncovered $points $reach_limit {*}$worst_reach]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Every input on a net that only a tie cell of the same cluster drives, and
# every output open or alone on its net
set flops 0
foreach inst $spares {
    regexp {^spare_(\d+)_(\d+)_} [leaf [$inst getName]] -> column row
    set sequential [[$inst getMaster] isSequential]
    if {$sequential} { incr flops }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                problem "[$inst getName]/$pin is open"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
            }
            if {[llength $drivers] == 0 || [llength [$net getBTerms]] > 0} {
                problem "[$inst getName]/$pin is on [$net getName], which no tie cell alone drives"
                continue
            }
            foreach driver $drivers {
                if {![is_tie $driver]} {
                    problem "[$inst getName]/$pin is driven by [$driver getName] ([[$driver getMaster] getName])"
                } elseif {![regexp "^spare_${column}_${row}_tie" [leaf [$driver getName]]]} {
                    problem "[$inst getName]/$pin is tied by [$driver getName], outside its cluster"
                }
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                problem "[$inst getName]/$pin drives [$net getName], which has other pins"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set handle [open $chains]
set stitched 0
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    if {[llength [split [string trim $line]]] != 3 || ![regexp {^(\d+)\s+(\d+)\s+(\S+)$} [string trim $line] -> chain position flop]} {
        close $handle
        fail "unparsed line in $chains: $line"
    }
    incr stitched
    if {[string match spare_* [leaf [string map {\\ {}} $flop]]]} {
        problem "spare $flop is on scan chain $chain at position $position"
    }
}
close $handle
if {$stitched == 0} {
    problem "$chains lists no scan flop"
}

# ----------------------------------------------------------------------------
# Dont-touch
# ----------------------------------------------------------------------------
set touchable {}
set exposed [expr {$count == 0 || ![catch {[lindex $spares 0] isDoNotTouch}]}]
if {$exposed} {
    foreach inst [concat $spares {*}[dict values $ties]] {
        if {![$inst isDoNotTouch]} { lappend touchable [$inst getName] }
    }
    if {[llength $touchable]} {
        problem "[llength $touchable] spare and tie cells lack dont_touch, first [lindex $touchable 0]"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set ordered [lsort -real $pitches]
puts "Spare cells of $odb"
puts "The function's cells are all standard cells except fill, decap, tap, antenna diodes, spares and spare ties."
puts ""
puts [format "%-38s %10s" "spare cells (ties not counted)" $count]
puts [format "%-38s %10s" "spare tie cells" [llength [concat {*}[dict values $ties]]]]
puts [format "%-38s %10s" "function cells" $function]
puts [format "%-38s %9.2f%%" "share (bounds $share_min to $share_max %)" $share]
puts [format "%-38s %10s" "spare flops" $flops]
puts [format "%-38s %10s" "clusters" [dict size $clusters]]
if {[llength $ordered]} {
    puts [format "%-38s %10.1f" "nearest cluster, smallest (um)" [lindex $ordered 0]]
    puts [format "%-38s %10.1f" "nearest cluster, median (um)" [lindex $ordered [expr {[llength $ordered] / 2}]]]
    puts [format "%-38s %10.1f" "nearest cluster, largest (um)" [lindex $ordered end]]
}
puts [format "%-38s %10.1f" "cell to cluster centre, worst (um)" [lindex $worst_radius 0]]
puts [format "%-38s %10s" "core points sampled ($grid um grid)" $points]
puts [format "%-38s %10s" "core point to cluster, worst (um)" \
    [expr {[lindex $worst_reach 0] >= 1e9 ? "no cluster" : [format %.1f [lindex $worst_reach 0]]}]]
puts [format "%-38s %10s" "scan flops on the chains" $stitched]
puts [format "%-38s %10s" "dont_touch" \
    [expr {!$exposed ? "not exposed" : "[expr {$count + [llength [concat {*}[dict values $ties]]] - [llength $touchable]}] set"}]]
puts ""
puts "Spare cells by master"
foreach {name number} [lsort -stride 2 -index 0 $mix] {
    puts [format "  %-36s %10d" $name $number]
}
if {[dict size $mix] == 0} {
    puts "  none"
}

if {[llength $failures]} {
    foreach message [lrange $failures 0 49] {
        puts "SPARE-CHECK FAIL: $message"
    }
    if {[llength $failures] > 50} {
        puts "SPARE-CHECK FAIL: [expr {[llength $failures] - 50}] more"
    }
    exit 1
}
puts [format "SPARE-CHECK PASS: %d spares in %d clusters, %.2f %% of the function, worst coverage %.1f um" \
    $count [dict size $clusters] $share [lindex $worst_reach 0]]
