# Clock gate balancing

# The tree builder balances the gated branches against the free ones in
# coarse steps, so whole branches arrive up to 60 ps early. Delay each early
# clock gate by a buffer ahead of its clock pin until its branch reaches the
# target, taken near the late end of the free flops.
# The balance target is taken at a quantile of the free flops' arrivals,
# the 90th percentile unless CTS_BALANCE_QUANTILE gives another
proc balance_target_index {count} {
    set quantile 0.9
    if {[info exists ::env(CTS_BALANCE_QUANTILE)]} {
        set quantile $::env(CTS_BALANCE_QUANTILE)
    }
    # Above 0.99 the target can land on the slow test clock's flops
    if {![string is double -strict $quantile] || $quantile < 0.5 || $quantile > 0.99} {
        error "balance: CTS_BALANCE_QUANTILE $quantile is outside 0.5 to 0.99"
    }
    return [expr {min($count - 1, int($count * $quantile))}]
}

proc clock_sink_arrivals {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match *DFF* $name] || [string match SDF* $name]} {
            lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        } elseif {[string match ICG* $name] || [string match BUF* $name] || [string match INV* $name]} {
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend arrivals {*}[clock_sink_arrivals [$output getNet]]
            }
        }
    }
    return $arrivals
}

proc balance_clock_gates {rounds step_ps buffer} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement

        # Collect each gate's branch and every sink's arrival
        set branches {}
        set all {}
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm GCLK]
            if {[$output getNet] eq "NULL"} continue
            set arrivals [clock_sink_arrivals [$output getNet]]
            if {$arrivals eq {}} continue
            lappend branches [list $inst [tcl::mathfunc::max {*}$arrivals] CLK]
        }
        # Hardened partitions are left alone, because the tree builder
        # clocks them early on purpose by their own insertion delay
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || ![$iterm isClocked]} continue
                set pin_name [[$iterm getMTerm] getName]
                lappend branches [list $inst [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise] $pin_name]
            }
        }
        foreach pin [get_pins -hierarchical */CLK] {
            set cell [get_name [[$pin instance] cell]]
            if {[string match *DFF* $cell] || [string match SDF* $cell]} {
                lappend all [get_property $pin arrival_max_rise]
            }
        }
        if {$round == 1} {
            set all [lsort -real $all]
            set target [lindex $all [balance_target_index [llength $all]]]
        }

        # Delay the early gates and macros by one buffer each
        set moved 0
        foreach branch $branches {
            lassign $branch inst latest pin_name
            set margin $step_ps
            if {[[$inst getMaster] isBlock]} {
                # A buffer ahead of a macro's heavy clock pin adds about 40 ps
                set margin [expr {3.5 * $step_ps}]
            }
            if {$latest >= $target - $margin} continue
            set clock_pin [$inst findITerm $pin_name]
            set pin_box [$clock_pin getBBox]
            set location [list [$pin_box xCenter] [$pin_box yCenter]]
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $buffer -net [get_nets [[$clock_pin getNet] getName]] \
                -load_pins [get_pins [$inst getName]/$pin_name] \
                -buffer_name clock_gate_delay_${round}_$moved -net_name clock_gate_delay_net_${round}_$moved \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
            incr moved
        }
        puts [format "balance: round %d, target %.1f ps, %d of %d gates and macros delayed" $round $target $moved [llength $branches]]
        if {$moved == 0} break
        detailed_placement
    }
}

# Register tree and partition delay
# At the engine the tree builder puts the clock gates on its macro tree, and
# the flops behind them arrive about 90 ps after the free flops, while the
# partitions' own flops arrive about 150 ps before them (run ects-3). Delay
# the whole register tree at its root until the free flops meet the gated
# ones, then delay each partition's clock pin until its flops, counted with
# the insertion delay of its timing view, meet the engine's.
proc clock_origin {net} {
    if {[info exists ::clock_origin($net)]} {
        return $::clock_origin($net)
    }
    set origin [list [$net getName] 0]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set origin [list [lindex [clock_origin [[$inst findITerm CLK] getNet]] 0] 1]
        } elseif {[string match BUF* $name] || [string match INV* $name]} {
            set origin [clock_origin [[$inst findITerm A] getNet]]
        }
    }
    set ::clock_origin($net) $origin
    return $origin
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc flop_arrivals {clock} {
    array unset ::clock_origin
    set free {}
    set gated {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *DFF* $name] && ![string match SDF* $name]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [clock_origin [$iterm getNet]] root behind_gate
        if {$root ne $clock} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$behind_gate} {
            lappend gated $arrival
        } else {
            lappend free $arrival
        }
    }
    if {$free eq {} || $gated eq {}} {
        error "balance: no free or no gated flops on $clock"
    }
    return [list $free $gated]
}

proc delay_register_tree {clock root_name buffer rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        lassign [flop_arrivals $clock] free gated
        set gap [expr {[median $gated] - [median $free]}]
        puts [format "balance: register tree round %d, free flops %.1f ps, gated flops %.1f ps (medians)" \
            $round [median $free] [median $gated]]
        if {$gap < 10.0} break
        set net [$block findNet $root_name]
        if {$net eq "NULL"} {
            error "balance: no register tree root net $root_name"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        set box [$driver getBBox]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $buffer -net [get_nets $root_name] \
            -buffer_name register_tree_delay_$round -net_name register_tree_delay_net_$round \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
}

proc view_clock_tree_path {lib_file kind} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set delays {}
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;[^\}]*?values\s*\(\s*"([0-9.eE+-]+)"} $kind]
    foreach {match values} [regexp -all -inline $pattern $text] {
        lappend delays $values
    }
    if {$delays eq {}} {
        error "balance: no ${kind}_clock_tree_path in $lib_file"
    }
    return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}]
}

