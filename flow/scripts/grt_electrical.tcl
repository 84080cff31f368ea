# Electrical repair on the repaired global route, ahead of detailed routing
#
# The timing rounds on the global route (grt_repair.tcl) resize and buffer
# for timing after the last repair_design, and may remove the buffers that
# it put in. The engine's routed design then read 35 pins over their slew
# limit in sign-off (signoff-20), all seen at this stage already, and two
# electrical ECOs on the routed database failed to route (eeco-1, eslew-1):
# - 27 asynchronous set pins of the TAP on one TIEHI with 114 loads along a
#   46 um column, up to 356 ps against 320 ps. Synthesis maps each module's
#   constants to one tie cell (hilomap -singleton), and no repair stage
#   splits a tie net: the loads are grouped by place here, each group with
#   a tie cell of its own (flow/scripts/tie_split.tcl).
# - Partition 0's table data pins at the end of 133 um crossings, up to
#   184 ps against the 80 ps that the partition's view allows; the global
#   route estimate read 150 ps, 23% under the extracted route.
# - One ingress feed register's pins behind a scan flip-flop's 33 um net,
#   356 ps extracted, under the limit in the global route estimate.
# So repair_design runs here with a slew margin that covers the estimate's
# shortfall, in a view where test_mode and scan_en are live (a net held by
# case analysis is never repaired, while sign-off limits its slew), then
# the timing rounds run without buffer removal, and repair_design once more.

set ::clock_tree_built 1
source $::env(OPEN_TCL)
source flow/scripts/shift.tcl
set block [ord::get_db_block]
set reports $out/reports
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

proc grt_mark {step} {
    puts "grt: $step at [clock format [clock seconds] -format %H:%M:%S -gmt 1] UTC"
}
grt_mark "start"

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
    enter_shift_mode
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::env(GRT_ELECTRICAL_SLEW_MARGIN)
    leave_shift_mode
    detailed_placement
    global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/electrical_congestion_$label.rpt
    estimate_parasitics -global_routing
    electrical_counts "after $label"
}

# Keep the global routes of the stage in and route only the nets that this
# stage changes. A full global route here gave the clock gate of
# u_remap.accumulator a detour of 2 x 21 um on M5 to its first buffer
# (6.4 fF in the stage in, 12.5 fF after), which set the engine's clock
# skew at 104.5 ps against 100 ps (eelec-1, eelec-2, own-12). The routes
# come back from the guides that the stage in saved in its database, on
# the grid that flow/scripts/grt_route.tcl sets up; the placer is set up
# first, since buffers put in during an incremental route are legalized at
# once (without it insert_buffer crashed in the placer).
set keep_routes [expr {[info exists ::env(GRT_KEEP_ROUTES)] && $::env(GRT_KEEP_ROUTES)}]
if {$keep_routes} {
    if {[info exists ::env(PRE_GRT_TCL)]} {
        source $::env(PRE_GRT_TCL)
    }
    foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
        if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
            incr unrouted
        }
    }
    if {$unrouted > 0} {
        error "electrical: $unrouted nets of the stage in have no global route to keep"
    }
    # Load the routes without estimating parasitics from them: the tie
    # split below edits the database directly, and a later insert_buffer
    # stops on the parasitics that the edit leaves invalid (EST-0104)
    if {![grt::have_routes]} {
        error "electrical: the global routes of the stage in did not load"
    }
    set incremental_args {}
    if {[info exists ::env(GRT_ALLOW_CONGESTION)]} {
        set incremental_args [list -allow_congestion]
    }
    detailed_placement
    global_route -start_incremental
}

# Split the tie nets, then place the new tie cells among held cells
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
if {[info exists ::env(GRT_PARTITION_PIN_SPAN_UM)]} {
    set span [expr {$::env(GRT_PARTITION_PIN_SPAN_UM) * $dbu}]
    set offset [expr {$::env(GRT_PARTITION_PIN_OFFSET_UM) * $dbu}]
    set pin_buffers 0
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
            set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            insert_buffer -buffer_cell $::env(GRT_PARTITION_PIN_BUFFER) -load_pins [list $pin_name] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name partition_pin_buffer_$pin_buffers -net_name partition_pin_net_$pin_buffers
            puts [format "electrical: %s buffered %.1f um from its driver" $pin_name [expr {$distance / double($dbu)}]]
        }
    }
    puts "electrical: $pin_buffers partition pins buffered"
}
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
grt_mark "tie nets split"

# Route globally, then repair slew and capacitance on the routes
if {$keep_routes} {
    global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/electrical_congestion_edits.rpt
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
            incr unrouted
        }
    }
    if {$unrouted > 0} {
        error "electrical: $unrouted nets have no global route after the incremental route"
    }
} else {
    source flow/scripts/grt_route.tcl
    set incremental_args [lrange $congestion_args 2 end]
}
grt_mark "global route done"
estimate_parasitics -global_routing
electrical_counts "before repair"
puts [format "grt: WNS %.1f ps, hold WNS %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]
electrical_repair first
grt_mark "electrical repair done"

# Timing rounds as in grt_repair.tcl, without buffer removal, so that the
# electrical buffers stay
set rounds $::env(GRT_ELECTRICAL_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "grt: round %d, WNS %.1f ps, hold WNS %.1f ps before repair" $round $setup $hold]
    if {$setup >= 0 && $hold >= 0} break
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    detailed_placement
    global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/electrical_congestion_round$round.rpt
    estimate_parasitics -global_routing
    grt_mark "repair round $round done"
}

# Repair slew once more after the timing rounds
electrical_repair last
grt_mark "last electrical repair done"
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_violators.txt

set ::env(GRT_REPAIR_ROUNDS) 0
source flow/scripts/grt_close.tcl
