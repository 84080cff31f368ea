# Placement

source flow/scripts/open.tcl
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Stop on unconstrained or unclocked logic
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $report
    set channel [open $report]
    set findings [string trim [read $channel]]
    close $channel
    if {$findings ne ""} {
        puts $findings
        error "place: check_setup found unconstrained or unclocked logic"
    }
}

# Check the constraints before spending time on placement
check_constraints $reports/place_check_setup.txt

# Place globally, driven by timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the scan chains by location
source flow/scripts/stitch.tcl

# Buffer the ports, then those that the stitching connected or that case
# analysis hides from buffer_ports
buffer_ports -inputs -outputs
if {[info exists ::env(PORT_BUFFER_CELL)] && $::env(PORT_BUFFER_CELL) ne ""} {
    source flow/scripts/port_buffers.tcl
    set count [buffer_unbuffered_ports $block $::env(PORT_BUFFER_CELL) $::env(PORT_BUFFER_SKIP)]
    puts "place: $count more ports buffered"
}

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design {*}[repair_design_args]
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
optimize_mirroring
global_connect

# Check the constraints again on the stitched netlist
check_constraints $reports/place_check_setup_stitched.txt

# Check legality and supplies
check_placement -verbose -report_file_name $reports/place_legality.txt
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Check the macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "place: macro [$inst getName] lies outside the die"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        error "place: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Report timing and area
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "place: WNS %.1f ps, TNS %.1f ps" $wns $tns]
report_design_area
report_cell_usage -file $reports/place_cell_usage.txt

# Report the threshold flavours
set flavours [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
        dict incr flavours $flavour
        incr total
    }
}
dict for {flavour count} $flavours {
    puts [format "place: %sVT %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

write_db $out/$::env(STAGE_OUT).odb

# Save a picture of the placed block, without the grid
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} $reports/place.png
