# ============================================================================
# checks.tcl
# Placed-design checks: constraints, macros and supplies
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HDRM_FLOW)/setup.tcl

# One session for each SDC, because a constraint set cannot be unloaded
set sdc $::env(HDRM_CHECK_SDC)
set failures 0
proc fail {message} {
    global failures
    utl::warn FLW 940 $message
    incr failures
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every name the SDC gives is looked up on the placed netlist. The flow's own
# SDC leaves scan_en free, so the clock gates' SCE pins have no budget there;
# endpoints are judged with the mode SDCs.
set ::clock_tree_built 0
sta::redirect_string_begin
read_sdc $::env(HDRM_ROOT)/$sdc
if {$sdc ne "flow/hdrm.sdc"} {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set text [sta::redirect_string_end]
puts $text

foreach line [split $text \n] {
    if {[regexp {not found|no valid objects} $line]} {
        fail "$sdc: constraint matches nothing: $line"
    }
    if {[regexp {There (is|are) ([0-9]+) (unconstrained endpoints?|unclocked|.*loop)} $line -> verb count what]} {
        fail "$sdc: $count $what"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "$name has orientation [$inst getOrient]; only R0 and MX keep its supply pins upright"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 6} {
    fail "[llength $macros] macros placed, expected 6"
}

sta::redirect_string_begin
set illegal [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
if {$illegal} {
    fail "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    fail "[llength $open] supply pins without a net, e.g. [lrange $open 0 3]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures} {
    utl::error FLW 941 "$failures check(s) failed with $sdc."
}
utl::info FLW 942 "All checks passed with $sdc."
