# ============================================================================
# repair.tcl
# Repair on the routed database to the margins
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HDRM_FLOW)/setup.tcl
source $::env(HDRM_FLOW)/corners.tcl
set block [ord::get_db_block]

set setup_margin $::env(HDRM_REPAIR_SETUP_MARGIN)
set hold_margin  $::env(HDRM_REPAIR_HOLD_MARGIN)
set mend_margin  $::env(HDRM_REPAIR_MEND_MARGIN)

proc report_state {label} {
    puts "Repair $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Corner extraction
# ----------------------------------------------------------------------------
# Each routed state is extracted in a session of its own, since extraction
# drops the router's patches, with capacitance scaled per corner as
# sign-off scales it. Nets that a round changes lose their extraction and
# take the scaled placement estimate until they are routed.
proc extract_state {label} {
    set prefix $::env(RESULTS_DIR)/5_5_repair_$label
    orfs_write_db $prefix.odb
    set ::env(HDRM_EXTRACT_ODB) $prefix.odb
    set ::env(HDRM_EXTRACT_PREFIX) $prefix
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
        $::env(HDRM_ROOT)/eco/extract.tcl > $::env(LOG_DIR)/5_5_repair_extract_$label.log 2>@1
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
    file delete $prefix.odb
}

extract_state start
set ::clock_tree_built 1
foreach sdc $::env(HDRM_SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_5_repair_start_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_5_repair_start_fast.spef
est::set_parasitics_src placement
report_state "before repair"

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Cells of a round are those that are new, resized or moved against a
# snapshot taken at its start.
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
        if {[string match "decap_*" $name]} continue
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
# router keeps the rest. Decap goes back into the gaps first, so that the
# router lays Metal1 around it.
set rerouted [dict create]
proc route_round {names label} {
    source $::env(HDRM_FLOW)/decap.tcl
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
    utl::info FLW 1450 "Repair $label: [llength $names] cells changed, [dict size $nets] nets to route."

    source $::env(FASTROUTE_TCL)
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_5_repair_${label}_congestion.rpt
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_repair_${label}_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_5_repair_${label}_antennas.log
}

# ----------------------------------------------------------------------------
# Round 1: slew, setup and hold
# ----------------------------------------------------------------------------
remove_fillers
set start [snapshot]
set repair_start $start
detailed_placement

# Release 2.0 split clock buffers over the fanout limit here. From release
# 2.1 on the clock stage settles the tree, and the repair only sizes it.
# A tree driver whose loads read over the bound on the routed extraction
# takes a stronger size before the balance.
set tree_settled [expr {[info exists ::env(HDRM_TREE_SETTLED)] && $::env(HDRM_TREE_SETTLED)}]
if {$tree_settled} {
    source $::env(HDRM_FLOW)/clock_fanout_check.tcl
    set clock_slew_goal $::env(HDRM_REPAIR_CLOCK_SLEW)
    source $::env(HDRM_FLOW)/clock_slew.tcl
} else {
    source $::env(HDRM_FLOW)/clock_fanout.tcl
}
global_connect
source $::env(HDRM_FLOW)/clock_sizing.tcl

# Nets that round 1 buffers are estimated until routed, and in run release-5
# one came back 19% slower than its estimate, so slew keeps a wider margin
repair_design -slew_margin 25 -cap_margin 10 -match_cell_footprint -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -verbose

# Resized and new cells are legalised with every start cell locked. From then
# on all placed cells are locked, so that hold buffers move only themselves.
set changed [changed_since $start]
set unchanged {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed [$inst getName]] < 0} { lappend unchanged $inst }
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
route_round [changed_since $start] round1

# ----------------------------------------------------------------------------
# Mending on an extraction of the routed rounds
# ----------------------------------------------------------------------------
# A changed net carries the placement estimate until it is routed. Every
# endpoint still short of the mending margin on the extraction of a routed
# round gets a delay cell right at its pin, whose two short nets estimate
# closely, in the least delay that meets the margin.
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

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
                  -buffer_name repair_hold -net_name repair_hold_net]
    set previous ""
    foreach master $::delay_cells {
        replace_cell $cell $master
        if {[get_property $pin slack_max] < $::setup_margin && $previous ne ""} {
            replace_cell $cell $previous
            set master $previous
            break
        }
        if {[get_property $pin slack_min] >= $::mend_margin} break
        set previous $master
    }
    utl::info FLW 1452 [format "%s: %s, hold %.3f ns, setup %.3f ns." [get_full_name $pin] $master \
        [get_property $pin slack_min] [get_property $pin slack_max]]
}

