# Clock branches of setup misses balanced by threshold voltage, on a routed
# database
#
# After the threshold-voltage ECO's setup step (flow/scripts/eco_vt.tcl),
# a path that still misses the setup margin with every gate at the fastest
# flavour can gain from its clocks: a clock cell that only the capturing
# side passes goes one flavour slower, one that only the launching side
# passes one flavour faster. The flavours share footprint and pins, so no
# wire changes and the input's SPEF stays valid. Two steps, each in a
# session of one corner:
#   ECO_VT_CLOCK_STEP=setup, CORNERS=SS, before the ECO's hold step: for
#     each endpoint under SETUP_MARGIN_PS, the best candidate at a time
#     while the endpoint gains at least 0.2 ps, the worst slack loses
#     nothing, every other endpoint's shortfall from the margin grows by
#     nothing, and every sink below the cell stays within the arrivals over
#     which the clock ECO_VT_CLOCK's register clock pins spread before.
#     Cells above a partition's clock pin, or with more than
#     ECO_VT_CLOCK_SINKS sinks, stay.
#   ECO_VT_CLOCK_STEP=hold, CORNERS=FF, after the ECO's hold step: while a
#     path in the functional or the shift constraints holds less than
#     ECO_VT_HOLD_MARGIN_PS (or less than the design holds without the
#     moved cells, where that is lower) and its launching or capturing
#     clock passes a moved cell, the last moved of those goes back.
# The list of moved cells is reports/eco_vt_clock.txt (cell, original
# master, master now), and after the hold step eco_vt_clock.txt.hold.

set ::open_spef $::env(OUT)/$::env(SPEF_IN).spef
set ::clock_tree_built 1
source $::env(OPEN_TCL)
set block [ord::get_db_block]
set list_file $out/reports/eco_vt_clock.txt
set step $::env(ECO_VT_CLOCK_STEP)

# One flavour along R, L, SL
proc clock_vt_next {master direction} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} { return "" }
    set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    return $base[lindex $order $index]
}

proc clock_vt_set {name master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# The clock cells from a clock pin up to the root (buffers, inverters and
# clock gates), nearest first
proc clock_vt_chain {pin} {
    set chain {}
    for {set depth 0} {$depth < 60} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set lib_name [get_name [get_lib_cells -of_objects $cell]]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $lib_name]} break
        lappend chain [get_full_name $cell]
        if {[string match ICG* $lib_name]} {
            set pin [get_pins [get_full_name $cell]/CLK]
        } else {
            set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
        }
    }
    return $chain
}

# The clock pin of the cell that owns a path's start or end pin: a
# register's or a clock gate's CLK, an SRAM's clk, a partition's core_clk;
# "" for a port
proc clock_vt_pin {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} { return "" }
    set name [[$db_pin getInst] getName]
    foreach clock {CLK clk core_clk} {
        set clock_pin [get_pins -quiet $name/$clock]
        if {$clock_pin ne ""} { return $clock_pin }
    }
    return ""
}

# The sinks below a clock cell, through buffers, inverters and clock gates;
# "" when a partition's clock pin is among them or they number more than
# the limit
proc clock_vt_sinks {name limit} {
    set sinks {}
    set queue [list $name]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        foreach output [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
                set cell [get_cells -of_objects $load]
                if {[string match clkload* [get_full_name $cell]]} continue
                set lib_name [get_name [get_lib_cells -of_objects $cell]]
                if {$lib_name eq "dice_gather"} { return "" }
                if {[regexp {^(BUF|INV|CKINV)} $lib_name] || ([string match ICG* $lib_name] && [get_name $load] eq "CLK")} {
                    lappend queue [get_full_name $cell]
                } else {
                    lappend sinks $load
                }
            }
        }
        if {[llength $sinks] > $limit} { return "" }
    }
    return $sinks
}

proc clock_vt_end_slack {end} {
    set path [lindex [find_timing_paths -path_delay max -to $end] 0]
    if {$path eq ""} { return 1e9 }
    return [get_property $path slack]
}

# The setup debt of every other endpoint: the sum of its slack's shortfall
# from the margin
proc clock_vt_debt {margin end_name} {
    set debt 0.0
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $margin] {
        if {[get_full_name [get_property $path endpoint]] eq $end_name} continue
        set debt [expr {$debt + [get_property $path slack] - $margin}]
    }
    return $debt
}

proc clock_vt_read {file} {
    set moved [dict create]
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] == 3} { dict set moved [lindex $line 0] [lindex $line 1] }
    }
    close $stream
    return $moved
}

proc clock_vt_write {file moved} {
    set stream [open $file w]
    dict for {name master} $moved {
        puts $stream [list $name $master [get_name [get_lib_cells -of_objects [get_cells $name]]]]
    }
    close $stream
}

