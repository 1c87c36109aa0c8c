# ============================================================================
# clock_fanout.tcl
# Clock buffers over the kit's fanout limit split into groups
# ============================================================================

# The tree builder left a buffer of a gated branch driving 16 buffers in
# release-3, twice the Liberty fanout limit of 8, which holds on clock nets
# too. Its loads are split into groups of at most eight by position, each
# behind a new buffer of the driver's own cell at the group's centre, so
# that every load keeps the same number of stages. The balance that follows
# takes up the added stage.
set block [ord::get_db_block]
set limit 8
set split 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_\d+$} $master]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match "*antenna*" [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $limit} continue

    # Groups in order of position along the longer side of the loads' box
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x [expr {round([::tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / double([llength $members]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]))}]
        set name clock_split_${split}_$group
        set buffer [odb::dbInst_create $block [$inst getMaster] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        foreach load $members {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    utl::info FLW 1460 "[$inst getName]: [llength $loads] loads split into $groups groups behind $master."
    incr split
}
utl::info FLW 1461 "Clock buffers over the fanout limit of $limit: $split split."
