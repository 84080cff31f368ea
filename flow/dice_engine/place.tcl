# Engine repair and legal placement

source flow/dice_engine/open.tcl
set block [ord::get_db_block]
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M2-M7

# Repair slew, load and setup
puts "place: repair"
repair_design {*}[repair_design_args]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
estimate_parasitics -placement
write_db $out/5_place.odb
puts "place: wrote $out/5_place.odb"

# Report
report_design_area
report_cell_usage
report_worst_slack -max > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $reports/place_timing.txt
report_worst_slack -max
report_tns

# List the worst paths with a wire of more than 120 um between two logic
# cells, because each of them needs a register stage in the RTL. Buffers and
# inverters count as part of the wire, so a repaired wire is measured whole.
set long_wire 120.0
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set run 0.0
    set longest 0.0
    set previous_pin ""
    set previous_location {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set location [sta::pin_location $pin]
        if {$previous_pin ne "" && [llength $location] == 2 && [llength $previous_location] == 2} {
            set hop [expr {1e6 * (abs([lindex $location 0] - [lindex $previous_location 0]) \
                + abs([lindex $location 1] - [lindex $previous_location 1]))}]
            set instance [$pin instance]
            if {$instance ne [$previous_pin instance]} {
                set run [expr {$run + $hop}]
            } elseif {![regexp {^(BUF|INV|HB)} [[$instance cell] name]]} {
                set longest [expr {max($longest, $run)}]
                set run 0.0
            }
        }
        set previous_pin $pin
        set previous_location $location
    }
    set longest [expr {max($longest, $run)}]
    if {$longest > $long_wire} {
        lappend paths [list [get_property $path slack] $longest \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
set channel [open $reports/place_long_wires.txt w]
puts $channel [format "%-10s %-9s %s" slack_ps wire_um "startpoint -> endpoint"]
foreach entry $paths {
    lassign $entry slack length start end
    puts $channel [format "%-10.1f %-9.1f %s -> %s" $slack $length $start $end]
}
close $channel
puts "place: [llength $paths] of the 5000 worst endpoints have a wire over $long_wire um, listed in $reports/place_long_wires.txt"

check_placement -verbose
