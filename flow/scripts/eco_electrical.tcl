# Electrical repair on a routed database, sourced by the ECO stage
#
# 1. Output ports that meet logic without a buffer get one beside the port.
#    Scan insertion connects the scan_out ports after the placement stage has
#    buffered the ports, so the chains' last flops drive them directly.
# 2. Slew is repaired by sizing with the extracted wires of the routed design,
#    where the estimates of the earlier stages saw the scan enable tree's far
#    ends under the limit.

set port_buffer $::env(ECO_PORT_BUFFER)
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    # A port is buffered when its net has a single driver that is a buffer
    # and no other load
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {[llength $drivers] != 1} continue
    set master [[[lindex $drivers 0] getInst] getMaster]
    if {[string match "BUF*" [$master getName]] && $loads == 0} continue
    if {[[lindex $drivers 0] getInst] eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Keep the buffer inside the core; detailed placement legalizes it
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
    set name [$bterm getName]
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name eco_port_buf_$safe -net_name eco_port_net_$safe
    incr buffered
}
puts "eco: $buffered output ports buffered"

# Upsize the drivers of nets with slew violations, a step at a time among
# the cells of the same function and threshold voltage. Sizing keeps every
# net and its extracted wires, so the slews read after each step are those
# of the routed design. Scan flops are sized within their own family.
proc eco_violating_pins {corner} {
    set file [file join $::out reports eco_slew_$corner.txt]
    report_check_types -max_slew -violators -corner $corner > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set pins {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        lappend pins $name
    }
    return $pins
}

proc eco_violating_drivers {corner} {
    set drivers [dict create]
    foreach name [eco_violating_pins $corner] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    return $drivers
}

proc eco_larger_cell {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    set name [get_name $lib_cell]
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> base vt]} {
        return ""
    }
    set area [get_property $lib_cell area]
    set best ""
    set best_area 0
    # Equivalents are searched in the cell's own library, one per threshold
    # voltage and function group
    sta::make_equiv_cells [$lib_cell liberty_library]
    foreach candidate [sta::find_equiv_cells $lib_cell] {
        set candidate_name [get_name $candidate]
        if {![string match "*_ASAP7_75t_$vt" $candidate_name]} continue
        if {[string match "*x1p*" $candidate_name] || [string match "*xp*" $candidate_name]} continue
        if {[string match "DFFHQx4*" $candidate_name] || [string match "ICG*" $candidate_name]} continue
        set candidate_area [get_property $candidate area]
        if {$candidate_area <= $area} continue
        if {$best eq "" || $candidate_area < $best_area} {
            set best $candidate
            set best_area $candidate_area
        }
    }
    return $best
}

set slew_before [sta::max_slew_violation_count]
set resized 0
for {set round 1} {$round <= $::env(ECO_SLEW_ROUNDS)} {incr round} {
    set drivers [dict create]
    foreach corner $corners {
        set drivers [dict merge $drivers [eco_violating_drivers $corner]]
    }
    if {[dict size $drivers] == 0} break
    set stepped 0
    dict for {name cell} $drivers {
        set larger [eco_larger_cell $cell]
        if {$larger eq ""} {
            puts "eco: $name ([get_name [get_lib_cells -of_objects $cell]]) has no larger cell"
            continue
        }
        replace_cell $cell $larger
        incr stepped
    }
    incr resized $stepped
    puts "eco: slew round $round, [dict size $drivers] drivers, $stepped resized, [sta::max_slew_violation_count] violators left"
    if {$stepped == 0} break
}

# A driver at its largest size gets a buffer: beside it when few loads
# see the slew (a weak gate), or at the middle of the violating loads when
# many do (a long net). The new and shortened nets carry estimated wires
# until the stage's extraction.
set split 0
set drivers [dict create]
set violating [dict create]
foreach corner $corners {
    set drivers [dict merge $drivers [eco_violating_drivers $corner]]
    foreach name [eco_violating_pins $corner] {
        dict set violating $name 1
    }
}
dict for {name cell} $drivers {
    if {[eco_larger_cell $cell] ne ""} continue
    foreach driver [get_pins -of_objects $cell -filter "direction==output"] {
        set net [get_nets -of_objects $driver]
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            if {[dict exists $violating [get_full_name $pin]]} {
                lappend loads $pin
            }
        }
        if {[llength $loads] == 0} continue
        set x 0.0
        set y 0.0
        set reference [expr {[llength $loads] > 8 ? $loads : [list $driver]}]
        foreach pin $reference {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set x [expr {$x / [llength $reference]}]
        set y [expr {$y / [llength $reference]}]
        incr split
        set load_names {}
        foreach pin $loads { lappend load_names [get_full_name $pin] }
        insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $load_names \
            -location [list $x $y] -buffer_name eco_slew_buf_$split -net_name eco_slew_net_$split
        puts "eco: [get_full_name $net] split, [llength $loads] loads behind eco_slew_buf_$split"
    }
}
puts "eco: slew violators $slew_before before sizing, [sta::max_slew_violation_count] after ($resized steps, $split buffers), with estimated wires on changed nets"
