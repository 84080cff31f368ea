# Engine static drop with partition current at its pins

proc fail {reason} {
    puts "FAIL engine_ir: $reason"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_text {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

proc is_number {value} {
    return [expr {[string is double -strict $value] && $value >= 0}]
}

# Read the settings
foreach name {ENGINE_IR_ODB ENGINE_IR_SETUP ENGINE_IR_LIMITS ENGINE_IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
set feed [setting ENGINE_IR_FEED vias]
if {$feed ni {landings vias midpoints}} {
    fail "ENGINE_IR_FEED '$feed' is none of landings, vias and midpoints"
}
set nets [setting ENGINE_IR_NETS {VDD VSS}]
set partition_master [setting ENGINE_IR_PARTITION dice_gather]
set setup_dir $::env(ENGINE_IR_SETUP)
set out_dir [file normalize $::env(ENGINE_IR_OUT)]
file mkdir $out_dir
puts "engine_ir: partitions fed at their $feed, nets $nets"

# Read the engine's share of the static drop
set section ""
foreach line [split [read_text $::env(ENGINE_IR_LIMITS)] \n] {
    regexp {^\s*\[([^\]]+)\]} $line -> section
    if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*(\S+)\s*(#.*)?$} $line -> value]} {
        if {![is_number $value]} {
            fail "unreadable ir_drop_pct '$value' in $::env(ENGINE_IR_LIMITS)"
        }
        set limit_pct $value
    }
}
if {![info exists limit_pct]} {
    fail "no ir_drop_pct under \[limits\] in $::env(ENGINE_IR_LIMITS)"
}
puts "engine_ir: limit $limit_pct% per rail"

# Read the command's resistances, bump landings, powers and figure. Only the
# assignments are evaluated, in a safe interpreter, so nothing else in the
# generated script runs.
foreach net $nets {
    set path $setup_dir/$net.tcl
    puts "engine_ir: reading $path"
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    foreach line [split [read_text $path] \n] {
        if {[regexp {^set ::so::(volts|watts|ohms|sources) } $line -> key]} {
            if {[catch {$reader eval $line} value]} {
                fail "unreadable $key list in $path"
            }
            dict set setup $net $key $value
        }
    }
    interp delete $reader
    foreach key {volts watts ohms sources} {
        if {![dict exists $setup $net $key]} {
            fail "no $key list in $path"
        }
    }
    set volts [dict get $setup $net volts]
    if {![is_number $volts] || $volts == 0} {
        fail "unreadable supply '$volts' in $path"
    }
    foreach list {watts ohms} {
        if {[llength [dict get $setup $net $list]] % 2} {
            fail "odd $list list in $path"
        }
        foreach {name value} [dict get $setup $net $list] {
            if {![is_number $value]} {
                fail "unreadable $list entry '$name' '$value' in $path"
            }
        }
    }
    foreach source [dict get $setup $net sources] {
        if {[llength $source] != 2 || [llength [lindex $source 1]] != 4} {
            fail "unreadable bump landing '$source' in $path"
        }
        foreach value [lindex $source 1] {
            if {![string is integer -strict $value]} {
                fail "unreadable bump landing '$source' in $path"
            }
        }
    }
    if {[llength [dict get $setup $net sources]] == 0} {
        fail "no bump landing in $path"
    }

    set path $setup_dir/$net.log
    set command_drop ""
    set command_pct ""
    foreach line [split [read_text $path] \n] {
        regexp {^Worstcase IR drop:\s*(\S+) V} $line -> command_drop
        regexp {^Percentage drop\s*:\s*(\S+) %} $line -> command_pct
    }
    if {![is_number $command_drop] || ![is_number $command_pct]} {
        fail "no worst drop in $path"
    }
    dict set setup $net command [list [expr {1e3 * $command_drop}] $command_pct]
    puts [format "engine_ir: %s %d instance powers, %d bump landings, the command's worst %.2f mV (%.2f%%)" \
              $net [expr {[llength [dict get $setup $net watts]] / 2}] [llength [dict get $setup $net sources]] \
              [expr {1e3 * $command_drop}] $command_pct]
}

# Read the partition's own run for the currents through its pin vias
if {$feed eq "vias"} {
    if {![info exists ::env(ENGINE_IR_OWN)] || $::env(ENGINE_IR_OWN) eq ""} {
        fail "set ENGINE_IR_OWN to the partition's own IR folder for the vias feed"
    }
    foreach net $nets {
        set path $::env(ENGINE_IR_OWN)/$net.current.csv
        puts "engine_ir: reading $path"
        set lines [split [read_text $path] \n]
        if {[lindex $lines 0] ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
            fail "unexpected columns in $path"
        }
        dict set own_rows $net [lrange $lines 1 end]
    }
}

puts "engine_ir: reading $::env(ENGINE_IR_ODB)"
if {![file exists $::env(ENGINE_IR_ODB)]} {
    fail "$::env(ENGINE_IR_ODB) not found"
}
read_db $::env(ENGINE_IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Find the partitions and their supply pins on the die
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    fail "no instance of $partition_master in the database"
}
puts "engine_ir: [llength $partitions] instances of $partition_master"

proc place_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [[$inst getBBox] xMin]
    set base [[$inst getBBox] yMin]
    lassign $box x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 { return [list [expr {$origin + $x0}] [expr {$base + $y0}] [expr {$origin + $x1}] [expr {$base + $y1}]] }
        MX { return [list [expr {$origin + $x0}] [expr {$base + $height - $y1}] [expr {$origin + $x1}] [expr {$base + $height - $y0}]] }
        MY { return [list [expr {$origin + $width - $x1}] [expr {$base + $y0}] [expr {$origin + $width - $x0}] [expr {$base + $y1}]] }
        R180 { return [list [expr {$origin + $width - $x1}] [expr {$base + $height - $y1}] [expr {$origin + $width - $x0}] [expr {$base + $height - $y0}]] }
    }
    fail "[$inst getName] has orientation [$inst getOrient], which is not handled"
}

