# Tie nets split by place, sourced by the electrical stage on the global
# route (flow/scripts/grt_electrical.tcl)
#
# Synthesis maps constants with one tie cell per module (hilomap
# -singleton), and at the engine one TIEHI drives the 114 asynchronous set
# pins of the TAP's registers along a 46 um column, which read up to 356 ps
# of slew at SS against 320 ps (signoff-20). A constant gets more tie cells,
# not a buffer: the loads are cut in two along the longer side of their
# bounding box until no group holds more than TIE_MAX_FANOUT, and each
# group but the one nearest the old cell gets a new tie cell of the same
# master at its centre. Any wires of the old net go, since they still reach
# the moved pins; the caller legalizes the new cells among held cells.

proc tie_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [tie_groups [lrange $sorted $half end] $limit]]
}

set tie_limit $::env(TIE_MAX_FANOUT)
set tie_new 0
set tie_nets 0
set tie_dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^TIE(HI|LO)} [$master getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        # The pin's own box, since a load may be a partition's pin
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] <= $tie_limit || [llength [$net getBTerms]] > 0} continue
    incr tie_nets
    set groups [tie_groups $loads $tie_limit]
    # The group whose centre lies nearest the old cell keeps it
    set origin [$inst getLocation]
    set keep 0
    set best ""
    set centres {}
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        lappend centres [list $x $y]
        set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set keep [expr {[llength $centres] - 1}]
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set index 0
    foreach group $groups centre $centres {
        if {$index == $keep} {
            incr index
            continue
        }
        incr tie_new
        set name "tie_split_$tie_new"
        set cell [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block "tie_split_net_$tie_new"]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                [$cell findITerm [$mterm getName]] connect $tie_net
            }
        }
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $tie_net
        }
        $cell setLocation [lindex $centre 0] [lindex $centre 1]
        $cell setPlacementStatus PLACED
        puts [format "ties: %s split, %d loads on %s at (%.1f, %.1f) um" [$net getName] [llength $group] $name \
            [expr {[lindex $centre 0] / double($tie_dbu)}] [expr {[lindex $centre 1] / double($tie_dbu)}]]
        incr index
    }
    puts "ties: [$net getName] keeps [llength [lindex $groups $keep]] loads on [$inst getName]"
}
puts "ties: $tie_nets tie nets over $tie_limit loads, $tie_new tie cells added"
