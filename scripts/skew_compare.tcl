# ============================================================================
# skew_compare.tcl
# Clock arrivals of one stage against another stage's
# ============================================================================

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 1000 "Load exactly one corner, not '$corner'."
}
foreach name {HDRM_STAGE HDRM_SKEW_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1001 "$name is not set."
    }
}
set stage     $::env(HDRM_STAGE)
set table     $::env(HDRM_SKEW_TABLE)
set spef      [expr {[info exists ::env(HDRM_SPEF)] ? $::env(HDRM_SPEF) : ""}]
set reference [expr {[info exists ::env(HDRM_SKEW_REFERENCE)] ? $::env(HDRM_SKEW_REFERENCE) : ""}]
set sdc       $::env(HDRM_ROOT)/constraints/func.sdc
foreach file [concat $::env(RESULTS_DIR)/$stage.odb $sdc $spef $reference] {
    if {![file readable $file]} {
        utl::error FLW 1002 "$file not found."
    }
}

# ----------------------------------------------------------------------------
# Liberty, database and parasitics
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
# read_liberty.tcl unsets a global named corner, so it is set again after it.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    if {[llength [get_lib_cells -quiet */$macro]] != 1} {
        utl::error FLW 1003 "No Liberty view of $macro at the $corner corner."
    }
}
read_db {*}[hier_options] $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

if {$spef ne ""} {
    set parasitics "SPEF $spef"
} elseif {[grt::have_routes]} {
    set parasitics "global route estimates"
} else {
    utl::error FLW 1004 "$stage.odb holds no global route and no SPEF is given."
}

proc annotate {spef} {
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -global_routing
    }
}

# As in the clock report, the SDC reads the annotated tree, and a set_load
# after read_spef is timed wrongly until the SPEF is read again.
annotate $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
annotate $spef
sta::find_timing

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------
# Every buffer, inverter and gate input on the tree from the clk port, and
# every sink. Dummy loads and antenna diodes time nothing and are left out.
proc arrival {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || abs($value) > 1e6} {
        utl::error FLW 1005 "[get_full_name $pin] has no clock arrival."
    }
    return $value
}

set block [ord::get_db_block]
set rows {}
set frontier [list [list [[$block findBTerm clk] getNet] clk 0.0]]
while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
        lassign $item net driver driver_late
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "*antenna*" $master]} continue
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                    set output $candidate
                }
            }
            set node [expr {[regexp {^sg13g2_(buf|inv)} $master] || [string match "*lgcp*" $master]}]
            if {$node && $output eq ""} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 1006 "Tree pin [$inst getName] is not in the timing graph."
            }
            set name [get_full_name $pin]
            set late [arrival $pin arrival_max_rise]
            lappend rows [list $name [expr {$node ? "node" : "sink"}] [string map {\\ ""} [$net getName]] \
                $driver $driver_late $late [arrival $pin arrival_min_rise]]
            if {$node} {
                set output_pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
                lappend next [list [$output getNet] [get_full_name $output_pin] \
                    [arrival $output_pin arrival_max_rise]]
            }
        }
    }
    set frontier $next
}

set out [open $table w]
puts $out "# stage $stage"
puts $out "# parasitics $parasitics"
puts $out [join {pin kind net driver driver_late late early} \t]
foreach row $rows {
    puts $out [join $row \t]
}
close $out
puts "Clock arrivals of [llength $rows] tree pins written to $table"

