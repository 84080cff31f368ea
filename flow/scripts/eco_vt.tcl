# Timing repair by threshold-voltage swaps on a routed database
#
# The kit's three flavours of a cell share their pins and metal; only the
# implant layers differ. A swap keeps every wire, the extracted parasitics
# stay valid, and the stage needs no routing, where a sizing ECO costs a
# detailed route of the whole block (the partition's ECO stage rerouted all
# its nets, about an hour).
#
# The stage runs three times, each time with one corner loaded, because a
# session holding both the slow and the fast views drops arcs of the fast
# RVT library (STA-1111) and read the partition's setup 2.9 ps worse than
# sign-off did:
#   ECO_VT_STEP=setup, CORNERS=SS: cells on the paths under the setup margin
#     go one flavour faster (R to L, L to SL), round by round, and with
#     ECO_VT_SHIFT_MARGIN_PS those of the input ports' paths in shift under
#     that margin;
#   ECO_VT_STEP=hold, CORNERS=FF: in the functional and the shift
#     constraints, swaps of the setup step on paths under the hold margin
#     ECO_VT_HOLD_MARGIN_PS are undone; then on paths still under it, the
#     launching register and the path's gates go one flavour slower (SL to
#     L, L to R), and the capturing register too where that helps;
#   ECO_VT_STEP=check, CORNERS=SS: the hold step's slower cells on paths
#     that now miss setup go back.
# Each step writes its database and its list of swaps.

# The extracted wires are read ahead of the constraints, as sign-off reads
# them (flow/scripts/open.tcl)
set ::open_spef $::env(OUT)/$::env(SPEF_IN).spef
set ::clock_tree_built 1
source $::env(OPEN_TCL)
set block [ord::get_db_block]
set reports $out/reports
set step $::env(ECO_VT_STEP)

# Cells that the stage leaves alone: registers, latches, clock gates and the
# clock tree's own buffers
proc vt_swappable {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE|TAP|FILL|DECAP)} $master]} { return 0 }
    if {[regexp {^(clkbuf|delaybuf|clkload|cts)} [$inst getName]]} { return 0 }
    return [regexp {_ASAP7_75t_(R|L|SL)$} $master]
}

proc vt_faster {master} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
    return ""
}

proc vt_slower {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_R }
    return ""
}

# The register that launches a path, if the startpoint is a register's
# clock pin
proc vt_launch_inst {path} {
    set start [get_property $path startpoint]
    set db_pin [sta::sta_to_db_pin $start]
    if {$db_pin eq "NULL"} { return "" }
    set inst [$db_pin getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { return "" }
    return $inst
}

# The cell names of each path, read before any swap, since a path object
# does not outlive a change to the netlist: the data path's cells, then the
# launching register and the capturing register when asked, each as a list
# {name role} with role gate, launch or capture
proc vt_path_cells {paths {registers 0}} {
    set groups {}
    foreach path $paths {
        set cells {}
        set launch [vt_launch_inst $path]
        foreach inst [vt_path_insts $path] {
            if {$registers && $inst eq $launch} continue
            lappend cells [list [$inst getName] gate]
        }
        if {$registers} {
            if {$launch ne ""} { lappend cells [list [$launch getName] launch] }
            set end_pin [sta::sta_to_db_pin [get_property $path endpoint]]
            if {$end_pin ne "NULL"} { lappend cells [list [[$end_pin getInst] getName] capture] }
        }
        lappend groups $cells
    }
    return $groups
}

# Put back the original master of each listed cell on paths under a slack
# (-max or -min), round by round; returns how many cells went back
proc vt_undo {delay slack_max swaps registers} {
    set block [ord::get_db_block]
    set back 0
    for {set round 1} {$round <= 10} {incr round} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $slack_max -sort_by_slack]
        set step_back 0
        foreach cells [vt_path_cells $paths $registers] {
            foreach cell $cells {
                set name [lindex $cell 0]
                if {![dict exists $swaps $name]} continue
                set inst [$block findInst $name]
                if {[[$inst getMaster] getName] eq [dict get $swaps $name]} continue
                vt_replace $inst [dict get $swaps $name]
                incr step_back
            }
        }
        incr back $step_back
        if {$step_back == 0} break
    }
    return $back
}