# The partition's flops arrive between the view's min and max clock tree
# paths after its clock pin. Aligning their latest flops to the engine's
# median left the earliest ones a whole partition spread (83 ps at SS)
# before it (eclock-2); CTS_PARTITION_INSERTION=middle aligns the middle of
# that window instead.
proc partition_alignment {} {
    set alignment max
    if {[info exists ::env(CTS_PARTITION_INSERTION)]} {
        set alignment $::env(CTS_PARTITION_INSERTION)
    }
    if {$alignment ni {max middle}} {
        error "balance: CTS_PARTITION_INSERTION $alignment is neither max nor middle"
    }
    return $alignment
}

# The engine's flops that a partition is aligned with: their median, or with
# the middle alignment the middle of their 1st and 99th percentiles, so that
# the two windows share a centre
proc engine_flop_centre {arrivals} {
    if {[partition_alignment] eq "max"} {
        return [median $arrivals]
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    return [expr {([lindex $arrivals [expr {$count / 100}]] + [lindex $arrivals [expr {$count * 99 / 100}]]) / 2.0}]
}

proc view_insertion_delay {lib_file} {
    set late [view_clock_tree_path $lib_file max]
    if {[partition_alignment] eq "middle"} {
        set early [view_clock_tree_path $lib_file min]
        puts [format "balance: partition insertion %.1f to %.1f ps, aligned at the middle" $early $late]
        return [expr {($early + $late) / 2.0}]
    }
    return $late
}

proc delay_partition_clocks {clock insertion buffer step_ps rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        lassign [flop_arrivals $clock] free gated
        set target [engine_flop_centre [concat $free $gated]]
        set moved 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || ![$iterm isClocked]} continue
                set pin_name [[$iterm getMTerm] getName]
                set arrival [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
                set flops [expr {$arrival + $insertion}]
                if {$round == 1 || $flops < $target - $step_ps} {
                    puts [format "balance: partition round %d, %s flops at %.1f ps, engine flops %.1f ps" \
                        $round [$inst getName] $flops $target]
                }
                if {$flops >= $target - $step_ps} continue
                set count [expr {max(1, int(($target - $flops) / (2 * $step_ps)))}]
                set pin_box [$iterm getBBox]
                set dbu [$block getDbUnitsPerMicron]
                for {set index 0} {$index < $count} {incr index} {
                    insert_buffer -buffer_cell $buffer -net [get_nets [[$iterm getNet] getName]] \
                        -load_pins [get_pins [$inst getName]/$pin_name] \
                        -buffer_name partition_clock_delay_${round}_${moved}_$index \
                        -net_name partition_clock_delay_net_${round}_${moved}_$index \
                        -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
                }
                incr moved
            }
        }
        if {$moved == 0} break
    }
}

# A dummy load of the tree builder has no net on its output
proc clock_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc balance_clock_leaves {clock rounds step_ps buffer} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        lassign [flop_arrivals $clock] free gated
        if {$round == 1} {
            set all [lsort -real [concat $free $gated]]
            set target [lindex $all [balance_target_index [llength $all]]]
        }

        # Delay each early leaf buffer by one buffer ahead of its input
        set moved 0
        set leaves 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[lindex [clock_origin $net] 0] ne $clock} continue
            set arrivals {}
            set leaf 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set name [[[$iterm getInst] getMaster] getName]
                if {[string match *DFF* $name] || [string match SDF* $name]} {
                    lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                } elseif {![[[$iterm getInst] getMaster] isBlock] && ![clock_dummy_load [$iterm getInst]]} {
                    set leaf 0
                }
            }
            if {!$leaf || $arrivals eq {}} continue
            incr leaves
            set latest [tcl::mathfunc::max {*}$arrivals]
            if {$latest >= $target - $step_ps} continue
            set input [$inst findITerm A]
            set pin_box [$input getBBox]
            set dbu [$block getDbUnitsPerMicron]
            set count [expr {max(1, int(($target - $latest) / (2 * $step_ps)))}]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $buffer -net [get_nets [[$input getNet] getName]] \
                    -load_pins [get_pins [$inst getName]/A] \
                    -buffer_name clock_leaf_delay_${round}_${moved}_$index \
                    -net_name clock_leaf_delay_net_${round}_${moved}_$index \
                    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
            }
            incr moved
        }
        puts [format "balance: leaf round %d, target %.1f ps, %d of %d leaf buffers delayed" $round $target $moved $leaves]
        if {$moved == 0} break
        detailed_placement
    }
}

proc delay_engine_root {clock insertion buffer step_ps} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    lassign [flop_arrivals $clock] free gated
    set engine [engine_flop_centre [concat $free $gated]]
    set latest 0.0
    set root ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match partition_clock_root_* [$inst getName]]} {
            set root [[$inst findITerm A] getNet]
        }
        if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isClocked]} continue
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            set latest [expr {max($latest, $arrival + $insertion)}]
        }
    }
    if {$root eq ""} {
        error "balance: no partition clock buffer at the root"
    }
    puts [format "balance: engine flops %.1f ps, latest partition flops %.1f ps" $engine $latest]
    if {$latest - $engine < $step_ps} return
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] || [string match partition_clock_root_* [[$iterm getInst] getName]]} continue
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [expr {int(($latest - $engine) / (2 * $step_ps))}]
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
        set box [[lindex [$root getITerms] 0] getBBox]
        insert_buffer -buffer_cell $buffer -net [get_nets [$root getName]] -load_pins $loads \
            -buffer_name engine_clock_delay_$index -net_name engine_clock_delay_net_$index \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        set loads [get_pins engine_clock_delay_$index/A]
    }
    puts "balance: $count buffers ahead of the engine's tree"
}