foreach inst $partitions {
    if {[[$inst getMaster] getOrigin] ne {0 0}} {
        fail "$partition_master has an origin off (0, 0)"
    }
    foreach net $nets {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
                        continue
                    }
                    set local [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend pins [list [$layer getName] $local [place_box $inst $local]]
                }
            }
        }
        if {[llength $pins] == 0} {
            fail "[$inst getName] has no pin shape on $net"
        }
        set layers [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
        if {[llength $layers] != 1} {
            fail "[$inst getName] pin $net spans $layers, one layer expected"
        }
        set pin_layer [lindex $layers 0]
        dict set pin_shapes [$inst getName] $net $pins
    }
}
puts "engine_ir: pins on $pin_layer, [llength [dict get $pin_shapes [[lindex $partitions 0] getName] [lindex $nets 0]]] shapes per rail"

# Find the engine's via arrays that land on the partition pins
proc overlap {first second} {
    lassign $first a0 b0 a1 b1
    lassign $second c0 d0 c1 d1
    set x0 [expr {max($a0, $c0)}]
    set y0 [expr {max($b0, $d0)}]
    set x1 [expr {min($a1, $c1)}]
    set y1 [expr {min($b1, $d1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

foreach net $nets {
    set vias {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq $pin_layer} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst $partitions {
        set name [$inst getName]
        set found {}
        foreach via $vias {
            foreach pin [dict get $pin_shapes $name $net] {
                set landing [overlap $via [lindex $pin 2]]
                if {$landing ne ""} {
                    lappend found $landing
                    break
                }
            }
        }
        if {[llength $found] == 0} {
            fail "no $net via array lands on the pins of $name"
        }
        dict set landings $name $net $found
        puts "engine_ir: $net [string map {\\ {}} $name], [llength $found] via arrays land on its pins"
    }
}

# Place each partition's loads, each with the boxes of its pin and its share
# of the partition's current
proc pin_square {point pin} {
    lassign $point x y
    lassign $pin x0 y0 x1 y1
    set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    return [list [expr {max($x0, $x - $half)}] [expr {max($y0, $y - $half)}] \
                [expr {min($x1, $x + $half)}] [expr {min($y1, $y + $half)}]]
}

foreach inst $partitions {
    set name [$inst getName]
    foreach net $nets {
        set loads {}
        switch $feed {
            landings {
                set share [expr {1.0 / [llength [dict get $landings $name $net]]}]
                foreach landing [dict get $landings $name $net] {
                    lappend loads [list [list $landing] $share]
                }
            }
            midpoints {
                # Tie the midpoints in one load, as the command's solver ties
                # a block's pin shapes to one node
                set boxes {}
                foreach pin [dict get $pin_shapes $name $net] {
                    lassign [lindex $pin 2] x0 y0 x1 y1
                    set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                    lappend boxes [pin_square $middle [lindex $pin 2]]
                }
                lappend loads [list $boxes 1.0]
            }
            vias {
                # Take each via from the pins to the layer below in the
                # partition's own run, at the lower node, which stays at the
                # via while the solver moves pin nodes along the strap
                set below [[$tech findRoutingLayer [expr {[[$tech findLayer $pin_layer] getRoutingLevel] - 1}]] getName]
                set total 0.0
                set points {}
                foreach row [dict get $own_rows $net] {
                    if {$row eq ""} {
                        continue
                    }
                    set fields [split $row ,]
                    if {[llength $fields] != 7} {
                        fail "unreadable row in the partition's $net.current.csv: $row"
                    }
                    lassign $fields first first_x first_y second second_x second_y current
                    foreach value [list $first_x $first_y $second_x $second_y $current] {
                        if {![string is double -strict $value]} {
                            fail "unreadable row in the partition's $net.current.csv: $row"
                        }
                    }
                    if {[lsort [list $first $second]] ne [lsort [list $below $pin_layer]]} {
                        continue
                    }
                    if {$first eq $below} {
                        set point [list [expr {round($first_x * $units)}] [expr {round($first_y * $units)}]]
                    } else {
                        set point [list [expr {round($second_x * $units)}] [expr {round($second_y * $units)}]]
                    }
                    lappend points [list $point [expr {abs($current)}]]
                    set total [expr {$total + abs($current)}]
                }
                if {[llength $points] == 0 || $total <= 0} {
                    fail "no via from $pin_layer to $below in the partition's $net.current.csv"
                }
                foreach entry $points {
                    lassign $entry point current
                    lassign $point x y
                    set placed ""
                    foreach pin [dict get $pin_shapes $name $net] {
                        lassign [lindex $pin 1] x0 y0 x1 y1
                        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                            set placed [place_box $inst [list $x $y $x $y]]
                            set box [pin_square [lrange $placed 0 1] [lindex $pin 2]]
                            break
                        }
                    }
                    if {$placed eq ""} {
                        fail "via at ([expr {$x / double($units)}], [expr {$y / double($units)}]) um of the partition's $net.current.csv lies on no $net pin"
                    }
                    lappend loads [list [list $box] [expr {$current / $total}]]
                }
            }
        }
        dict set feeds $name $net $loads
        set points [tcl::mathop::+ {*}[lmap load $loads { llength [lindex $load 0] }]]
        puts [format "engine_ir: %s %s fed at %d points through %d loads" $net [string map {\\ {}} $name] $points [llength $loads]]
    }
}

# Make the partition pins plain wires, so that the solver no longer draws the
# whole partition current at their midpoints
foreach inst $partitions {
    set name [$inst getName]
    foreach net $nets {
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        foreach pin [dict get $pin_shapes $name $net] {
            odb::dbSBox_create $wire [$tech findLayer [lindex $pin 0]] {*}[lindex $pin 2] STRIPE
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $nets} {
            $iterm disconnect
        }
    }
}

# Create one load per feed, from a master whose single supply pin holds the
# feed's boxes on the pin layer. The masters are read as a LEF, so that the
# timer knows their cells.
proc load_shape {boxes} {
    set left [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set relative [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 - $left}] [expr {$y1 - $bottom}]
    }]
    return [list [list $left $bottom] [list [expr {$right - $left}] [expr {$top - $bottom}] $relative]]
}

set masters {}
foreach inst $partitions {
    foreach net $nets {
        foreach load [dict get $feeds [$inst getName] $net] {
            set shape [list $net {*}[lindex [load_shape [lindex $load 0]] 1]]
            if {![dict exists $masters $shape]} {
                dict set masters $shape "engine_ir_load_[dict size $masters]"
            }
        }
    }
}
proc microns {value} {
    return [format %.3f [expr {$value / double($::units)}]]
}
set lef_path $out_dir/engine_ir_loads.lef
set channel [open $lef_path w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
dict for {shape master} $masters {
    lassign $shape net width height boxes
    set use [expr {[[$block findNet $net] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
    puts $channel "MACRO $master\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE [microns $width] BY [microns $height] ;"
    puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $pin_layer ;"
    foreach box $boxes {
        puts $channel "        RECT [join [lmap value $box { microns $value }]] ;"
    }
    puts $channel "    END\n  END $net\nEND $master\n"
}
puts $channel "END LIBRARY"
close $channel
read_lef -library $lef_path

set load_partition {}
set count 0
foreach inst $partitions {
    set name [$inst getName]
    foreach net $nets {
        set supply [$block findNet $net]
        foreach load [dict get $feeds $name $net] {
            lassign $load boxes share
            lassign [load_shape $boxes] origin shape
            set load_name "engine_ir_load_$count"
            incr count
            set load [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $masters [list $net {*}$shape]]] $load_name]
            $load setOrigin {*}$origin
            $load setPlacementStatus FIRM
            [$load findITerm $net] connect $supply
            dict set load_partition $load_name [list $name $net $share]
        }
    }
}
puts "engine_ir: $count loads from [dict size $masters] masters"

# Index the instances by the names of the power lists, which carry no escapes
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

foreach net $nets {
    set supply [$block findNet $net]
    set volts [dict get $setup $net volts]
    puts "engine_ir: $net"

    # Set the command's resistances and supplies
    foreach {layer ohms} [dict get $setup $net ohms] {
        set found [$tech findLayer $layer]
        if {$found eq "NULL"} {
            fail "layer $layer of the resistance list is not in the technology"
        }
        $found setResistance $ohms
    }
    foreach other [$block getNets] {
        if {[$other getSigType] eq "POWER"} {
            set_pdnsim_net_voltage -net [$other getName] -voltage $volts
        } elseif {[$other getSigType] eq "GROUND"} {
            set_pdnsim_net_voltage -net [$other getName] -voltage 0
        }
    }

    # Set each cell's power, and hand each partition's power to its loads
    set own_power 0.0
    set partition_power {}
    foreach {name watts} [dict get $setup $net watts] {
        if {![dict exists $instances $name]} {
            fail "instance $name of the power list is not in the database"
        }
        set inst [dict get $instances $name]
        if {[[$inst getMaster] getName] eq $partition_master} {
            dict set partition_power [$inst getName] $watts
        } else {
            psm::set_inst_power $inst [sta::cmd_scene] $watts
            set own_power [expr {$own_power + $watts}]
        }
    }
    set load_power 0.0
    dict for {load_name entry} $load_partition {
        lassign $entry name load_net share
        if {$load_net ne $net} {
            continue
        }
        set inst [$block findInst $load_name]
        if {![dict exists $partition_power $name]} {
            fail "$name has no power in $net.tcl"
        }
        set watts [expr {[dict get $partition_power $name] * $share}]
        psm::set_inst_power $inst [sta::cmd_scene] $watts
        set load_power [expr {$load_power + $watts}]
    }
    puts [format "engine_ir: %s own cells %.2f mW, partitions %.2f mW through their loads" \
              $net [expr {1e3 * $own_power}] [expr {1e3 * $load_power}]]

    # Feed the net from the bump landings alone
    foreach port [$supply getBTerms] {
        foreach pin [$port getBPins] {
            set wire [odb::dbSWire_create $supply ROUTED]
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$supply getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $supply engine_ir_bumps]
    }
    set pin [odb::dbBPin_create $port]
    foreach source [dict get $setup $net sources] {
        odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
    }
    $pin setPlacementStatus FIRM

    # Solve the grid
    set voltage_file $out_dir/$net.voltage.csv
    file delete $voltage_file
    if {[catch {tee -variable solver [list analyze_power_grid -net $net -voltage_file $voltage_file]} message]} {
        fail "$net solve failed: $message"
    }
    if {![regexp {PSM-0040\] All shapes on net \S+ are connected} $solver]} {
        fail "$net grid is not reported connected"
    }
    if {![regexp {Total power\s*:\s*(\S+) W} $solver -> solved_power]
        || ![regexp {Worstcase IR drop:\s*(\S+) V} $solver -> solver_drop]} {
        fail "no total power or worst drop in the $net solver report"
    }
    set expected [expr {$own_power + $load_power}]
    if {abs($solved_power - $expected) > 0.01 * $expected} {
        fail [format "%s solver draws %.2f mW of the %.2f mW set, so some loads are not on the grid" \
                  $net [expr {1e3 * $solved_power}] [expr {1e3 * $expected}]]
    }

    # Read the instance voltages
    set ground [expr {[$supply getSigType] eq "GROUND"}]
    set lines [split [read_text $voltage_file] \n]
    if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "unexpected columns in $voltage_file"
    }
    set cell_worst {0.0 none 0 0}
    set load_worst {0.0 none 0 0}
    set loads_seen 0
    set partition_drops {}
    foreach line [lrange $lines 1 end] {
        if {$line eq ""} {
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            fail "unreadable row in $voltage_file: $line"
        }
        lassign $fields name terminal layer x y voltage
        if {![string is double -strict $voltage] || ![string is double -strict $x] || ![string is double -strict $y]} {
            fail "unreadable row in $voltage_file: $line"
        }
        set drop [expr {1e3 * ($ground ? $voltage : $volts - $voltage)}]
        if {[dict exists $load_partition $name]} {
            incr loads_seen
            set partition [lindex [dict get $load_partition $name] 0]
            dict lappend partition_drops $partition $drop
            if {$drop > [lindex $load_worst 0]} {
                set load_worst [list $drop $partition $x $y]
            }
        } elseif {$drop > [lindex $cell_worst 0]} {
            set cell_worst [list $drop $name $x $y]
        }
    }
    set expected_loads 0
    dict for {partition nets_loads} $feeds {
        incr expected_loads [llength [dict get $nets_loads $net]]
    }
    if {$loads_seen != $expected_loads} {
        fail "$net voltage table lists $loads_seen of the $expected_loads loads"
    }
    if {[lindex $cell_worst 1] eq "none"} {
        fail "$net voltage table lists no engine cell"
    }

    # Report the rail
    set percent [expr {100.0 / (1e3 * $volts)}]
    lassign $cell_worst drop name x y
    puts [format "engine_ir: %s engine cells, worst %.2f mV (%.3f%%) at %s (%s, %s) um" \
              $net $drop [expr {$drop * $percent}] $name $x $y]
    lassign $load_worst drop name x y
    puts [format "engine_ir: %s partition feeds, worst %.2f mV (%.3f%%) at %s (%s, %s) um" \
              $net $drop [expr {$drop * $percent}] [string map {\\ {}} $name] $x $y]
    dict for {partition drops} $partition_drops {
        set mean [expr {[tcl::mathop::+ {*}$drops] / [llength $drops]}]
        puts [format "engine_ir: %s   %s mean %.2f mV, least %.2f, worst %.2f" \
                  $net [string map {\\ {}} $partition] $mean [tcl::mathfunc::min {*}$drops] [tcl::mathfunc::max {*}$drops]]
    }

    # Take the figure from the voltage table. Every sink is an instance node,
    # so no grid node can lie deeper than the worst instance, and the solver's
    # own figure, printed to three digits, only confirms it.
    set worst [expr {max([lindex $cell_worst 0], [lindex $load_worst 0])}]
    if {1e3 * $solver_drop > 1.005 * $worst + 1e-3} {
        fail [format "%s solver's worst node %.2f mV lies deeper than the worst instance %.2f mV" \
                  $net [expr {1e3 * $solver_drop}] $worst]
    }
    lassign [dict get $setup $net command] command_drop command_pct
    puts [format "engine_ir: %s worst %.2f mV (%.3f%%), solver's own worst node %.2f mV, the command's %.2f mV (%.2f%%), %+.1f%%" \
              $net $worst [expr {$worst * $percent}] [expr {1e3 * $solver_drop}] \
              $command_drop $command_pct [expr {100.0 * ($worst - $command_drop) / $command_drop}]]
    dict set results $net [expr {$worst * $percent}]
}

# Judge each rail against the share
set failures 0
dict for {net value} $results {
    if {$value <= $limit_pct} {
        puts [format "PASS engine_ir: %s worst %.3f%% against %s%% (%s feed)" $net $value $limit_pct $feed]
    } else {
        puts [format "FAIL engine_ir: %s worst %.3f%% against %s%% (%s feed)" $net $value $limit_pct $feed]
        incr failures
    }
}
if {$failures} {
    exit 1
}
