# Clock branches balanced by threshold voltage, sourced by the ECO stage
#
# At the engine the latest sinks sit behind clock gates whose branches
# carry the gate's own delay buffer and two leaf delay buffers
# (u_remap.accumulator[48:59] behind _72547_ at 766 ps at SS, 87 ps after
# the sinks' median), and the first are two hash code SRAMs on their own
# drivers (633 and 640 ps). A clock cell whose every sink comes more than
# ECO_CLOCK_VT_LATE_PS after the median takes the fastest threshold voltage
# of its cell; a driver whose every sink comes more than ECO_CLOCK_VT_EARLY_PS
# before the median takes the slowest. The flavours share footprint and
# pins, so no wire changes and the stage routes none of these nets again.

proc eco_clock_vt_sinks {clock} {
    set sinks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match fakeram* $name]} {
            set pin_name clk
        } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
            set pin_name CLK
        } else {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/$pin_name]
        if {$pin eq ""} continue
        if {[lsearch [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        dict set sinks [get_full_name $pin] $arrival
    }
    return $sinks
}

# Every clock cell above a sink, up to the root, with the sinks below it
proc eco_clock_vt_cells {sinks} {
    set below [dict create]
    dict for {name arrival} $sinks {
        set pin [get_pins $name]
        for {set depth 0} {$depth < 40} {incr depth} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {$driver eq ""} break
            set cell [get_cells -of_objects $driver]
            set lib_name [get_name [get_lib_cells -of_objects $cell]]
            if {![regexp {^(BUF|INV|ICG)} $lib_name]} break
            dict lappend below [get_full_name $cell] $arrival
            if {[string match ICG* $lib_name]} {
                set pin [get_pins [get_full_name $cell]/CLK]
            } else {
                set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
            }
        }
    }
    return $below
}

proc eco_clock_vt_flavour {inst flavour} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> base vt]} {
        return ""
    }
    if {$vt eq $flavour} {
        return ""
    }
    set master [[ord::get_db] findMaster $base$flavour]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        return ""
    }
    return $master
}

set block [ord::get_db_block]
set sinks [eco_clock_vt_sinks $::env(ECO_CLOCK_VT_CLOCK)]
set arrivals [lsort -real [dict values $sinks]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "eco: clock %s sinks %d, %.1f to %.1f ps, median %.1f ps" $::env(ECO_CLOCK_VT_CLOCK) \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $median]
set swapped 0
dict for {name times} [eco_clock_vt_cells $sinks] {
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set flavour ""
    if {$first > $median + $::env(ECO_CLOCK_VT_LATE_PS)} {
        set flavour SL
    } elseif {$last < $median - $::env(ECO_CLOCK_VT_EARLY_PS)} {
        set flavour R
    }
    if {$flavour eq ""} continue
    set inst [$block findInst $name]
    set master [eco_clock_vt_flavour $inst $flavour]
    if {$master eq ""} continue
    puts [format "eco: clock cell %s (%s, %d sinks at %.1f to %.1f ps) to %s" $name \
        [[$inst getMaster] getName] [llength $times] $first $last [$master getName]]
    replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
    incr swapped
}
set arrivals [lsort -real [dict values [eco_clock_vt_sinks $::env(ECO_CLOCK_VT_CLOCK)]]]
puts [format "eco: %d clock cells swapped, sinks now %.1f to %.1f ps" $swapped [lindex $arrivals 0] [lindex $arrivals end]]

# Partition clock pins: each partition's own delay chain (the cells whose
# output drives nothing but the chain) takes the fast flavour, one cell at a
# time from the pin upward, until the pin comes within
# ECO_CLOCK_VT_PARTITION_PS of the earliest partition pin. The four copies
# share one clock tree, so their sinks differ by their pins' arrivals only:
# in flat timing partition 0's median came 30.4 ps after the engine's and
# partition 3's 6.9 ps, and partition 0's latest sink set the skew through
# the hierarchy at 116.4 ps (own-7).
if {[info exists ::env(ECO_CLOCK_VT_PARTITION_PS)]} {
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    set target [expr {[tcl::mathfunc::min {*}$times] + $::env(ECO_CLOCK_VT_PARTITION_PS)}]
    foreach pin $pins {
        set name [get_full_name $pin]
        set before [get_property $pin arrival_max_rise]
        # The pin's exclusive chain, nearest first
        set chain {}
        set load $pin
        for {set depth 0} {$depth < 40} {incr depth} {
            set net [get_nets -of_objects $load]
            # Dummy loads that the tree builder hung on a net don't count
            set loads 0
            foreach load_pin [get_pins -of_objects $net -filter "direction==input"] {
                if {![string match clkload* [get_full_name [get_cells -of_objects $load_pin]]]} { incr loads }
            }
            if {$loads != 1} break
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$driver eq ""} break
            set cell [get_cells -of_objects $driver]
            if {![regexp {^BUF} [get_name [get_lib_cells -of_objects $cell]]]} break
            lappend chain $cell
            set load [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
        }
        set moved 0
        foreach cell $chain {
            if {[get_property $pin arrival_max_rise] <= $target} break
            set master [get_name [get_lib_cells -of_objects $cell]]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} continue
            set next $base[expr {$vt eq "R" ? "L" : "SL"}]
            if {[get_lib_cells -quiet */$next] eq ""} continue
            replace_cell $cell [lindex [get_lib_cells */$next] 0]
            incr moved
        }
        puts [format "eco: partition clock pin %s %.1f to %.1f ps (target %.1f ps), %d of %d chain cells faster" \
            $name $before [get_property $pin arrival_max_rise] $target $moved [llength $chain]]
    }
}