if {$step eq "setup"} {
    set margin [expr {$::env(SETUP_MARGIN_PS) * 1.0}]
    set sink_limit $::env(ECO_VT_CLOCK_SINKS)
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $::env(ECO_VT_CLOCK)]] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend arrivals $arrival }
    }
    set spread_min [tcl::mathfunc::min {*}$arrivals]
    set spread_max [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock_vt: setup WNS %.1f ps, TNS %.1f ps; register clock pins %.1f to %.1f ps" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] $spread_min $spread_max]
    # Path objects do not outlive a swap: read the ends first
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack] {
        lappend ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set moved [dict create]
    foreach item $ends {
        lassign $item start_name end_name
        set end [get_pins -quiet $end_name]
        if {$end eq ""} continue
        set start [get_pins -quiet $start_name]
        set capture_pin [clock_vt_pin $end]
        set launch_pin [expr {$start eq "" ? "" : [clock_vt_pin $start]}]
        set capture [expr {$capture_pin eq "" ? {} : [clock_vt_chain $capture_pin]}]
        set launch [expr {$launch_pin eq "" ? {} : [clock_vt_chain $launch_pin]}]
        set candidates {}
        foreach cell $capture {
            if {$cell ni $launch} { lappend candidates [list $cell slower] }
        }
        foreach cell $launch {
            if {$cell ni $capture} { lappend candidates [list $cell faster] }
        }
        set slack [clock_vt_end_slack $end]
        set first_slack $slack
        set steps {}
        for {set count 1} {$count <= 12 && $slack < $margin} {incr count} {
            set wns [sta::worst_slack -max]
            set debt [clock_vt_debt $margin $end_name]
            set best ""
            set best_slack [expr {$slack + 0.2}]
            foreach candidate $candidates {
                lassign $candidate name direction
                set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
                set next [clock_vt_next $master $direction]
                if {$next eq "" || [get_lib_cells -quiet */$next] eq ""} continue
                set sinks [clock_vt_sinks $name $sink_limit]
                if {$sinks eq ""} {
                    if {[info exists ::env(ECO_VT_CLOCK_DEBUG)]} { puts "clock_vt:   skip $name: partition pin or over $sink_limit sinks" }
                    continue
                }
                clock_vt_set $name $next
                set trial [clock_vt_end_slack $end]
                set trial_debt [clock_vt_debt $margin $end_name]
                set fits [expr {$trial > $best_slack && [sta::worst_slack -max] >= $wns - 0.01 \
                    && $trial_debt >= $debt - 0.01}]
                if {$fits} {
                    foreach sink $sinks {
                        set arrival [get_property $sink arrival_max_rise]
                        if {[string is double -strict $arrival] && ($arrival < $spread_min || $arrival > $spread_max)} {
                            set fits 0
                            break
                        }
                    }
                }
                if {[info exists ::env(ECO_VT_CLOCK_DEBUG)]} {
                    puts [format "clock_vt:   try %s %s to %s: end %.1f, WNS %.1f, others' debt %.1f to %.1f, %d sinks, fits %d" \
                        $name $master $next $trial [sta::worst_slack -max] $debt $trial_debt [llength $sinks] $fits]
                }
                if {$fits} {
                    set best [list $name $master $next]
                    set best_slack $trial
                }
                clock_vt_set $name $master
            }
            if {$best eq ""} break
            lassign $best name master next
            clock_vt_set $name $next
            if {![dict exists $moved $name]} { dict set moved $name $master }
            lappend steps "$name $master to $next"
            set slack [clock_vt_end_slack $end]
        }
        puts [format "clock_vt: %s %.1f to %.1f ps, %d clock cells moved%s" $end_name $first_slack $slack \
            [llength $steps] [expr {[llength $steps] ? ": [join $steps {; }]" : ""}]]
    }
    clock_vt_write $list_file $moved
    puts [format "clock_vt: %d clock cells moved, setup WNS %.1f ps, TNS %.1f ps" [dict size $moved] \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
    if {[info exists ::env(SDC_SHIFT)]} {
        unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
        source $::env(SDC_SHIFT)
        puts [format "clock_vt: shift setup WNS %.1f ps" [sta::worst_slack -max]]
    }
} elseif {$step eq "hold"} {
    set margin [expr {$::env(ECO_VT_HOLD_MARGIN_PS) * 1.0}]
    set moved [clock_vt_read $list_file]
    set now [dict create]
    dict for {name master} $moved { dict set now $name [get_name [get_lib_cells -of_objects [get_cells $name]]] }
    set back 0
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            if {![info exists ::env(SDC_SHIFT)]} continue
            unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
            source $::env(SDC_SHIFT)
        }
        # The hold slack without the moved cells: paths that were under
        # the margin before are the threshold-voltage ECO's hold step's,
        # not these cells'
        dict for {name master} $moved { clock_vt_set $name $master }
        set base [sta::worst_slack -min]
        dict for {name master} $moved { clock_vt_set $name [dict get $now $name] }
        set floor [expr {min($margin, $base)}]
        puts [format "clock_vt: %s hold WNS %.1f ps before, %.1f ps without the moved cells" $mode \
            [sta::worst_slack -min] $base]
        # One cell back at a time, the last moved of those on the clock
        # paths of hold paths under the floor first
        while {1} {
            set names {}
            foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max [expr {$floor - 0.01}] -sort_by_slack] {
                foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
                    set clock_pin [clock_vt_pin $pin]
                    if {$clock_pin ne ""} { lappend names {*}[clock_vt_chain $clock_pin] }
                }
            }
            set undo ""
            foreach name [lreverse [dict keys $moved]] {
                if {$name in $names && [get_name [get_lib_cells -of_objects [get_cells $name]]] ne [dict get $moved $name]} {
                    set undo $name
                    break
                }
            }
            if {$undo eq ""} break
            clock_vt_set $undo [dict get $moved $undo]
            dict set now $undo [dict get $moved $undo]
            incr back
            puts [format "clock_vt: %s back to %s for hold, %s hold WNS %.1f ps" $undo [dict get $moved $undo] \
                $mode [sta::worst_slack -min]]
        }
        puts [format "clock_vt: %s hold WNS %.1f ps after" $mode [sta::worst_slack -min]]
    }
    clock_vt_write $list_file.hold $moved
    puts "clock_vt: [expr {[dict size $moved] - $back}] of [dict size $moved] clock cells kept, $back back for hold"
} else {
    error "clock_vt: ECO_VT_CLOCK_STEP is setup or hold, not $step"
}

write_db $out/$::env(STAGE_OUT).odb
