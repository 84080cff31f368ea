# Partition view arcs against earliest arrival

# The view has one clock-to-output arc per output, written from the latest
# path with the late derate, and the engine reads it for hold with an early
# derate. The lowest ratio of the earliest arrival to that arc bounds the
# derate (flow/sdc/dice_engine.tcl).

proc fail {reason} {
    puts "FAIL view min ratio: $reason"
    exit 1
}

source [file join [file dirname [file normalize [info script]]] timing_setup.tcl]

foreach name {RATIO_ODB RATIO_SPEF RATIO_CORNER RATIO_SDC RATIO_VIEW RATIO_OUT} {
    if {![info exists ::env($name)]} {
        fail "set $name"
    }
}
set corner $::env(RATIO_CORNER)
if {$corner ni {SS TT FF}} {
    fail "corner '$corner' is none of SS, TT and FF"
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
foreach path [list $::env(RATIO_ODB) $::env(RATIO_SPEF) $::env(RATIO_SDC) $::env(RATIO_VIEW)] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}
set ::clock_tree_built 1
source $platform/liberty_suppressions.tcl
read_cell_views $lib_dir $corner
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(RATIO_ODB)
source $platform/setRC.tcl
read_spef $::env(RATIO_SPEF)

# The constraints without a driving cell on the clock port, as the views
# are written (flow/dice_engine/gather_views.tcl)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set kept {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ne "core_clk"} {
            lappend kept $port
        }
    }
    if {$kept ne {}} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
}
read_constraints $::env(RATIO_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_load 3.0 [all_outputs]

# Arrival at a port from the endpoint report
proc port_arrival {kind port} {
    set file $::env(RATIO_OUT).tmp
    report_checks -path_delay $kind -to $port -format end -digits 2 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    foreach line [split $text "\n"] {
        if {[regexp {\s([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> required arrival slack]} {
            return $arrival
        }
    }
    return ""
}

# Read the view's clock-to-output arcs at the load used here
set load 3.0
proc view_arcs {file load} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set arcs [dict create]
    set pin ""
    set kind ""
    set index {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
            set pin $name
        }
        if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> kind]} {
            set index {}
            continue
        }
        if {$kind ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
        } elseif {$kind ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
            set values [split [string map {" " ""} $values] ,]
            if {[llength $values] != [llength $index]} {
                set kind ""
                continue
            }
            for {set i 0} {$i < [llength $index] - 1} {incr i} {
                set low [lindex $index $i]
                set high [lindex $index [expr {$i + 1}]]
                if {$load >= $low && $load <= $high} {
                    set fraction [expr {($load - $low) / ($high - $low)}]
                    set low_value [lindex $values $i]
                    set value [expr {$low_value + $fraction * ([lindex $values [expr {$i + 1}]] - $low_value)}]
                    dict lappend arcs $pin $value
                }
            }
            set kind ""
        }
    }
    return $arcs
}
set arcs [view_arcs $::env(RATIO_VIEW) $load]
if {[dict size $arcs] == 0} {
    fail "no clock-to-output arc read from $::env(RATIO_VIEW)"
}

set rows {}
set untimed 0
foreach port [all_outputs] {
    set latest [port_arrival max $port]
    set earliest [port_arrival min $port]
    if {$latest eq "" || $earliest eq "" || $latest <= 0} {
        incr untimed
        continue
    }
    set name [get_full_name $port]
    if {![dict exists $arcs $name]} {
        fail "the view has no clock-to-output arc on $name"
    }
    set arc [tcl::mathfunc::max {*}[dict get $arcs $name]]
    lappend rows [list [expr {$earliest / $arc}] $name $earliest $latest $arc]
}
if {[llength $rows] == 0} {
    fail "no output has a timed path"
}
set rows [lsort -real -index 0 $rows]
set channel [open $::env(RATIO_OUT) w]
puts $channel "# output earliest_ps latest_ps view_arc_ps earliest/arc, $corner at $load fF, lowest ratio first"
set latest_low 1e9
foreach row $rows {
    lassign $row ratio name earliest latest arc
    puts $channel [format "%-24s %8.2f %8.2f %8.2f %6.3f" $name $earliest $latest $arc $ratio]
    set latest_low [expr {min($latest_low, $earliest / $latest)}]
}
close $channel
puts [format "ratio: %s %d outputs, earliest over the view's arc %.3f to %.3f (%s lowest), earliest over latest from %.3f, %d outputs untimed" \
    $corner [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] [lindex $rows 0 1] $latest_low $untimed]
