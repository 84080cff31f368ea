# Engine pin sides

# Find the gap between the rows and the south channel from the placed partitions
set block [ord::get_db_block]
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dice_gather"} {
        lappend partitions [$inst getBBox]
    }
}
set south_top 0
set north_bottom [$die yMax]
set channel_left [$die xMin]
set channel_right [$die xMax]
foreach box $partitions {
    if {[$box yMin] == [$die yMin]} {
        set south_top [expr {max($south_top, [$box yMax])}]
        if {[$box xMin] == [$die xMin]} {
            set channel_left [$box xMax]
        } else {
            set channel_right [$box xMin]
        }
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set middle_bottom [ord::dbu_to_microns $south_top]
set middle_top [ord::dbu_to_microns $north_bottom]
set channel_left [ord::dbu_to_microns $channel_left]
set channel_right [ord::dbu_to_microns $channel_right]
puts "pins: west and east between y = $middle_bottom and $middle_top um, south between x = $channel_left and $channel_right um"

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {$names eq {}} {
        error "pins: no port matches $patterns"
    }
    return $names
}

# Ingress on the west edge, egress on the east edge, on M4 only: the grid's
# M6 straps reach both edges, and pins on M6 were placed across them
# (shorts to the supplies on eroute-1)
set_io_pin_constraint -pin_names [port_names {in_*}] -region left:$middle_bottom-$middle_top
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:$middle_bottom-$middle_top

# Test, clock and reset through the channel between the south partitions
# Keep the pins 1 um clear of the partitions, because a pin at the channel's
# edge broke M4 and M5 spacing to the partition's obstruction (eroute-2)
set south_ports [port_names {tck tms tdi tdo trst_n scan_in* scan_out* scan_en test_mode core_clk core_rst_n}]
set_io_pin_constraint -pin_names $south_ports \
    -region bottom:[expr {$channel_left + 1.0}]-[expr {$channel_right - 1.0}]
