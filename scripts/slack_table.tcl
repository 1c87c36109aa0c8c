# ============================================================================
# slack_table.tcl
# Setup or hold slack of every endpoint on one extraction
# ============================================================================

# One corner, one mode and one extraction per session (make CORNERS=slow),
# so that clock latencies are not mixed between corners.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 1300 "Load exactly one corner, not '$corner'."
}

# Parasitics from a SPEF, or estimated on the global routes of the database
# (HDRM_SLACK_PARASITICS=global_route)
set source spef
if {[info exists ::env(HDRM_SLACK_PARASITICS)] && $::env(HDRM_SLACK_PARASITICS) ne ""} {
    set source $::env(HDRM_SLACK_PARASITICS)
}
if {$source ni {spef global_route}} {
    utl::error FLW 1320 "Parasitics '$source' are neither spef nor global_route."
}
foreach name {HDRM_SLACK_ODB HDRM_SLACK_SPEF HDRM_SLACK_SDC HDRM_SLACK_CHECK HDRM_SLACK_VIEW HDRM_SLACK_TABLE} {
    if {$name eq "HDRM_SLACK_SPEF" && $source ne "spef"} continue
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1301 "$name is not set."
    }
}
set odb   $::env(HDRM_SLACK_ODB)
set spef  {}
if {$source eq "spef"} {
    set spef $::env(HDRM_SLACK_SPEF)
}
set check $::env(HDRM_SLACK_CHECK)
set view  $::env(HDRM_SLACK_VIEW)
set table $::env(HDRM_SLACK_TABLE)
set sdcs  {}
foreach sdc $::env(HDRM_SLACK_SDC) {
    lappend sdcs [file join $::env(HDRM_ROOT) $sdc]
}
switch $check {
    setup   { set path_delay max }
    hold    { set path_delay min }
    default { utl::error FLW 1302 "Check '$check' is neither setup nor hold." }
}
set inputs [list $odb]
if {$source eq "spef"} {
    lappend inputs $spef
}
foreach file [concat $inputs $sdcs] {
    if {![file readable $file]} {
        utl::error FLW 1303 "$file not found."
    }
}

# ----------------------------------------------------------------------------
# Liberty and database
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
# read_liberty.tcl unsets a global named corner, so it is set again after it.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    if {[llength [get_lib_cells -quiet */$macro]] != 1} {
        utl::error FLW 1304 "No Liberty view of $macro at the $corner corner."
    }
}

read_db {*}[hier_options] $odb
set block [ord::get_db_block]

# A SPEF of another design leaves most nets bare with warnings only, so its
# header is compared with the block first.
if {$source eq "spef"} {
    set handle [open $spef]
    set header [read $handle 2000]
    close $handle
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design]} {
        utl::error FLW 1305 "$spef has no *DESIGN line."
    }
    if {$design ne [$block getName]} {
        utl::error FLW 1306 "$spef is an extraction of $design, the database holds [$block getName]."
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Sign-off's order: parasitics, the SDC with propagated clocks, then the
# parasitics again, because a set_load that follows read_spef is timed
# wrongly until the SPEF is read again.
if {$source eq "spef"} {
    read_spef $spef
    set parasitics $spef
} else {
    # Wire values of the global-route stage at this corner. flow/corners.tcl
    # sets both corners and cannot be sourced with one loaded, so its
    # scaling of the platform's values is repeated here for this corner.
    set scale_name HDRM_CAP_SCALE_[string toupper $corner]
    if {![info exists ::env($scale_name)] || ![string is double -strict $::env($scale_name)]} {
        utl::error FLW 1321 "$scale_name is not set."
    }
    set scale $::env($scale_name)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
    set platform_rc [read $handle]
    close $handle
    set scaled 0
    foreach line [split $platform_rc \n] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
            set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
            incr scaled
        } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
            set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $scale}]
            incr scaled
        }
    }
    if {$scaled < 7} {
        utl::error FLW 1322 "Only $scaled wire values found in the platform's setRC.tcl."
    }
    set parasitics "global routes of $odb, wire capacitance x$scale"
}
set ::clock_tree_built 1
foreach sdc $sdcs {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {$source eq "spef"} {
    read_spef $spef
} else {
    # The stage's database keeps its global routes as guides, and the
    # estimate on them gives the stage's own worst slack. The routes of
    # route.guide (read_guides) and a fresh global_route both give another.
    if {![grt::have_routes]} {
        utl::error FLW 1323 "$odb holds no global routes."
    }
    estimate_parasitics -global_routing
}
sta::find_timing

# Drivers without a load (clkload outputs, unused SRAM outputs, open spare
# outputs) carry no parasitics and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sections 0
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ } $line]} {
        incr sections
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [llength [sta::net_load_pins [get_nets -quiet -of_objects $pin]]] > 0} {
        lappend unannotated $name
    }
}
if {$sections != 2} {
    utl::error FLW 1307 "Unreadable parasitic annotation report."
}
if {[llength $unannotated] > 0} {
    utl::error FLW 1308 "[llength $unannotated] loaded drivers have no parasitics in $parasitics,\
        first [lindex $unannotated 0]."
}

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------
# The worst path of every endpoint in every path group. An endpoint that
# several groups reach keeps its worst slack.
set slacks {}
foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 10000000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {[dict exists $slacks $name] && [lindex [dict get $slacks $name] 0] <= $slack} continue
    if {[$pin is_top_level_port]} {
        set kind port
    } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        set kind macro
    } else {
        set kind cell
    }
    dict set slacks $name [list $slack $kind [$path check_role] \
        [get_full_name [get_property $path startpoint]]]
}
set mode [file rootname [file tail [lindex $sdcs 0]]]
if {[dict size $slacks] == 0} {
    utl::error FLW 1309 "No $check check in mode $mode at the $corner corner."
}

set worst 1e9
set total 0.0
set failing 0
dict for {name entry} $slacks {
    set slack [lindex $entry 0]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
    }
}

file mkdir [file dirname $table]
set output [open $table w]
puts $output "# Generated by scripts/slack_table.tcl"
puts $output "# view $view"
puts $output "# database $odb"
puts $output "# parasitics $parasitics"
puts $output "# check $check"
puts $output "# mode $mode ([join $::env(HDRM_SLACK_SDC) {, }]), $corner corner"
puts $output [format "# worst %.6f tns %.6f failing %d endpoints %d" $worst $total $failing [dict size $slacks]]
puts $output [join {slack kind role endpoint startpoint} \t]
foreach item [lsort -real -index 1 [lmap {name entry} $slacks {list $name {*}$entry}]] {
    lassign $item name slack kind role start
    puts $output [join [list [format %.6f $slack] $kind $role $name $start] \t]
}
close $output

puts [format "%s %-8s %-6s %-5s WNS %8.3f ns  TNS %8.3f ns  failing %4d of %6d endpoints" \
    [string toupper $check] $view $mode $corner $worst $total $failing [dict size $slacks]]
