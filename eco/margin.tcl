# ============================================================================
# margin.tcl
# Timing-margin ECO on the released database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HDRM_BASE_RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------
# The flow SDC leaves scan enable and test mode free, so that func and shift
# paths are repaired together. Its port budgets are taken on the annotated
# tree, and a set_load is timed only after the SPEF is read again.
set spefs [dict create slow $::env(HDRM_SIGNOFF_SPEFS)/slow_1p08V_125C.spef \
                       fast $::env(HDRM_SIGNOFF_SPEFS)/fast_1p32V_m40C.spef]
proc annotate {} {
    dict for {corner spef} $::spefs {
        read_spef -corner $corner $spef
    }
}
annotate
set ::clock_tree_built 1
read_sdc $::env(HDRM_FLOW)/hdrm.sdc
set_propagated_clock [all_clocks]
annotate

# Nets that the ECO changes lose their extraction and take the placement
# estimate. Every other net keeps sign-off's parasitics.
est::set_parasitics_src placement

# Fill cells come out for the new cells and go back after routing. The
# placer's grid is set up once, with nothing to move.
remove_fillers
set start_masters [dict create]
set start_places [dict create]
set start_places_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [$inst getLocation]
    dict set start_places_masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Every buffer, inverter and clock gate on the tree from the clk port is a
# node, every other input on it a sink. Antenna diodes and dummy loads time
# nothing.
set tree_children [dict create]
set tree_sinks {}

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
tree_walk [[$block findBTerm clk] getNet] clk

proc late_arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        utl::error FLW 1100 "$name has no clock arrival."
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
set skew_goal $::env(HDRM_MARGIN_SKEW_GOAL)
set balanced [dict create]
set skip [dict create]
tree_arrivals
lassign [tree_skew] low high skew
utl::info FLW 1101 [format "Clock skew before balance %.3f ns (%.3f to %.3f)." $skew $low $high]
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
            lassign [tree_skew] all_low all_high
            if {$new_high > $high} break
            set chosen $master
            if {$new_low >= $low_bound} break
        }
        if {$chosen eq ""} {
            replace_cell [get_cells $inst_name] $original
            dict set skip $pin 1
        } else {
            replace_cell [get_cells $inst_name] $chosen
            dict set balanced $inst_name [list $original $chosen]
            dict set skip $pin 1
        }
        tree_arrivals
        lassign [dict get $::range $pin] new_low new_high
        utl::info FLW 1102 [format "Round %d: %s %s -> %s, subtree %.3f-%.3f now %.3f-%.3f ns." \
            $round $inst_name $original [expr {$chosen eq "" ? "unchanged" : $chosen}] \
            $pin_low $pin_high $new_low $new_high]
    }
}
lassign [tree_skew] low high skew
utl::info FLW 1103 [format "Clock skew after balance %.3f ns (%.3f to %.3f), %d nodes resized." \
    $skew $low $high [dict size $balanced]]

# ----------------------------------------------------------------------------
# Weak drivers
# ----------------------------------------------------------------------------
# The placement repair works only on violations, so a register at single
# strength can drive a long net at over 1 ns of slew on a path that meets
# timing by a small margin. Every register on a path short of the setup
# margin whose output slews beyond the bound takes the next stronger twin.
proc slow_slew {pin} {
    return [get_property [get_pins $pin] slew_max]
}

set slew_bound   $::env(HDRM_MARGIN_SLEW_BOUND)
set setup_margin $::env(HDRM_MARGIN_SETUP_MARGIN)
set hold_margin  $::env(HDRM_MARGIN_HOLD_MARGIN)

set clock_nets [dict create]
dict for {parent children} $tree_children {
    foreach child $children {
        dict set clock_nets [get_full_name [get_nets -of_objects [get_pins $child]]] 1
    }
}
set slow_nets 0
foreach net [get_nets -hierarchical *] {
    if {[dict exists $clock_nets [get_full_name $net]]} continue
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    if {[get_property $driver slew_max] > $slew_bound} { incr slow_nets }
}
utl::info FLW 1104 "$slow_nets data nets slew beyond $slew_bound ns at their driver."

