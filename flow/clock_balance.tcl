# ============================================================================
# clock_balance.tcl
# Delay padding of early clock branches
# ============================================================================

# The tree builder balances each tap net and each gated net on its own. A
# register or SRAM that hangs on a tap without a gate arrives a gate and a
# gate's subtree earlier than the rest, and a small bank arrives earlier than
# a large one. Such branches get a chain of clock buffers at their root until
# they reach the branch latency that most banks have.
set padding_cell  $::env(HDRM_PAD_CELL)
set stage_delay   $::env(HDRM_PAD_STAGE_DELAY)
set tolerance     $::env(HDRM_PAD_TOLERANCE)

# The gate that a sink's clock passes, or the sink's own driver net for an
# ungated sink
proc branch_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return [list net $net] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} { return [list gate $inst] }
        if {[string match "clk_tap_*" [$net getName]] || ![regexp {^sg13g2_(buf|inv)} $master]} {
            return [list net [$iterm getNet]]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc branch_latencies {} {
    sta::find_timing
    set branches {}
    set sinks [sta::all_registers -clock_pins]
    foreach pin [get_pins -hierarchical */u_macro/A_CLK] { lappend sinks $pin }
    foreach pin $sinks {
        set cell [get_full_name [get_lib_cells -of_objects [$pin instance]]]
        if {[string match "*lgcp*" $cell]} continue
        set arrival [get_property $pin arrival_max_rise]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [branch_root $iterm] kind object
        if {$kind eq "gate"} {
            dict lappend branches "gate [$object getName]" $arrival
        } else {
            dict lappend branches "net [$object getName]" [list $arrival $pin]
        }
    }
    return $branches
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / [llength $values]}]
}

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
# The latency that nine banks in ten reach or exceed is the target, so that
# a few late banks do not pull the rest up. Latencies come from a global
# route, because placement estimates miss the detours of long branches and
# would pad short chains too little.
source $::env(FASTROUTE_TCL)
global_route
estimate_parasitics -global_routing
set branches [branch_latencies]
set gate_means {}
dict for {key values} $branches {
    if {[lindex $key 0] eq "gate"} { lappend gate_means [mean $values] }
}
set gate_means [lsort -real $gate_means]
set target [lindex $gate_means [expr {[llength $gate_means] / 10}]]
utl::info FLW 950 [format "Clock balance: %d gated branches, target latency %.3f ns." \
    [llength $gate_means] $target]

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# One round only: a second global route on top of the first reads congestion
# that is not there (GRT-0116). With route parasitics in use the resizer would
# route and legalise again after every insertion, so placement estimates
# serve while inserting.
estimate_parasitics -placement
set inserted 0
dict for {key values} $branches {
    lassign $key kind name
    if {$kind eq "gate"} {
        # Behind the gate, so that the chain stops with its bank in blanking
        set latency [mean $values]
        set gated [get_nets -of_objects [get_pins $name/GCLK]]
        set pins [get_pins -of_objects $gated -filter "direction==input"]
    } else {
        set latency [mean [lmap value $values { lindex $value 0 }]]
        set pins [lmap value $values { lindex $value 1 }]
    }
    if {$target - $latency <= $tolerance} continue
    set stages [expr {int(floor(($target - $latency - $tolerance) / $stage_delay)) + 1}]
    set anchor [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
    lassign [$anchor getLocation] x y

    # The resizer prefixes the hierarchy and suffixes a number to the names
    # given, so each new buffer is taken from its return value. The stage at
    # the sinks drives them: an SRAM clock pin needs buf_16, a few register
    # or buffer pins the load cell. The stages ahead drive one buffer each.
    set load_cell $::env(HDRM_PAD_LOAD_CELL)
    foreach pin $pins {
        if {[string match "*/A_CLK" [get_full_name $pin]]} { set load_cell sg13g2_buf_16 }
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        set cell [expr {$stage == 0 ? $load_cell : $padding_cell}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
            -location [list [hdrm_um $x] [hdrm_um $y]] \
            -buffer_name clk_pad -net_name clk_pad_net]
        if {[catch {$buffer getName} buffer_name]} {
            set buffer_name [get_full_name $buffer]
        }
        set pins [get_pins $buffer_name/A]
        if {[llength $pins] != 1} {
            utl::error FLW 952 "Padding buffer $buffer_name has no input pin."
        }
        incr inserted
    }
}
utl::info FLW 951 "Clock balance: $inserted padding buffers."
