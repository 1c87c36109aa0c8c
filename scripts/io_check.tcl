# ============================================================================
# io_check.tcl
# Interface registers and output drivers at their pins
# ============================================================================

proc fail {message} {
    puts "IO-CHECK FAIL: $message"
    exit 1
}

foreach name {HDRM_IO_ODB HDRM_IO_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb   $::env(HDRM_IO_ODB)
set limit $::env(HDRM_IO_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
    fail "limit '$limit' is not a distance in um"
}
if {![file readable $odb]} {
    fail "$odb not found"
}
if {[catch {read_db $odb} message] || [ord::get_db_block] eq "NULL"} {
    fail "$odb is not a readable database ($message)"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} { return macro }
    if {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $name]} { return diode }
    if {[string match sg13g2_slgcp* $name] || [string match sg13g2_lgcp* $name]} { return "clock gate" }
    if {[$master isSequential]} { return register }
    if {[string match sg13g2_tie* $name]} { return tie }
    if {[string match sg13g2_dlygate* $name]} { return "hold delay" }
    if {[regexp {^(input|output)\d+$} [$inst getName]]} { return "port buffer" }
    if {[string match sg13g2_buf_* $name]} { return buffer }
    if {[string match sg13g2_inv_* $name]} { return inverter }
    return logic
}

proc endpoint {kind} {
    return [expr {$kind in {register "clock gate" macro}}]
}

proc signal {iterm} {
    return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# Forward from an input port's net to the first sequential cells, through
# any combinational cell. Each entry is {inst kind}.
proc forward {net} {
    set path {}
    set diodes {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![signal $iterm] || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set kind [kind $inst]
            if {$kind eq "diode"} {
                lappend diodes $inst
                continue
            }
            lappend path [list $inst $kind]
            if {[endpoint $kind]} continue
            foreach output [$inst getITerms] {
                if {[signal $output] && [$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $path $diodes]
}

# Backward from an output port's net to the sequential cells that launch it
proc backward {net} {
    set path {}
    set diodes {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![signal $iterm]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            set kind [kind $inst]
            if {$kind eq "diode"} {
                dict set seen [$inst getName] 1
                lappend diodes $inst
                continue
            }
            if {![$iterm isOutputSignal]} continue
            dict set seen [$inst getName] 1
            lappend path [list $inst $kind]
            if {[endpoint $kind]} continue
            foreach input [$inst getITerms] {
                if {[signal $input] && [$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [list $path $diodes]
}

proc pin_centre {bterm} {
    if {[llength [$bterm getBPins]] == 0} {
        return {}
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set failures {}
set rows {}
set diode_rows {}
set ports 0
set worst {0.0 - -}
set weak {}

foreach bterm [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
    lassign $bterm port bterm
    if {[string match in_* $port]} {
        set direction in
    } elseif {[string match out_* $port]} {
        set direction out
    } else {
        continue
    }
    incr ports

    set net [$bterm getNet]
    set centre [pin_centre $bterm]
    if {$centre eq ""} {
        lappend failures "$port has no pin shape"
        continue
    }
    if {$net eq "NULL"} {
        lappend failures "$port is not connected"
        continue
    }
    if {$direction eq "in"} {
        lassign [forward $net] path diodes
    } else {
        lassign [backward $net] path diodes
    }

    set registers 0
    foreach entry $path {
        lassign $entry inst kind
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend failures "[$inst getName] on the path of $port is not placed"
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / $dbu}]
        lappend rows [list $port [$inst getName] [[$inst getMaster] getName] $kind $distance]
        if {[endpoint $kind]} { incr registers }
        if {$distance > [lindex $worst 0]} { set worst [list $distance $port [$inst getName]] }
        if {$distance > $limit} {
            lappend failures [format "%s %s %s (%s) %.1f um from the pin" $port $kind [$inst getName] \
                [[$inst getMaster] getName] $distance]
        }
    }
    foreach inst $diodes {
        lappend diode_rows [list $port [$inst getName] [[$inst getMaster] getName]]
    }
    if {$registers == 0} {
        lappend failures "$port reaches no register"
    }

    # Output driver
    if {$direction eq "out"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[signal $iterm] && [$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            lappend failures "$port has no driving cell"
            continue
        }
        set master [[$driver getMaster] getName]
        set strength 0
        regexp {_(\d+)$} $master -> strength
        set kind [kind $driver]
        if {!([string match sg13g2_buf_* $master] || ($kind eq "register" && $strength >= 2))} {
            lappend weak $port
            lappend failures "$port driven by $kind [$driver getName] ($master), neither a buffer nor a register of strength 2 or more"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Interface paths of $odb, limit $limit um from the pin centre to the cell origin"
puts ""
puts [format "%-16s %-48s %-22s %-12s %10s" port cell master kind distance_um]
foreach row $rows {
    lassign $row port cell master kind distance
    puts [format "%-16s %-48s %-22s %-12s %10.1f%s" $port $cell $master $kind $distance \
        [expr {$distance > $limit ? "  over" : ""}]]
}
puts ""
puts "Antenna diodes on the port nets and paths, not counted: [llength $diode_rows]"
foreach row $diode_rows {
    puts [format "%-16s %-48s %-22s" {*}$row]
}
puts ""
puts [format "%d ports, %d cells on their paths, %d weak output drivers" $ports [llength $rows] [llength $weak]]

if {$ports == 0} {
    lappend failures "no in_* or out_* port in $odb"
}
if {[llength $failures]} {
    foreach message $failures {
        puts "IO-CHECK FAIL: $message"
    }
    exit 1
}
puts [format "IO-CHECK PASS: worst %.1f um (%s, %s), limit %s um" {*}$worst $limit]