# Move the cells of the given paths one flavour (vt_faster or vt_slower):
# their gates, and with registers their launching register too. Cells in
# the dict exclude stay; the dict named by swaps_var gains each moved cell's
# original master. Returns how many cells moved.
proc vt_move {paths direction registers exclude swaps_var} {
    upvar 1 $swaps_var swaps
    set block [ord::get_db_block]
    set moved 0
    set seen [dict create]
    foreach cells [vt_path_cells $paths $registers] {
        foreach cell $cells {
            lassign $cell name role
            if {$role eq "capture" || [dict exists $seen $name] || [dict exists $exclude $name]} continue
            dict set seen $name 1
            set inst [$block findInst $name]
            if {$role eq "gate" && ![vt_swappable $inst]} continue
            set master [[$inst getMaster] getName]
            set next [$direction $master]
            if {$next eq ""} continue
            if {[vt_replace $inst $next]} {
                if {![dict exists $swaps $name]} { dict set swaps $name $master }
                incr moved
            }
        }
    }
    return $moved
}

proc vt_read_swaps {file} {
    set swaps [dict create]
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] == 3} { dict set swaps [lindex $line 0] [lindex $line 1] }
    }
    close $stream
    return $swaps
}

proc vt_write_swaps {file swaps} {
    set stream [open $file w]
    set kept 0
    dict for {name master} $swaps {
        set now [[[[ord::get_db_block] findInst $name] getMaster] getName]
        if {$now ne $master} { incr kept }
        puts $stream [list $name $master $now]
    }
    close $stream
    return $kept
}

# The cells of a path's data points, from the startpoint on
proc vt_path_insts {path} {
    set insts {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [$db_pin getIoType] ne "OUTPUT"} continue
        set inst [$db_pin getInst]
        if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
    }
    return $insts
}

proc vt_replace {inst master} {
    set lib_cell [get_lib_cells -quiet */$master]
    if {$lib_cell eq ""} { return 0 }
    replace_cell [get_cells [$inst getName]] $lib_cell
    return 1
}

