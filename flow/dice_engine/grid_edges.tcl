# Grid at the south and north edges, on the routed database
#
# The edge bump rows hold two VDD bumps against three VSS bumps, so the die
# corners lie about 95 um from VDD and 53 um from VSS, and the partitions'
# banks along those edges draw most of their current there; VDD dropped
# 2.233% against the 1.8% share (ir-3). This stage moves M8 and M9 copper
# from VSS to VDD near those edges and adds VDD copper where the layers leave
# room (trials ir-4a to ir-4g). It runs on the routed database: the engine
# routes no signal above M7 and the stage adds no M7 metal (its V7 arrays
# sit inside the crossings of existing M7 and M8 straps), so routing and
# extraction see the same layout as with the edit made at the grid stage.
# The bump pins are not touched.

source $::env(OPEN_TCL)
set block [ord::get_db_block]
set die [$block getDieArea]
# Give VDD more of M8 and M9 near the south and north edges. The edge bump
# rows hold two VDD bumps against three VSS bumps, so the die corners lie
# about 95 um from VDD and 53 um from VSS, and VSS has the margin to share.
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set top [$die yMax]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set edge_band [expr {round(34.0 * $units)}]
set corner_height [expr {round(90.0 * $units)}]
set end_gap [expr {round(1.0 * $units)}]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]

proc rail_shapes {net layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend shapes $box
            }
        }
    }
    return $shapes
}

proc rail_via {net prefix} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [string match $prefix* [[$box getBlockVia] getName]]} {
                return [$box getBlockVia]
            }
        }
    }
    error "pdn: no $prefix via on [$net getName]"
}
set via78 [rail_via $vdd via7_8_544_1500]
set via89 [rail_via $vdd via8_9_1500_1500]

# Remove a rail's via arrays of the given cut levels inside a box
proc drop_vias {net levels x0 y0 x1 y1} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1
                && [regexp "^via($levels)_" [[$box getBlockVia] getName]]} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

# Hand every second VSS M8 strap within 34 um of each edge to VDD,
# starting at the edge, and join it to the VDD straps on M7 and M9
set south {}
set north {}
foreach box [rail_shapes $vss $m8] {
    if {[$box yMax] <= $edge_band} {
        lappend south [list [$box yMin] $box]
    } elseif {[$box yMin] >= $top - $edge_band} {
        lappend north [list [expr {$top - [$box yMax]}] $box]
    }
}
set vdd_m7 [rail_shapes $vdd [$tech findLayer M7]]
set m7_width [expr {round(0.544 * $units)}]
set vdd_m9 [rail_shapes $vdd $m9]
foreach side [list $south $north] {
    foreach {entry skipped} [lsort -integer -index 0 $side] {
        set strap [lindex $entry 1]
        lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x0 y0 x1 y1
        drop_vias $vss {7_8|8_9} $x0 $y0 $x1 $y1
        odb::dbSBox_destroy $strap
        odb::dbSBox_create $vdd_wire $m8 $x0 $y0 $x1 $y1 STRIPE
        set y [expr {($y0 + $y1) / 2}]
        foreach box $vdd_m9 {
            if {[$box yMin] <= $y0 && [$box yMax] >= $y1} {
                odb::dbSBox_create $vdd_wire $via89 [expr {([$box xMin] + [$box xMax]) / 2}] $y STRIPE
            }
        }
        foreach box $vdd_m7 {
            if {[$box yMin] <= $y0 && [$box yMax] >= $y1 && [$box xMax] - [$box xMin] == $m7_width} {
                odb::dbSBox_create $vdd_wire $via78 [expr {([$box xMin] + [$box xMax]) / 2}] $y STRIPE
            }
        }
    }
}

# Add a VDD M8 strap in the free 4 um along the south edge, and run the
# VDD M9 straps down to it
set y0 [expr {round(1.55 * $units)}]
set y1 [expr {round(3.05 * $units)}]
set y [expr {($y0 + $y1) / 2}]
odb::dbSBox_create $vdd_wire $m8 [$die xMin] $y0 [$die xMax] $y1 STRIPE
foreach box $vdd_m9 {
    odb::dbSBox_create $vdd_wire $m9 [$box xMin] $y0 [$box xMax] [$box yMin] STRIPE
    odb::dbSBox_create $vdd_wire $via89 [expr {([$box xMin] + [$box xMax]) / 2}] $y STRIPE
}
foreach box $vdd_m7 {
    if {[$box yMin] <= $y0 && [$box xMax] - [$box xMin] == $m7_width} {
        odb::dbSBox_create $vdd_wire $via78 [expr {([$box xMin] + [$box xMax]) / 2}] $y STRIPE
    }
}

