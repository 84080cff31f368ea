# Check the engine's partition master against the partition's final abstract
#
# The engine is floorplanned and placed with the abstract of the routed
# partition before its ECO stage (views-route), whose outline and pins the
# partition's floorplan fixes, and whose occupied layers the ECO stage does
# not change. From global routing on, this adds any obstruction of the final
# abstract that the master lacks and stops unless the master then equals
# that abstract: same size, same pins, same obstructions. Obstructions
# cannot be taken off a master, so a master with one that the final
# abstract lacks stops the flow.

proc partition_master_shapes {master} {
    set shapes {}
    foreach box [$master getObstructions] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort -unique $shapes]
}

proc partition_master_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
                lappend pins [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $pins]
}

proc sync_partition_master {name tech_lef lef} {
    set reference_db [odb::dbDatabase_create]
    odb::read_lef $reference_db $tech_lef
    odb::read_lef $reference_db $lef
    set reference [$reference_db findMaster $name]
    set master [[ord::get_db] findMaster $name]
    if {$reference eq "NULL" || $master eq "NULL"} {
        error "partition_master: $name is missing from $lef or from the design"
    }
    if {[$reference getWidth] != [$master getWidth] || [$reference getHeight] != [$master getHeight]} {
        error "partition_master: $name is [$master getWidth] x [$master getHeight] in the design and [$reference getWidth] x [$reference getHeight] in $lef"
    }
    if {[partition_master_pins $reference] ne [partition_master_pins $master]} {
        error "partition_master: the pins of $name differ between the design and $lef"
    }
    set have [partition_master_shapes $master]
    set want [partition_master_shapes $reference]
    set tech [[ord::get_db] getTech]
    set added 0
    foreach shape $want {
        if {$shape in $have} continue
        lassign $shape layer_name x0 y0 x1 y1
        odb::dbBox_create $master [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
        incr added
    }
    set now [partition_master_shapes $master]
    if {$now ne $want} {
        set extra {}
        foreach shape $now {
            if {$shape ni $want} {
                lappend extra $shape
            }
        }
        error "partition_master: $name has obstructions that $lef lacks: [lrange $extra 0 9]"
    }
    odb::dbDatabase_destroy $reference_db
    puts "partition_master: $name equals $lef ($added obstructions added, [llength $want] in all)"
}
