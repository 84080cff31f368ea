# Engine global placement

source flow/dice_engine/open.tcl
set density $::env(PLACE_DENSITY)
set_routing_layers -signal M2-M7 -clock M2-M7

# Keep the channels between the partitions of a row for wires. At the
# density target, global placement spread ingress and egress logic into them
# (2,543 cells in run eplace-5), and global routing overflowed where the south
# channel meets the spine. Soft blockages keep global placement out and still
# let repair put buffers on the wires through them. The first 3 um of the
# south channel stay open for the test ports' buffers.
set block [ord::get_db_block]
set die [$block getDieArea]
set south {}
set north {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dice_gather"} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$die yMin]} {
        lappend south $box
    } else {
        lappend north $box
    }
}
if {[llength $south] != 2 || [llength $north] != 2} {
    error "place: expected two partitions in each row"
}
foreach row [list $south $north] {
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $row] west east
    set bottom [$west yMin]
    if {$bottom == [$die yMin]} {
        set bottom [expr {$bottom + [ord::microns_to_dbu 3.0]}]
    }
    set channel [odb::dbBlockage_create $block [$west xMax] $bottom [$east xMin] [$west yMax]]
    $channel setSoft
    puts [format "place: soft blockage %.2f to %.2f um by %.2f to %.2f um" \
        [ord::dbu_to_microns [$west xMax]] [ord::dbu_to_microns [$east xMin]] \
        [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [$west yMax]]]
}

# Buffer the ports
buffer_ports -inputs -outputs

# Spread the cells, then put the pins beside them
puts "place: global placement without pins"
global_placement -skip_io -density $density
source flow/dice_engine/pins.tcl
place_pins -hor_layers {M4} -ver_layers {M3 M5} -exclude top:*

# Place for timing
# Start from the placement above. A second placement from scratch diverged
# (GPL-0307) once the pins had moved beside their cells.
puts "place: timing-driven global placement"
global_placement -timing_driven -incremental -density $density

# Stitch the engine's own chains by location
set block [ord::get_db_block]
file mkdir $out/reports
source flow/scripts/stitch.tcl

# Move each scan-out gate beside its pin. The stitch step puts it on the
# north edge of the core, where the engine has a partition, and the test
# pins are on the south edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set gate [$block findInst "scan_out_gate_$chain"]
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] $row_height
}

# Buffer the ports that the stitching connected or that case analysis hides
# from buffer_ports
source flow/scripts/port_buffers.tcl
set count [buffer_unbuffered_ports $block $::env(PORT_BUFFER_CELL) $::env(PORT_BUFFER_SKIP)]
puts "place: $count more ports buffered"

# Give the partitions' scan_en pins a branch of their own beside the port.
# The engine has 1 ns inside its scan ports in shift and each partition
# keeps 0.5 ns of it, so the pins cannot hang deep in the tree that the
# engine's own scan flops get: there scan_en reached partition 3 175 ps late
# (signoff-7).
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dice_gather"} continue
    # Instance names from the netlist keep their escapes in the database
    set pin [get_pins -quiet "[$inst getName]/scan_en"]
    if {$pin eq ""} {
        set pin [get_pins -quiet "[regsub -all {[][]} [$inst getName] {\\&}]/scan_en"]
    }
    if {$pin eq ""} {
        error "place: no scan_en pin on [$inst getName]"
    }
    lappend partition_pins $pin
}
if {[llength $partition_pins] != 4} {
    error "place: [llength $partition_pins] partition scan_en pins, expected 4"
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $partition_pins \
    -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {$row_height * 2.0 / $dbu}]] \
    -buffer_name scan_en_partitions_buf -net_name scan_en_partitions
# insert_buffer appends a number to the net's name, so the branch is found
# from the pins
set branch [get_nets -of_objects [lindex $partition_pins 0]]
foreach pin $partition_pins {
    if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $branch]} {
        error "place: [get_full_name $pin] is not on the partitions' scan_en branch"
    }
}
if {[llength [get_pins -of_objects $branch]] != 5} {
    error "place: the partitions' scan_en branch [get_full_name $branch] has other loads"
}
puts "place: the partitions' scan_en pins are on [get_full_name $branch]"
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/5_1_global.odb
puts "place: wrote $out/5_1_global.odb"