set strengthened [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        if {![regexp {^(sg13g2_s?dfrbpq)_1$} $cell -> family]} continue
        if {[get_property $pin slew_max] <= $slew_bound} continue
        set name [get_full_name $inst]
        if {[dict exists $strengthened $name]} continue
        replace_cell $inst ${family}_2
        dict set strengthened $name [list $cell ${family}_2]
        utl::info FLW 1105 "$name $cell -> ${family}_2."
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
proc report_state {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_checks -path_delay min -group_path_count 5 -format end -digits 3
}

# Cells of a round are those that are new, resized or moved against a
# snapshot taken at its start
proc snapshot {} {
    set result [dict create]
    foreach inst [$::block getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $result
}

proc changed_since {before} {
    set result {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend result $name
        }
    }
    return $result
}

proc set_status {insts from to} {
    set changed {}
    foreach inst $insts {
        if {[$inst getPlacementStatus] eq $from} {
            $inst setPlacementStatus $to
            lappend changed $inst
        }
    }
    return $changed
}

# Only nets on the round's cells lose their wires. The global router skips
# every net that still has wires, so it routes just these, and the detailed
# router keeps the rest.
set rerouted [dict create]
proc route_round {names label} {
    set nets [dict create]
    foreach name $names {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set ::rerouted $name 1
    }
    utl::info FLW 1106 "ECO $label: [llength $names] cells changed, [dict size $nets] nets to route."

    source $::env(FASTROUTE_TCL)
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_margin_${label}_congestion.rpt
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_margin_${label}_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_margin_${label}_antennas.log
}

# ----------------------------------------------------------------------------
# Round 1 on sign-off's parasitics
# ----------------------------------------------------------------------------
report_state "before repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -verbose

# Resized cells are legalised with every other start cell locked. From then
# on all placed cells are locked, so that hold buffers and the final
# legalisation move only new cells.
set resized_names {}
dict for {name master} $start_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} { lappend resized_names $name }
}
set unchanged {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $resized_names [$inst getName]] < 0} { lappend unchanged $inst }
}
set locked [set_status $unchanged PLACED LOCKED]
detailed_placement
set_status $locked LOCKED PLACED
set locked [set_status [$block getInsts] PLACED LOCKED]

repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -match_cell_footprint -verbose
report_state "after repair"

detailed_placement
set_status $locked LOCKED PLACED
check_placement -verbose
route_round [changed_since $start_places_masters] round1

# ----------------------------------------------------------------------------
# Mending on an extraction of the routed rounds
# ----------------------------------------------------------------------------
# Changed nets carry the placement estimate until they are routed, which put
# a long net a third above its routed load, and the repair's buffers on such
# a net gave less hold than it counted. Each routed round is extracted in a
# session of its own, since extraction drops the router's patches. Every
# endpoint still short of the mending margin then gets a delay cell right at
# its pin, whose two short nets estimate closely, in the least delay that
# meets the margin.
set mend_margin $::env(HDRM_MARGIN_MEND_MARGIN)
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc extract_round {label} {
    set prefix $::env(RESULTS_DIR)/5_4_margin_$label
    orfs_write_db $prefix.odb
    set ::env(HDRM_EXTRACT_ODB) $prefix.odb
    set ::env(HDRM_EXTRACT_PREFIX) $prefix
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
        $::env(HDRM_ROOT)/eco/extract.tcl > $::env(LOG_DIR)/5_4_margin_extract_$label.log 2>@1
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
    report_state "after $label"
}

proc hold_short {margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] ne "input"} continue
        dict set pins [get_full_name $pin] $pin
    }
    return [dict values $pins]
}

proc mend_pin {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set cell [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $pin -location $location \
                  -buffer_name margin_hold -net_name margin_hold_net]
    set previous ""
    foreach master $::delay_cells {
        replace_cell $cell $master
        set setup [get_property $pin slack_max]
        if {$setup < $::setup_margin && $previous ne ""} {
            replace_cell $cell $previous
            set master $previous
            break
        }
        set hold [get_property $pin slack_min]
        if {$hold >= $::mend_margin} break
        set previous $master
    }
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    utl::info FLW 1108 [format "%s: %s, hold %.3f ns, setup %.3f ns." [get_full_name $pin] $master $hold $setup]
}

for {set round 2} {$round <= 3} {incr round} {
    extract_round round[expr {$round - 1}]
    set pins [hold_short $mend_margin]
    if {![llength $pins]} break
    set before [snapshot]
    set locked [set_status [$block getInsts] PLACED LOCKED]
    foreach pin $pins {
        mend_pin $pin
    }
    report_state "after mending"
    detailed_placement
    set_status $locked LOCKED PLACED
    check_placement -verbose
    route_round [changed_since $before] round$round
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "FILLER*" $name]} continue
    if {![dict exists $start_masters $name]} {
        lappend added $name
        continue
    }
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[dict get $start_places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed {}
dict for {name master} $start_masters {
    if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
utl::info FLW 1107 "ECO: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
    [llength $removed] removed, [dict size $rerouted] nets routed again."

set record [open $::env(REPORTS_DIR)/5_4_margin_changes.txt w]
puts $record "# Changes of the margin ECO against the start database, written by eco/margin.tcl"
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    foreach name [lsort $names] {
        set inst [$block findInst $name]
        set master [expr {$inst eq "NULL" ? [dict get $start_masters $name] : [[$inst getMaster] getName]}]
        puts $record "$kind\t$name\t$master"
    }
}
foreach name [lsort [dict keys $rerouted]] {
    puts $record "rerouted\t$name"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
