# Engine floorplan

source flow/dice_engine/open.tcl
set block [ord::get_db_block]
set site 0.054
set row 0.27

proc instances_of {master count} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        error "floorplan: found [llength $names] instances of $master, expected $count"
    }
    return [lsort -dictionary $names]
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# Size the die from the partition outline. The channels stay under 10 um on
# the site and row grids, with room for the east partitions to snap to the
# track grid, and the spine holds the 166.6 um value macros with 2.8 um to
# spare at each end.
lassign [macro_size dice_gather] partition_width partition_height
set channel_x [expr {180 * $site}]
set channel_y [expr {36 * $row}]
set spine_height [expr {638 * $row}]
set die_width [expr {2 * $partition_width + $channel_x}]
set die_height [expr {2 * $partition_height + 2 * $channel_y + $spine_height}]
set spine_bottom [expr {$partition_height + $channel_y}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, spine %.3f to %.3f um" \
    $partition_width $partition_height $die_width $die_height $spine_bottom $spine_top]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the partitions, south row R0 and north row mirrored, spine edges facing
set partitions [instances_of dice_gather 4]
# place_macro snaps to a 0.144 um grid, rounding up: the east column is
# taken down to that grid so that it stays inside the die (it lay 36 nm
# outside in run signoff-5)
set snap 0.144
set east [expr {floor(($die_width - $partition_width) / $snap + 1e-6) * $snap}]
set corners [list \
    [list 0 0 R0] \
    [list $east 0 R0] \
    [list 0 [expr {$die_height - $partition_height}] MX] \
    [list $east [expr {$die_height - $partition_height}] MX]]
set die [$block getDieArea]
foreach name $partitions corner $corners {
    lassign $corner x y orientation
    place_macro -macro_name $name -location "$x $y" -orientation $orientation
    set box [[$block findInst $name] getBBox]
    puts [format "floorplan: %s at %.3f %.3f um, %s" $name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "floorplan: $name lies outside the die"
    }
}

# Check the channel between the partitions of a row after snapping
set west_box [[$block findInst [lindex $partitions 0]] getBBox]
set east_box [[$block findInst [lindex $partitions 1]] getBBox]
set channel [ord::dbu_to_microns [expr {[$east_box xMin] - [$west_box xMax]}]]
if {$channel > 10.0} {
    error "floorplan: channel between the partitions is $channel um, more than 10 um"
}
puts [format "floorplan: channels %.3f um between the partitions, %.3f um beside the spine" $channel $channel_y]

# Lay out the hash west to east as a value pair, two code columns and a value
# pair. Each pair faces across its pin channel, and the code columns face the
# decision logic between them.
set ingress_width 45.0
set value_channel 5.4
set code_channel 21.6
set back_gap 1.08
lassign [macro_size fakeram7_2048x39] value_width value_height
lassign [macro_size fakeram_256x128] code_width code_height
lassign [macro_size fakeram7_256x256] remap_width remap_height
set values [instances_of fakeram7_2048x39 4]
set codes [instances_of fakeram_256x128 4]
set value_y [expr {$spine_bottom + ($spine_height - $value_height) / 2}]
# Leave a gap between the stacked code macros, because the upper macro's
# first read pin sits at the seam and its route broke M4 spacing to the lower
# macro (eroute-2)
set code_gap 1.08
set code_y [expr {$spine_bottom + ($spine_height - 2 * $code_height - $code_gap) / 2}]

set value_x0 $ingress_width
set value_x1 [expr {$value_x0 + $value_width + $value_channel}]
set code_x0 [expr {$value_x1 + $value_width + $back_gap}]
set code_x1 [expr {$code_x0 + $code_width + $code_channel}]
set value_x2 [expr {$code_x1 + $code_width + $back_gap}]
set value_x3 [expr {$value_x2 + $value_width + $value_channel}]
set hash_east [expr {$value_x3 + $value_width}]

# Place ways 0 and 1 on the west side, 2 and 3 on the east side
set value_places [list [list $value_x0 MY] [list $value_x1 R0] [list $value_x2 MY] [list $value_x3 R0]]
foreach name $values place $value_places {
    lassign $place x orientation
    place_macro -macro_name $name -location "$x $value_y" -orientation $orientation
}
set code_places [list \
    [list $code_x0 $code_y MY] \
    [list $code_x0 [expr {$code_y + $code_height + $code_gap}] MY] \
    [list $code_x1 $code_y R0] \
    [list $code_x1 [expr {$code_y + $code_height + $code_gap}] R0]]
foreach name $codes place $code_places {
    lassign $place x y orientation
    place_macro -macro_name $name -location "$x $y" -orientation $orientation
}
puts [format "floorplan: hash from %.2f to %.2f um" $value_x0 $hash_east]

# Place the remap buffer just east of the hash, pins facing it
set remap [instances_of fakeram7_256x256 1]
set remap_x [expr {$hash_east + $back_gap}]
set remap_y [expr {$spine_bottom + ($spine_height - $remap_height) / 2}]
place_macro -macro_name $remap -location "$remap_x $remap_y" -orientation R0
puts [format "floorplan: remap buffer from %.2f to %.2f um, egress from there to %.2f um" \
    $remap_x [expr {$remap_x + $remap_width}] $die_width]

# Keep the fabric bands on M6 free across the channels between partitions.
# A band is a ninth of the partition height, centred at a sixth, a half and
# five sixths, so the same heights serve the mirrored north row.
set m6 [[ord::get_db_tech] findLayer M6]
set band [expr {$partition_height / 9}]
foreach row_bottom [list 0 [expr {$die_height - $partition_height}]] {
    foreach centre {0.16666667 0.5 0.83333333} {
        set lower [expr {$row_bottom + $centre * $partition_height - $band / 2}]
        odb::dbObstruction_create $block $m6 \
            [ord::microns_to_dbu $partition_width] [ord::microns_to_dbu $lower] \
            [ord::microns_to_dbu [expr {$die_width - $partition_width}]] [ord::microns_to_dbu [expr {$lower + $band}]]
    }
}

# The TAP and BIST control are left to global placement, which puts them at
# the south side of the spine beside the test pins and the partitions' BIST
# pins. A region that held them there made global placement diverge once the
# channels between the partitions had soft blockages (GPL-0305), because the
# placer counted the blockages as fixed area inside the region.

# Drop the rows on the south and north die edges. Only the channels between
# the partitions keep them, and their edge rail loses its vias and floats.
set last_row [ord::microns_to_dbu [expr {$die_height - $row}]]
foreach site_row [$block getRows] {
    set origin_y [lindex [$site_row getOrigin] 1]
    if {$origin_y == 0 || $origin_y >= $last_row} {
        odb::dbRow_destroy $site_row
    }
}

# Cut the rows around the macros and add taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 0.54 -halo_width_y 0.54

# Place the pins on their sides
source flow/dice_engine/pins.tcl
place_pins -hor_layers {M4} -ver_layers {M3 M5} -exclude top:*

report_design_area
write_db $out/2_floorplan.odb
puts "floorplan: wrote $out/2_floorplan.odb"