# A routed round can lengthen a clock net whose cell it resized, so with a
# settled tree each round's extraction also sizes up any tree driver whose
# loads it reads over the mending bound.
set last_round [expr {[info exists ::env(HDRM_MEND_ROUNDS)] ? $::env(HDRM_MEND_ROUNDS) + 1 : 3}]
for {set round 2} {$round <= $last_round} {incr round} {
    # The routed round leaves nets marked for a new estimate, and the next
    # resizer edit stops on them (EST-0104). A fresh estimate clears the
    # marks, and the round's extraction then replaces it.
    estimate_parasitics -placement
    extract_state round[expr {$round - 1}]
    est::set_parasitics_src placement
    report_state "after round [expr {$round - 1}]"
    set pins [hold_short $mend_margin]
    set slow_data [sta::max_slew_violation_count]
    set slow_tree 0
    if {$tree_settled} {
        foreach inst [tree_drivers] {
            if {[load_slew $inst] > $::env(HDRM_MEND_CLOCK_SLEW)} { incr slow_tree }
        }
    }
    if {![llength $pins] && !$slow_tree && !$slow_data} break
    remove_fillers
    set before [snapshot]
    set locked {}

    # With this OpenROAD the first resizer edit after a routed round can stop
    # on nets still marked for estimation (EST-0104, run release-5). The
    # round is then given up before any cell has changed, and the fill and
    # sign-off judge the routed state as it stands.
    set status [catch {
        # A net that round 1 buffered can come back from its route over the
        # slew bound, so the round repairs slew on its extraction before hold.
        if {$slow_data} {
            utl::info FLW 1453 "Mending round $round: $slow_data pins over their slew limit."
            repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
            set changed [changed_since $before]
            set unchanged {}
            foreach inst [$block getInsts] {
                if {[lsearch -exact $changed [$inst getName]] < 0} { lappend unchanged $inst }
            }
            set locked [set_status $unchanged PLACED LOCKED]
            detailed_placement
            set_status $locked LOCKED PLACED
        }
        set locked [set_status [$block getInsts] PLACED LOCKED]
        foreach pin $pins {
            mend_pin $pin
        }
        if {$slow_tree} {
            set clock_slew_goal $::env(HDRM_MEND_CLOCK_SLEW)
            source $::env(HDRM_FLOW)/clock_slew.tcl
            foreach name $clock_slew_sized {
                [$block findInst $name] setPlacementStatus PLACED
            }
        }
    } message]
    if {$status} {
        if {![string match "*EST-0104*" $message] || [llength [changed_since $before]]} {
            error $message
        }
        set_status $locked LOCKED PLACED
        utl::warn FLW 1454 "Mending round $round given up before its first edit: $message"
        break
    }
    detailed_placement
    set_status $locked LOCKED PLACED
    check_placement -verbose
    route_round [changed_since $before] round$round
}

# ----------------------------------------------------------------------------
# Fill and record
# ----------------------------------------------------------------------------
# The detailed placer does not see the decap that decap.tcl put in after its
# last legalisation, so filler_placement would lay fill over it. Fill takes
# the remaining gaps by the same row walk instead, widest cell first.
set ::env(HDRM_DECAP_CELLS) [lsort -decreasing $::env(FILL_CELLS)]
set ::env(HDRM_DECAP_KEEP) 0
set ::env(HDRM_GAP_PREFIX) FILLER_
source $::env(HDRM_FLOW)/decap.tcl
check_placement -verbose

# Antenna diodes of the routed rounds load the tree too
if {$tree_settled} {
    source $::env(HDRM_FLOW)/clock_fanout_check.tcl
}

# The fill's row walk reuses the name start, so the count reads the copy.
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "FILLER*" $name] || [string match "decap_*" $name]} continue
    if {![dict exists $repair_start $name]} {
        incr added
    } elseif {[lindex [dict get $repair_start $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
utl::info FLW 1451 "Repair: $added cells added, $resized resized, [dict size $rerouted] nets routed again."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The final state's extraction serves the timing correlation
extract_state final
report_state "final"
foreach corner {slow fast} {
    file rename -force $::env(RESULTS_DIR)/5_5_repair_final_$corner.spef $::env(RESULTS_DIR)/5_5_repair_$corner.spef
}
