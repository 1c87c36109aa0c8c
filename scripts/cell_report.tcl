# ============================================================================
# cell_report.tcl
# Cell count and area of one database by kind
# ============================================================================

proc fail {message} {
    puts "CELL-REPORT FAIL: $message"
    exit 1
}

foreach name {HDRM_CELL_ODB HDRM_CELL_TABLE HDRM_CELL_CLOCKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb   $::env(HDRM_CELL_ODB)
set table $::env(HDRM_CELL_TABLE)
if {![file readable $odb]} {
    fail "$odb not found"
}
if {[catch {read_db $odb} message] || [ord::get_db_block] eq "NULL"} {
    fail "$odb is not a readable database ($message)"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc buffer_or_inverter {name} {
    return [regexp {^sg13g2_(buf|inv)_\d+$} $name]
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# Nets the tree marks as clock, and every net reached from a clock port
# through buffers, inverters and the clock pin of a clock gate. The placed
# database has no tree yet, so the trace finds its clock nets.
set clock_nets [dict create]
set queue {}
foreach port $::env(HDRM_CELL_CLOCKS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port not found or not connected"
    }
    lappend queue [$bterm getNet]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend queue $net }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getId]]} continue
    dict set clock_nets [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set gate [expr {[regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
        if {![buffer_or_inverter $master] && !$gate} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_nets [[$iterm getNet] getId]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
set logic {^sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|nand2b?|nand3b?|nand4|nor2b?|nor3|nor4|o21ai|or[234]|xor2|xnor2|mux[24]|inv|ebufn|einvn)_\d+$}

proc kind {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    set leaf   [lindex [split [$inst getName] /] end]
    if {[string match spare_* $leaf]} {
        return [expr {[string match sg13g2_tie* $name] ? "spare tie cells" : "spare cells"}]
    }
    if {$type eq "BLOCK"} { return macros }
    if {[string match sg13g2_decap* $name]} { return decap }
    if {[string match sg13g2_fill* $name] || $type eq "CORE_SPACER"} { return fill }
    if {[string match sg13g2_antenna* $name] || $type eq "CORE_ANTENNACELL"} { return "antenna diodes" }
    if {$type eq "CORE_WELLTAP"} { return taps }
    if {[string match sg13g2_tie* $name]} { return "tie cells" }
    if {[regexp {^sg13g2_s?lgcp_} $name]} { return "clock gates" }
    if {[$master isSequential]} { return "registers $name" }
    if {[buffer_or_inverter $name] && [on_clock_net $inst]} { return "clock tree buffers and inverters" }
    if {[regexp {^(input|output)\d+$} $leaf] && [string match sg13g2_buf_* $name]} { return "port buffers" }
    if {[string match sg13g2_dlygate* $name]} { return "hold delay cells" }
    if {[string match sg13g2_buf_* $name]} { return "other buffers" }
    if {[regexp $::logic $name]} { return "logic gates" }
    return ""
}

set counts  [dict create]
set areas   [dict create]
set unknown [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind $inst]
    if {$kind eq ""} {
        dict lappend unknown [$master getName] [$inst getName]
        continue
    }
    if {![dict exists $areas $kind]} { dict set areas $kind 0.0 }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
if {[dict size $unknown]} {
    dict for {name insts} $unknown {
        puts "CELL-REPORT FAIL: [llength $insts] cells of unknown kind $name, first [lindex $insts 0]"
    }
    exit 1
}
if {[dict size $counts] == 0} {
    fail "$odb holds no cells"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set order {}
foreach kind [lsort [dict keys $counts]] {
    if {[string match "registers *" $kind]} { lappend order $kind }
}
lappend order "clock gates" "clock tree buffers and inverters" "port buffers" "hold delay cells" "other buffers" \
    "logic gates" "tie cells" "spare cells" "spare tie cells" decap fill "antenna diodes" taps macros

set rows {}
set total_count 0
set total_area  0.0
set cell_count  0
set cell_area   0.0
foreach kind $order {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set area  [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
    lappend rows [list $kind $count $area]
    if {$kind in {decap fill}} continue
    incr total_count $count
    set total_area [expr {$total_area + $area}]
    if {$kind ne "macros"} {
        incr cell_count $count
        set cell_area [expr {$cell_area + $area}]
    }
}
lappend rows [list "standard cells without fill and decap" $cell_count $cell_area]
lappend rows [list "total without fill and decap" $total_count $total_area]

puts "Cells of $odb by kind"
puts ""
puts [format "%-42s %8s %14s" kind cells area_um2]
foreach row $rows {
    lassign $row kind count area
    if {[string match "standard cells*" $kind]} { puts "" }
    puts [format "%-42s %8d %14.1f" $kind $count $area]
}

file mkdir [file dirname $table]
set output [open $table w]
puts $output "# Generated by scripts/cell_report.tcl"
puts $output "# database $odb"
puts $output [join {kind cells area_um2} \t]
foreach row $rows {
    lassign $row kind count area
    puts $output [join [list $kind $count [format %.2f $area]] \t]
}
close $output
puts ""
puts "CELL-REPORT: [llength $rows] rows in $table"
