# Electrical repair on a routed database, sourced by the ECO stage
#
# 1. Ports that meet logic without a buffer get one beside the port, as in
#    placement (port_buffers.tcl), for a database placed without them.
# 2. Slew is repaired by sizing with the extracted wires of the routed design,
#    where the estimates of the earlier stages saw the scan enable tree's far
#    ends under the limit.

set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(ECO_PORT_BUFFER)]} {
    source flow/scripts/port_buffers.tcl
    set skip {}
    if {[info exists ::env(PORT_BUFFER_SKIP)]} {
        set skip $::env(PORT_BUFFER_SKIP)
    }
    set buffered [buffer_unbuffered_ports $block $::env(ECO_PORT_BUFFER) $skip]
    puts "eco: $buffered ports buffered"
}

# Upsize the drivers of nets with slew violations, a step at a time among
# the cells of the same function and threshold voltage. Sizing keeps every
# net and its extracted wires, so the slews read after each step are those
# of the routed design. Flip-flops are not sized: a resized flip-flop's
# clock leaf net is routed again (a 57 ps detour and a 42 ps hold miss in
# wire-1, where sizing a scan flop from x1 to x4 did not clear its slew
# either), so its net gets a buffer below.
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
        # Tie cells have no larger size, and OpenSTA's equivalence search
        # crashes on them (segmentation fault on TIEHIx1 at the engine)
        if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|TIE)} [get_name [get_lib_cells -of_objects $cell]]]} continue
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

# A driver still over the limit after the sizing rounds gets a buffer:
# beside it when few loads see the slew (a weak gate), or at the middle of
# the violating loads when many do (a long net). The new and shortened nets
# carry estimated wires until the stage's extraction.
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
        # A long net with few loads gets its buffer most of the way to them,
        # where the wire after it is short (a crossing into a partition's
        # table input: 133 um from its driver at the engine)
        if {[llength $loads] <= 8 && [info exists ::env(ECO_SLEW_SPAN_UM)]} {
            set load_x 0.0
            set load_y 0.0
            foreach pin $loads {
                set box [[sta::sta_to_db_pin $pin] getBBox]
                set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
            set load_x [expr {$load_x / [llength $loads]}]
            set load_y [expr {$load_y / [llength $loads]}]
            if {abs($load_x - $x) + abs($load_y - $y) > $::env(ECO_SLEW_SPAN_UM)} {
                set x [expr {$x + $::env(ECO_SLEW_SPLIT_AT) * ($load_x - $x)}]
                set y [expr {$y + $::env(ECO_SLEW_SPLIT_AT) * ($load_y - $y)}]
            }
        }
        incr split
        set load_names {}
        foreach pin $loads { lappend load_names [get_full_name $pin] }
        insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $load_names \
            -location [list $x $y] -buffer_name eco_slew_buf_$split -net_name eco_slew_net_$split
        puts "eco: [get_full_name $net] split, [llength $loads] loads behind eco_slew_buf_$split"
    }
}
puts "eco: slew violators $slew_before before sizing, [sta::max_slew_violation_count] after ($resized steps, $split buffers), with estimated wires on changed nets"
