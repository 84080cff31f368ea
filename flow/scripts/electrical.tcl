# Electrical repair on the global route
#
# Sourced by the global route stages where GRT_ELECTRICAL_SLEW_MARGIN is set.
# The engine's routed design read 35 pins over their slew limit in sign-off
# (signoff-20), all seen on the global route already, and two electrical
# ECOs on the routed database failed to route (eeco-1, eslew-1):
# - 27 asynchronous set pins of the TAP on one TIEHI with 114 loads along a
#   46 um column, up to 356 ps against 320 ps. Synthesis maps each module's
#   constants to one tie cell (hilomap -singleton), and no repair stage
#   splits a tie net, so the loads are grouped by place, each group with a
#   tie cell of its own (flow/scripts/tie_split.tcl).
# - Partition 0's table data pins at the end of 133 um crossings, up to
#   184 ps against the 80 ps that the partition's view allows. The global
#   route estimate read 150 ps, 23% under the extracted route.
# - One ingress feed register's pins behind a scan flip-flop's 33 um net,
#   356 ps extracted, under the limit in the global route estimate.
# So repair_design runs after the timing rounds with a slew margin that
# covers the estimate's shortfall, in a view where test_mode and scan_en are
# live (a net held by case analysis is never repaired, while sign-off limits
# its slew). The tie cells and the buffers at the partitions' pins go in
# before the stage's global route, which then routes them with every other
# net: a stage of its own that routed the repaired design globally again
# gave the clock gate of u_remap.accumulator a 12.5 fF output net in place
# of 6.4 fF, and the skew through the hierarchy rose to 102.1 ps (eelec-1).

# Slew violators in func and with test_mode and scan_en live
proc electrical_counts {label} {
    set func [sta::max_slew_violation_count]
    enter_shift_mode
    unset_case_analysis [get_ports test_mode]
    set live [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    leave_shift_mode
    puts "electrical: $label: $func slew violators in func, $live with test_mode and scan_en live, $caps capacitance"
}

proc electrical_repair {label} {
    global incremental_args reports
    global_route -start_incremental
    buffer_partition_pins
    enter_shift_mode
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::env(GRT_ELECTRICAL_SLEW_MARGIN)
    leave_shift_mode
    detailed_placement
    global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/electrical_congestion_$label.rpt
    estimate_parasitics -global_routing
    electrical_counts "after $label"
}

# Split the tie nets, then place the new cells among held cells
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
source flow/scripts/tie_split.tcl

# Buffer long nets into the partitions beside their pins
# A partition's view allows 80 ps at its inputs, and the table inputs of
# partition 0 end 80 to 103 um from their drivers. The global route estimate
# read them under the margin's 60 ps, and the extracted route up to 85.6 ps
# (eelec-1), so a buffer goes just outside the partition's edge at the pin.
set pin_buffers 0
proc buffer_partition_pins {} {
    global block dbu pin_buffers
    if {![info exists ::env(GRT_PARTITION_PIN_SPAN_UM)]} {
        return
    }
    set span [expr {$::env(GRT_PARTITION_PIN_SPAN_UM) * $dbu}]
    set offset [expr {$::env(GRT_PARTITION_PIN_OFFSET_UM) * $dbu}]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
        set edge [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} continue
            set pin_box [$iterm getBBox]
            set driver_box [$driver getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set distance [expr {abs($x - ([$driver_box xMin] + [$driver_box xMax]) / 2) + abs($y - ([$driver_box yMin] + [$driver_box yMax]) / 2)}]
            if {$distance <= $span} continue
            # Step outward across the nearest partition edge
            set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
            switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
                0 { set x [expr {[$edge xMin] - $offset}] }
                1 { set x [expr {[$edge xMax] + $offset}] }
                2 { set y [expr {[$edge yMin] - $offset}] }
                3 { set y [expr {[$edge yMax] + $offset}] }
            }
            incr pin_buffers
            incr count
            set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            insert_buffer -buffer_cell $::env(GRT_PARTITION_PIN_BUFFER) -load_pins [list $pin_name] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name partition_pin_buffer_$pin_buffers -net_name partition_pin_net_$pin_buffers
            puts [format "electrical: %s buffered %.1f um from its driver" $pin_name [expr {$distance / double($dbu)}]]
        }
    }
    puts "electrical: $count partition pins buffered"
}

buffer_partition_pins

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
grt_mark "tie cells and partition pin buffers placed"
