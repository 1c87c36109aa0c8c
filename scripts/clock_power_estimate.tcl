# ============================================================================
# clock_power_estimate.tcl
# Clock power of a placed or clocked database on release 2.0's activity
# ============================================================================

# openroad -exit with HDRM_POWER_ODB (database), HDRM_POWER_CORNER (typ or
# slow), HDRM_POWER_ACTIVITY (a sign-off power run's activity file) and
# HDRM_POWER_OUT (folder). Writes OUT/power/instances.tsv and
# OUT/power/clocks.log in the layout of a sign-off power run, so that
# clock_power_split.py reads both alike. Wires are placement estimates at the
# corner's scale. Pins that release 2.0 did not have, the new tree's among
# them, take the activity of the first annotated sink below them.
set corner   $::env(HDRM_POWER_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners  {typ {typ_1p20V_25C 1.0} slow {slow_1p08V_125C 1.12}}
if {![dict exists $corners $corner]} {
    puts "Error: unknown corner $corner"
    exit 1
}
lassign [dict get $corners $corner] library scale

read_liberty $platform/lib/sg13g2_stdcell_$library.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(HDRM_KIT)/${macro}_$library.lib
}
read_db $::env(HDRM_POWER_ODB)

# Platform wire values with the corner's capacitance scale
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
        set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
        set_wire_rc -$kind -resistance $res -capacitance [expr {$cap * $scale}]
    }
}
close $handle

set ::clock_tree_built 1
read_sdc $::env(HDRM_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $::env(HDRM_POWER_ACTIVITY)

# ----------------------------------------------------------------------------
# Tree pins without an annotation
# ----------------------------------------------------------------------------
proc key {pin} { string map {\\ {} / .} [get_full_name $pin] }

proc output_pin {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        if {[get_nets -quiet -of_objects $pin] ne ""} { return $pin }
    }
    return ""
}

# Activity of the first annotated sink below a net
proc sink_activity {net} {
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {[info exists ::so::activity([key $pin])]} { return $::so::activity([key $pin]) }
    }
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set output [output_pin [$pin instance]]
        if {$output eq ""} continue
        set found [sink_activity [get_nets -of_objects $output]]
        if {$found ne ""} { return $found }
    }
    return ""
}

set filled 0
set frontier [list [get_nets clk]]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set inst [$pin instance]
            set cell [get_property $inst ref_name]
            if {![regexp {^sg13g2_(buf|inv)_\d+$} $cell] && ![string match "*lgcp*" $cell]} continue
            if {[string match "*lgcp*" $cell] && [get_property $pin lib_pin_name] ne "CLK"} continue
            set output [output_pin $inst]
            if {$output eq ""} continue
            set out_net [get_nets -of_objects $output]
            foreach tree_pin [list $pin $output] {
                if {[info exists ::so::activity([key $tree_pin])]} continue
                set activity [sink_activity [expr {$tree_pin eq $pin ? $net : $out_net}]]
                if {$activity eq ""} continue
                sta::set_power_pin_activity $tree_pin {*}$activity
                incr filled
            }
            lappend next $out_net
        }
    }
    set frontier $next
}
puts "Tree pins given a sink's activity: $filled"

# ----------------------------------------------------------------------------
# Instance power and the clock group
# ----------------------------------------------------------------------------
file mkdir $::env(HDRM_POWER_OUT)/power
set table [open $::env(HDRM_POWER_OUT)/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
set groups [open $::env(HDRM_POWER_OUT)/power/clocks.log w]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        puts $groups "GROUP clock [string map {\\ {}} [get_full_name [$pin instance]]]"
    }
}
close $groups
puts "Clock power estimate written to $::env(HDRM_POWER_OUT)/power."
