# ============================================================================
# handoff_lef_check.tcl
# Hand-off abstract LEF read back with the kit
# ============================================================================

set folder $::env(HANDOFF)
set lefs   $::env(HANDOFF_KIT_LEFS)
set die    $::env(HANDOFF_DIE)

proc fail {message} {
    puts "handoff-check FAIL: hdrm.lef: $message"
    exit 1
}

foreach file [concat $lefs [list $folder/hdrm.lef $folder/hdrm.v]] {
    if {![file readable $file]} { fail "$file not found" }
}

# ----------------------------------------------------------------------------
# Read with the kit
# ----------------------------------------------------------------------------
utl::redirectStringBegin
set status [catch {
    foreach lef $lefs { read_lef $lef }
    read_lef $folder/hdrm.lef
} result]
set text [utl::redirectStringEnd]
if {$status} { fail $result }
set messages [lsearch -all -inline -regexp [split $text \n] {\[(WARNING|ERROR|CRITICAL)}]
if {[llength $messages]} { fail "read_lef: [join $messages {; }]" }

set master [[ord::get_db] findMaster hdrm]
if {$master eq "NULL"} { fail "no macro hdrm" }

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
lassign $die die_width die_height
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail "macro hdrm is $width x $height um, the die $die_width x $die_height um"
}

# ----------------------------------------------------------------------------
# Ports against the netlist
# ----------------------------------------------------------------------------
set netlist {}
set input [open $folder/hdrm.v]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set netlist $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set netlist "$name\[$bit\]" $direction
            }
        }
    }
}
close $input
if {![dict size $netlist]} { fail "no port found in hdrm.v" }

set abstract {}
set supplies {}
foreach terminal [$master getMTerms] {
    set name [$terminal getName]
    if {[$terminal getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    dict set abstract $name [string tolower [$terminal getIoType]]
}

set differences {}
dict for {name direction} $netlist {
    if {![dict exists $abstract $name]} {
        lappend differences "$name missing"
    } elseif {[dict get $abstract $name] ne $direction} {
        lappend differences "$name [dict get $abstract $name], netlist $direction"
    }
}
dict for {name direction} $abstract {
    if {![dict exists $netlist $name]} { lappend differences "$name not in the netlist" }
}
if {[llength $differences]} {
    fail "[llength $differences] port differences: [join [lrange $differences 0 4] {; }]"
}
if {![llength $supplies]} { fail "macro hdrm has no supply pin" }

puts [format "handoff-check: hdrm.lef: %.2f x %.2f um, %d signal pins as hdrm.v, supplies %s" \
    $width $height [dict size $abstract] [join $supplies {, }]]