set swaps_file $reports/eco_vt_swaps.txt
if {$step eq "setup"} {
    set margin [expr {$::env(SETUP_MARGIN_PS) * 1.0}]
    set rounds $::env(ECO_VT_ROUNDS)
    set before [sta::worst_slack -max]
    puts [format "eco_vt: setup WNS %.1f ps, TNS %.1f ps before the swaps" $before [sta::total_negative_slack -max]]
    # Original master of each swapped cell
    set original [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
        if {[llength $paths] == 0} break
        set path_count [llength $paths]
        set swapped [vt_move $paths vt_faster 0 [dict create] original]
        puts [format "eco_vt: round %d, %d paths under %.1f ps, %d cells swapped, WNS %.1f ps" \
            $round $path_count $margin $swapped [sta::worst_slack -max]]
        if {$swapped == 0} break
    }
    # Launching flip-flops of paths still under the margin, whose gates have
    # no faster flavour left, go one flavour faster with ECO_VT_LAUNCH: a
    # faster flip-flop's clock-to-output is shorter (a table crossing into
    # partition 0 from a late engine leaf ran through 14 buffers of the
    # fastest flavour, eskew-1)
    if {[info exists ::env(ECO_VT_LAUNCH)] && $::env(ECO_VT_LAUNCH)} {
        set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
        set path_count [llength $paths]
        set swapped [vt_move $paths vt_faster 1 [dict create] original]
        puts [format "eco_vt: launch round, %d paths under %.1f ps, %d cells swapped, WNS %.1f ps" \
            $path_count $margin $swapped [sta::worst_slack -max]]
    }

    # Paths from the input ports in shift take a margin of their own: flat
    # timing counts the ports' external delay from its own reference
    # register and read the scan enable's path into the clock gate _72630_
    # 13.1 ps worse than the engine's session (-4.8 ps against +8.3 ps,
    # own-7)
    if {[info exists ::env(ECO_VT_SHIFT_MARGIN_PS)] && [info exists ::env(SDC_SHIFT)]} {
        set shift_margin [expr {$::env(ECO_VT_SHIFT_MARGIN_PS) * 1.0}]
        unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
        source $::env(SDC_SHIFT)
        puts [format "eco_vt: shift setup WNS %.1f ps before the swaps" [sta::worst_slack -max]]
        for {set round 1} {$round <= $rounds} {incr round} {
            set paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $shift_margin -sort_by_slack]
            if {[llength $paths] == 0} break
            set path_count [llength $paths]
            set swapped [vt_move $paths vt_faster 0 [dict create] original]
            puts [format "eco_vt: shift round %d, %d port paths under %.1f ps, %d cells swapped, WNS %.1f ps" \
                $round $path_count $shift_margin $swapped [sta::worst_slack -max]]
            if {$swapped == 0} break
        }
        unset_case_analysis [get_ports test_mode]
        source $::env(SDC_FUNC)
        puts [format "eco_vt: func setup WNS %.1f ps after the shift swaps" [sta::worst_slack -max]]
    }
    vt_write_swaps $swaps_file $original
    puts [format "eco_vt: setup WNS %.1f ps, TNS %.1f ps after %d cells swapped" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [dict size $original]]
} elseif {$step eq "hold"} {
    set target [expr {$::env(ECO_VT_HOLD_MARGIN_PS) * 1.0}]
    set margin $target
    # The setup step's list: cell, original master, new master
    set original [vt_read_swaps $swaps_file]
    set slowed [dict create]
    set reverted 0
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            if {![info exists ::env(SDC_SHIFT)]} continue
            unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
            source $::env(SDC_SHIFT)
        }
        puts [format "eco_vt: %s hold WNS %.1f ps before" $mode [sta::worst_slack -min]]
        incr reverted [vt_undo min $margin $original 0]
        # Slow the launching register and the gates of paths that still
        # miss the target, one flavour a round
        for {set round 1} {$round <= 2} {incr round} {
            set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $target -sort_by_slack]
            set path_count [llength $paths]
            set slower_count [vt_move $paths vt_slower 1 $original slowed]
            puts [format "eco_vt: %s round %d, %d paths under %.1f ps, %d cells slower, hold WNS %.1f ps" \
                $mode $round $path_count $target $slower_count [sta::worst_slack -min]]
            if {$slower_count == 0} break
        }
        # A register that captures a path still under the target tries its
        # slower flavour, kept only where the path's slack improves (on the
        # engine, an R capture register took a scan path from -0.9 to +1.1 ps
        # at FF, an SL one to -8.3)
        # (path objects do not outlive a swap, so endpoints are read first)
        set tried 0
        set kept_capture 0
        set ends {}
        foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $target -sort_by_slack] {
            lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        foreach item $ends {
            lassign $item end_name before_slack
            set end [get_pins -quiet $end_name]
            if {$end eq ""} continue
            set db_pin [sta::sta_to_db_pin $end]
            if {$db_pin eq "NULL"} continue
            set inst [$db_pin getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {![regexp {^(DFF|SDF)} $master] || [dict exists $original $name] || [dict exists $slowed $name]} continue
            set slower [vt_slower $master]
            if {$slower eq ""} continue
            vt_replace $inst $slower
            incr tried
            set after_slack [get_property [lindex [find_timing_paths -path_delay min -to $end] 0] slack]
            if {$after_slack > $before_slack} {
                dict set slowed $name $master
                incr kept_capture
            } else {
                vt_replace $inst $master
            }
        }
        puts [format "eco_vt: %s hold WNS %.1f ps after %d swaps undone, %d of %d capture registers slower" \
            $mode [sta::worst_slack -min] $reverted $kept_capture $tried]
    }
    set kept [vt_write_swaps $swaps_file.hold $original]
    vt_write_swaps $swaps_file.slower $slowed
    puts "eco_vt: $kept setup swaps kept, $reverted undone, [dict size $slowed] cells slower for hold"
} elseif {$step eq "check"} {
    # Undo the hold step's slower cells on paths that miss setup
    set slowed [vt_read_swaps $swaps_file.slower]
    set back 0
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            if {![info exists ::env(SDC_SHIFT)]} continue
            unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
            source $::env(SDC_SHIFT)
        }
        puts [format "eco_vt: %s setup WNS %.1f ps before the check" $mode [sta::worst_slack -max]]
        incr back [vt_undo max 0.0 $slowed 1]
        puts [format "eco_vt: %s setup WNS %.1f ps, TNS %.1f ps after the check" $mode \
            [sta::worst_slack -max] [sta::total_negative_slack -max]]
    }
    set kept [vt_write_swaps $swaps_file.check $slowed]
    puts "eco_vt: $kept slower cells kept, $back undone"
} else {
    error "eco_vt: ECO_VT_STEP is setup, hold or check, not $step"
}

write_db $out/$::env(STAGE_OUT).odb