# ----------------------------------------------------------------------------
# Comparison with the reference stage
# ----------------------------------------------------------------------------
proc read_table {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set result {}
    set header {}
    foreach line [split $text \n] {
        if {$line eq "" || [string match "pin\t*" $line]} continue
        if {[regexp {^# (\S+) (.*)$} $line -> key value]} {
            dict set header $key $value
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 7} {
            utl::error FLW 1007 "Unreadable line in $path: '$line'."
        }
        dict set result [lindex $fields 0] [lrange $fields 1 end]
    }
    if {[dict size $result] == 0 || ![dict exists $header stage]} {
        utl::error FLW 1008 "$path holds no clock arrivals."
    }
    return [list $header $result]
}

proc sinks_of {pins} {
    set result {}
    dict for {pin fields} $pins {
        if {[lindex $fields 0] eq "sink"} { lappend result $pin }
    }
    return [lsort $result]
}

# A net's delay is its driver's cell delay and the largest wire delay to its
# loads. The driver's input is the tree pin of the same instance.
proc inputs_of {pins} {
    set result {}
    dict for {pin fields} $pins {
        if {[lindex $fields 0] eq "node"} {
            dict set result [file dirname $pin] $pin
        }
    }
    return $result
}

proc net_delays {pins} {
    set inputs [inputs_of $pins]
    set result {}
    dict for {pin fields} $pins {
        lassign $fields kind net driver driver_late late early
        set wire [expr {$late - $driver_late}]
        if {$driver eq "clk"} {
            set cell 0.0
        } else {
            set input [dict get $inputs [file dirname $driver]]
            set cell [expr {$driver_late - [lindex [dict get $pins $input] 4]}]
        }
        if {[dict exists $result $net]} {
            set wire [expr {max($wire, [lindex [dict get $result $net] 2])}]
        }
        dict set result $net [list $driver $cell $wire]
    }
    return $result
}

# Tree pins from the port to a sink
proc path_to {pins inputs sink} {
    set path {}
    set pin $sink
    while {1} {
        set path [linsert $path 0 $pin]
        set driver [lindex [dict get $pins $pin] 2]
        if {$driver eq "clk"} break
        set pin [dict get $inputs [file dirname $driver]]
    }
    return $path
}

proc spread {pins sinks column} {
    set values [lmap sink $sinks { lindex [dict get $pins $sink] $column }]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [lindex $sinks [lsearch -exact -real $values $low]] \
                [lindex $sinks [lsearch -exact -real $values $high]]]
}

proc mean {pins sinks column} {
    set sum 0.0
    foreach sink $sinks { set sum [expr {$sum + [lindex [dict get $pins $sink] $column]}] }
    return [expr {$sum / [llength $sinks]}]
}

if {$reference ne ""} {
    lassign [read_table $reference] before_header before
    lassign [read_table $table] after_header after

    set sinks [sinks_of $after]
    set before_sinks [sinks_of $before]
    if {$sinks ne $before_sinks} {
        set unmatched {}
        foreach sink [lsort -unique [concat $sinks $before_sinks]] {
            if {[lsearch -sorted -exact $sinks $sink] < 0 || [lsearch -sorted -exact $before_sinks $sink] < 0} {
                lappend unmatched $sink
            }
        }
        utl::error FLW 1009 "[llength $unmatched] sinks are timed at one stage only, first [lindex $unmatched 0]."
    }

    # Net delays and sinks behind each net
    set before_nets [net_delays $before]
    set after_nets  [net_delays $after]
    set after_inputs [inputs_of $after]
    set behind {}
    foreach sink $sinks {
        foreach pin [path_to $after $after_inputs $sink] { dict incr behind [lindex [dict get $after $pin] 1] }
    }

    # Report
    set before_stage [dict get $before_header stage]
    set report_name $::env(REPORTS_DIR)/hdrm_skew_${before_stage}_${stage}_$corner.rpt
    set report [open $report_name w]
    puts $report "# Generated by scripts/skew_compare.tcl"
    puts $report "# $before_stage ([dict get $before_header parasitics]) against $stage ($parasitics)"
    puts $report "# Mode func, $corner corner"

    lassign [spread $before $sinks 4] before_min before_max before_low before_high
    lassign [spread $after $sinks 4] after_min after_max after_low after_high
    lassign [spread $before $sinks 5] before_early_min before_early_max
    lassign [spread $after $sinks 5] after_early_min after_early_max
    set figures [list \
        "late min"        $before_min $after_min \
        "late max"        $before_max $after_max \
        "late mean"       [mean $before $sinks 4] [mean $after $sinks 4] \
        "early min"       $before_early_min $after_early_min \
        "early max"       $before_early_max $after_early_max \
        "skew, all sinks" [expr {$before_max - $before_min}] [expr {$after_max - $after_min}]]
    puts $report "\nClock clk, [llength $sinks] sinks, rise arrival (ns)"
    puts $report [format "%-20s %9s %9s %8s" figure $before_stage $stage change]
    foreach {label first second} $figures {
        puts $report [format "%-20s %9.3f %9.3f %+8.3f" $label $first $second [expr {$second - $first}]]
    }

    puts $report "\nEnd sinks, late arrival (ns)"
    puts $report [format "%-22s %9s %9s %8s  %s" end $before_stage $stage change sink]
    foreach {label sink} [list "earliest, $before_stage" $before_low "latest, $before_stage" $before_high \
                              "earliest, $stage" $after_low "latest, $stage" $after_high] {
        set first [lindex [dict get $before $sink] 4]
        set second [lindex [dict get $after $sink] 4]
        puts $report [format "%-22s %9.3f %9.3f %+8.3f  %s" $label $first $second [expr {$second - $first}] $sink]
    }

    set changes [lsort -real [lmap sink $sinks {
        expr {[lindex [dict get $after $sink] 4] - [lindex [dict get $before $sink] 4]}
    }]]
    set count [llength $changes]
    puts $report [format "\nLate arrival change (ns): min %+.3f, 10%% %+.3f, median %+.3f, 90%% %+.3f, max %+.3f" \
        [lindex $changes 0] [lindex $changes [expr {$count / 10}]] [lindex $changes [expr {$count / 2}]] \
        [lindex $changes [expr {9 * $count / 10}]] [lindex $changes end]]

    # Nets whose driver changed between the stages are listed apart
    set rows {}
    set changed {}
    dict for {net fields} $after_nets {
        lassign $fields driver cell wire
        if {![dict exists $before_nets $net] || [lindex [dict get $before_nets $net] 0] ne $driver} {
            lappend changed $net
            continue
        }
        lassign [dict get $before_nets $net] - before_cell before_wire
        set cell_change [expr {$cell - $before_cell}]
        set wire_change [expr {$wire - $before_wire}]
        lappend rows [list [expr {$cell_change + $wire_change}] $cell_change $wire_change \
            [expr {[dict exists $behind $net] ? [dict get $behind $net] : 0}] $net]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    puts $report "\nNets by added delay, driver cell and widest wire (ps)"
    puts $report [format "%8s %8s %8s %6s  %s" added cell wire sinks net]
    foreach row [concat [lrange $rows 0 9] [list {}] [lrange $rows end-9 end]] {
        if {$row eq ""} {
            puts $report "     ..."
            continue
        }
        lassign $row added cell wire count net
        puts $report [format "%+8.1f %+8.1f %+8.1f %6d  %s" [expr {1000 * $added}] [expr {1000 * $cell}] \
            [expr {1000 * $wire}] $count $net]
    }
    puts $report "Nets with a new driver or new at $stage: [llength $changed]"

    foreach {label sink} [list earliest $after_low latest $after_high] {
        puts $report "\nPath to the $label sink at $stage, $sink (ps)"
        puts $report [format "%-44s %9s %9s %9s %9s" net "cell $before_stage" $stage "wire $before_stage" $stage]
        foreach pin [path_to $after $after_inputs $sink] {
            lassign [dict get $after $pin] - net driver driver_late late
            if {![dict exists $before $pin] || [lindex [dict get $before $pin] 2] ne $driver} {
                puts $report [format "%-44s %9s" $net new]
                continue
            }
            lassign [dict get $before $pin] - - - first_driver_late first_late
            puts $report [format "%-44s %9.1f %9.1f %9.1f %9.1f" $net \
                [expr {1000 * [lindex [dict get $before_nets $net] 1]}] \
                [expr {1000 * [lindex [dict get $after_nets $net] 1]}] \
                [expr {1000 * ($first_late - $first_driver_late)}] [expr {1000 * ($late - $driver_late)}]]
        }
    }
    close $report
    puts [exec cat $report_name]
}
