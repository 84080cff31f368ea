# SRAM clocks on the register tree

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well before the flops around them. Take their clock pins off the net
# before the tree is built, then join each to the leaf net of the nearest
# flop behind buffers only from the same clock root, where the clock arrives
# as it does at that flop. Without the root check an SRAM joined the TCK tree.
proc clock_root {net} {
    if {[info exists ::clock_roots($net)]} {
        return $::clock_roots($net)
    }
    set root $net
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            set root ""
        } else {
            set root [clock_root [[$driver findITerm A] getNet]]
        }
    }
    set ::clock_roots($net) $root
    return $root
}

proc detach_macro_clocks {} {
    set ::detached_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
        set iterm [$inst findITerm clk]
        set root [clock_root [$iterm getNet]]
        if {$root eq ""} {
            error "cts: [$inst getName] has a clock behind a cell other than a buffer"
        }
        lappend ::detached_clocks [list $inst $iterm [$root getName]]
        $iterm disconnect
    }
    puts "cts: took [llength $::detached_clocks] SRAM clock pins off the tree"
}

proc attach_macro_clocks {} {
    set block [ord::get_db_block]
    array unset ::clock_roots
    foreach entry $::detached_clocks {
        lassign $entry inst iterm root_name
        set box [$inst getBBox]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

        # Find the nearest flop behind buffers only of the same clock
        set best ""
        set best_distance 1e18
        foreach candidate [$block getInsts] {
            set name [[$candidate getMaster] getName]
            if {![string match *DFF* $name] && ![string match SDF* $name]} continue
            set clock [$candidate findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set root [clock_root [$clock getNet]]
            if {$root eq "" || [$root getName] ne $root_name} continue
            set location [$candidate getLocation]
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [$clock getNet]
            }
        }
        # Feed the SRAM from a twin of the flop's leaf buffer, driven from
        # the leaf buffer's own input. The SRAM's clock pin (25 fF) weighs as
        # much as 40 flops, and hung on the leaf net it slowed the flops'
        # clock edges to 139 ps at TT against 60 (signoff-5).
        set leaf_buffer ""
        foreach term [$best getITerms] {
            if {[$term isOutputSignal]} {
                set leaf_buffer [$term getInst]
            }
        }
        if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
            $iterm connect $best
            puts [format "cts: %s clock joins %s, %.1f um away" [$inst getName] [$best getName] \
                [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
            continue
        }
        if {![info exists ::sram_clock_twins]} {
            set ::sram_clock_twins 0
        }
        set index $::sram_clock_twins
        incr ::sram_clock_twins
        set twin [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buf_$index]
        set twin_net [odb::dbNet_create $block sram_clock_$index]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        $iterm connect $twin_net
        set core [$block getCoreArea]
        set twin_x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$twin getMaster] getWidth])}]
        set twin_y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$twin getMaster] getHeight])}]
        $twin setLocation $twin_x $twin_y
        $twin setPlacementStatus PLACED
        puts [format "cts: %s clock fed by sram_clock_buf_%d, a twin of %s, whose leaf is %.1f um away" \
            [$inst getName] $index [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

# Partition clocks at the root
# With the partitions on the tree, the tree builder clocks them early by
# their insertion delay on a macro tree of their own, and the clock gates
# ride on that tree. The gated and free flops then share only the clock
# port's buffers, and their arrivals part by up to 130 ps at FF although they
# meet at SS (run ects-3). So the partitions' clock pins come off the net as
# well, the tree is built for the engine alone, and each partition is fed
# from the tree's root by a buffer of its own, whose long wire
# repair_clock_nets then buffers. The balance step matches the two levels.
proc detach_partition_clocks {} {
    set ::detached_partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isClocked]} continue
            lappend ::detached_partitions [list $inst $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
    puts "cts: took [llength $::detached_partitions] partition clock pins off the tree"
}

proc attach_partition_clocks {buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach entry $::detached_partitions {
        lassign $entry inst iterm net_name
        set net [$block findNet $net_name]
        $iterm connect $net
        set location {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set box [$term getBBox]
                set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
            }
        }
        if {$location eq {}} {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
            }
        }
        insert_buffer -buffer_cell $buffer -net [get_nets $net_name] \
            -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -buffer_name partition_clock_root_$index -net_name partition_clock_$index -location $location
        puts "cts: [$inst getName] clock fed from $net_name by partition_clock_root_$index"
        incr index
    }
    repair_clock_nets -max_wire_length 60

    # Tidy the leaf nets for the balance steps
    source flow/scripts/balance.tcl
    split_mixed_leaves core_clk
    centre_clock_leaves core_clk 10
}

# Leaf nets
# Move each leaf buffer to the centre of its flops. The tree builder leaves
# some leaf buffers at an H-tree tap across a macro from their flops, and the
# router then detours the leaf net on M2 and M3 (clknet_leaf_1__42210_: 112 um
# of wire for 34 um of span, 135 ps at the clock pins at TT).
proc centre_clock_leaves {clock reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    array unset ::clock_origin
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[lindex [clock_origin $net] 0] ne $clock} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {![string match *DFF* $name] && ![string match SDF* $name]} continue
            set box [$iterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set location [$inst getLocation]
        set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
        if {$distance <= $reach_um} continue
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        incr moved
    }
    puts "cts: moved $moved $clock leaf buffers to the centre of their flops"
}

# Give the flops of a leaf net that also feeds a buffer a leaf buffer of
# their own, a twin of the net's driver. balance_clock_leaves delays only
# nets that reach flops alone, and a net shared with a long-wire buffer kept
# its flops about 90 ps early (u_ingress.config_program, signoff-12).
proc split_mixed_leaves {clock} {
    set block [ord::get_db_block]
    set index 0
    array unset ::clock_origin
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[lindex [clock_origin $net] 0] ne $clock} continue
        set flops {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set name [[$load getMaster] getName]
            if {[string match *DFF* $name] || [string match SDF* $name]} {
                lappend flops $iterm
            } elseif {![[$load getMaster] isBlock] && ![clock_dummy_load $load]} {
                incr others
            }
        }
        if {$flops eq {} || $others == 0} continue
        set twin [odb::dbInst_create $block [$inst getMaster] clock_leaf_split_$index]
        set twin_net [odb::dbNet_create $block clock_leaf_split_net_$index]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach iterm $flops {
            $iterm disconnect
            $iterm connect $twin_net
        }
        set location [$inst getLocation]
        $twin setLocation [lindex $location 0] [lindex $location 1]
        $twin setPlacementStatus PLACED
        incr index
    }
    puts "cts: gave the flops of $index shared $clock leaf nets a leaf buffer of their own"
}
