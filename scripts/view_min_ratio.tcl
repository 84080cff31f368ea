# Earliest against latest arrival at the partition's outputs
#
# The partition's Liberty view has one arc per output, written from the
# latest path with the late derate. The engine reads that arc for hold too,
# with its early derate. This script times the routed partition in a session
# of one corner and prints, for each output, the earliest and the latest
# arrival with the constraints' derates and their ratio, so that the early
# derate that the engine gives the view's arcs can be set at or under the
# lowest ratio (flow/sdc/dice_engine.tcl).

proc fail {reason} {
    puts "FAIL view min ratio: $reason"
    exit 1
}

source [file join [file dirname [file normalize [info script]]] timing_setup.tcl]

foreach name {RATIO_ODB RATIO_SPEF RATIO_CORNER RATIO_SDC RATIO_OUT} {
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
foreach path [list $::env(RATIO_ODB) $::env(RATIO_SPEF) $::env(RATIO_SDC)] {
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

set rows {}
set untimed 0
foreach port [all_outputs] {
    set latest [port_arrival max $port]
    set earliest [port_arrival min $port]
    if {$latest eq "" || $earliest eq "" || $latest <= 0} {
        incr untimed
        continue
    }
    lappend rows [list [expr {$earliest / $latest}] [get_full_name $port] $earliest $latest]
}
if {[llength $rows] == 0} {
    fail "no output has a timed path"
}
set rows [lsort -real -index 0 $rows]
set channel [open $::env(RATIO_OUT) w]
puts $channel "# output earliest_ps latest_ps ratio, $corner, lowest ratio first"
foreach row $rows {
    lassign $row ratio name earliest latest
    puts $channel [format "%-24s %8.2f %8.2f %6.3f" $name $earliest $latest $ratio]
}
close $channel
puts [format "ratio: %s %d outputs, earliest over latest %.3f to %.3f (%s lowest), %d outputs untimed" \
    $corner [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] [lindex $rows 0 1] $untimed]
