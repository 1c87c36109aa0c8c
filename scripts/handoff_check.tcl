# ============================================================================
# handoff_check.tcl
# Hand-off netlist, SPEF and SDC read back, one mode and corner
# ============================================================================

set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set folder  $::env(HANDOFF)

proc fail {message} {
    puts "handoff-check FAIL: $::mode $::corner: $message"
    exit 1
}

# Messages of a step, as the timer prints them
proc quiet {step script} {
    sta::redirect_string_begin
    set status [catch { uplevel 1 $script } result]
    set text [sta::redirect_string_end]
    if {$status} { fail "$step: $result" }
    return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

foreach file [list hdrm.v hdrm_$corner.spef hdrm_${mode}_$corner.sdc] {
    if {![file readable $folder/$file]} { fail "$file not found in $folder" }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set messages [quiet link {
    foreach liberty $::env(HANDOFF_LIBERTY) { read_liberty $liberty }
    read_verilog $folder/hdrm.v
    link_design hdrm
}]
if {[llength $messages]} { fail "link: [join $messages {; }]" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set messages [quiet read_spef { read_spef $folder/hdrm_$corner.spef }]
if {[llength $messages]} { fail "read_spef: [lindex $messages 0] ([llength $messages] in all)" }

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} { fail "report_parasitic_annotation not understood" }

# An unannotated driver passes only where its net reaches nothing else, such
# as a dummy clock load or an unused SRAM output. A partially annotated one
# never passes.
set section ""
set open 0
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} continue
    if {[string trim $line] eq ""} continue
    if {$section eq "partially unannotated"} { fail "net of [string trim $line] partially annotated" }
    if {$section ne "unannotated"} { fail "unexpected line '$line' in the annotation report" }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { fail "unannotated driver $name is no pin of an instance" }
    set net [$pin net]
    incr open
    if {$net eq "NULL"} continue
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
        fail "net [get_full_name $net] of driver $name has loads but no parasitics"
    }
}
puts "handoff-check: $mode $corner: parasitics on every loaded net, $open unloaded drivers"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every message of the SDC read fails the check. None has proved harmless.
set messages [quiet read_sdc { read_sdc $folder/hdrm_${mode}_$corner.sdc }]
if {[llength $messages]} { fail "read_sdc: [lindex $messages 0] ([llength $messages] in all)" }

# ----------------------------------------------------------------------------
# Slack table
# ----------------------------------------------------------------------------
# One row per endpoint in the columns of sign-off's table: slack, max or min,
# check role, endpoint is a port, slack in ns, endpoint, startpoint.
proc name {object} { if {$object ni {NULL {}}} { get_full_name $object } }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

set table [open $::env(HANDOFF_TABLE) w]
foreach port [all_inputs] { puts $table "port\t[get_full_name $port]\tinput" }
foreach port [all_outputs] { puts $table "port\t[get_full_name $port]\toutput" }
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        puts $table [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] [ns [$end slack]] \
            [name [$end pin]] [name [get_property $end startpoint]]] \t]
    }
    puts $table "worst\t$side\t[ns [sta::worst_slack_cmd $side]]"
}
puts $table end
close $table
puts "handoff-check: $mode $corner: read back, slacks in $::env(HANDOFF_TABLE)"