# Hand the five VSS M9 straps nearest each side edge to VDD within 90 um
# of the south and north edges. None of them is under a bump.
set vdd_m8 [rail_shapes $vdd $m8]
set vss_m9 [lsort -integer -index 0 [lmap box [rail_shapes $vss $m9] { list [$box xMin] $box }]]
foreach entry [concat [lrange $vss_m9 0 4] [lrange $vss_m9 end-4 end]] {
    set strap [lindex $entry 1]
    lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x0 y0 x1 y1
    set low $corner_height
    set high [expr {$top - $corner_height}]
    drop_vias $vss 8_9 $x0 $y0 $x1 [expr {$low + $end_gap}]
    drop_vias $vss 8_9 $x0 [expr {$high - $end_gap}] $x1 $y1
    odb::dbSBox_destroy $strap
    odb::dbSBox_create [odb::dbSWire_create $vss ROUTED] $m9 $x0 [expr {$low + $end_gap}] $x1 [expr {$high - $end_gap}] STRIPE
    foreach {piece_low piece_high} [list $y0 $low $high $y1] {
        odb::dbSBox_create $vdd_wire $m9 $x0 $piece_low $x1 $piece_high STRIPE
        foreach box $vdd_m8 {
            if {[$box yMin] >= $piece_low && [$box yMax] <= $piece_high && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
                odb::dbSBox_create $vdd_wire $via89 [expr {($x0 + $x1) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
            }
        }
    }
}

# Join each handed M9 piece to its VDD neighbour on the side of the die's
# centre across the 1 um gap between them, so that 4 um of M9 stand where
# two straps of 1.5 um stood (the deck's widest M9). M9 carried most of the
# drop into partition 1's south-east corner: with M9 at a hundredth of its
# resistance the engine's own IR check read 0.32% there against 1.835%
# (own-9), against 1.55% for V8 and 1.66% for V6 and V7 alike (trial
# irwhatif-1); joined, 1.725% (trial irjoin-1).
set gap [expr {round(1.0 * $units)}]
set strap_width [expr {round(1.5 * $units)}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set vdd_m9_all [rail_shapes $vdd $m9]
set joined 0
foreach piece $vdd_m9_all {
    if {[$piece xMax] - [$piece xMin] != $strap_width} continue
    if {[$piece yMax] > $corner_height && [$piece yMin] < $top - $corner_height} continue
    set x0 [$piece xMin]
    set x1 [$piece xMax]
    if {($x0 + $x1) / 2 > $centre_x} {
        set bx0 [expr {$x0 - $gap}]
        set bx1 $x0
    } else {
        set bx0 $x1
        set bx1 [expr {$x1 + $gap}]
    }
    foreach box $vdd_m9_all {
        if {$box eq $piece} continue
        if {([$box xMax] == $bx0 || [$box xMin] == $bx1) && [$box yMin] <= [$piece yMin] && [$box yMax] >= [$piece yMax]} {
            odb::dbSBox_create $vdd_wire $m9 $bx0 [$piece yMin] $bx1 [$piece yMax] STRIPE
            incr joined
            break
        }
    }
}
puts "grid_edges: $joined handed M9 pieces joined to a neighbour"

# Widen the outermost VDD M9 straps to the die edge
set vdd_m9 [lsort -integer -index 0 [lmap box [rail_shapes $vdd $m9] {
    if {[$box yMax] - [$box yMin] < 300 * $units} continue
    list [$box xMin] $box
}]]
foreach {entry x0 x1} [list [lindex $vdd_m9 0] [$die xMin] {} [lindex $vdd_m9 end] {} [$die xMax]] {
    set strap [lindex $entry 1]
    if {$x0 eq ""} { set x0 [$strap xMin] }
    if {$x1 eq ""} { set x1 [$strap xMax] }
    lassign [list [$strap yMin] [$strap yMax]] y0 y1
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $vdd_wire $m9 $x0 $y0 $x1 $y1 STRIPE
}

# Every shape of both rails still reaches a bump
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
write_db $out/$::env(STAGE_OUT).odb
puts "grid_edges: wrote $out/$::env(STAGE_OUT).odb"
