# Clock lift for endpoints that come late
#
# A clock gate is clocked ahead of its registers by the depth of its gated
# subtree (about 110 ps at SS in the partition), so an enable computed from
# an input port has that much less of the cycle than the registers' own
# inputs (resp_ready into the ICG _53094_ at -12.0 ps in signoff-14, with its
# 136 registers' launched paths 575 ps clear). A delay cell at the gate's
# clock pin, whose net is a two-pin net from the gate's own delay buffer,
# lifts the gate and its registers together and leaves the tree above it as
# it is. A flip-flop that misses the margin (resp_ready into pending[4:0])
# is lifted with its whole leaf: the delay cell goes ahead of the leaf
# driver's input, so the leaf net keeps its wires. A gate or a leaf is
# lifted only if the paths that its registers launch keep
# ECO_SKEW_SETUP_ROOM_PS of setup slack; the stage's hold repair follows.
# ECO_SKEW_STAGES delay cells go in series (default 1); ECO_SKEW_KINDS
# names what may be lifted (default "gate leaf"). With ECO_SKEW_BY_VT, the
# leaf driver, or the gate and its delay buffer, take the slow threshold
# voltage in place instead: two BUFx2 delay cells ahead of a leaf driver
# lifted its leaf by about 93 ps at SS once routed, not the 26 ps planned,
# and broke hold by 36 ps (wire-3).

proc eco_skew_worst {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set dbu [$block getDbUnitsPerMicron]
set kinds {gate leaf}
if {[info exists ::env(ECO_SKEW_KINDS)]} {
    set kinds $::env(ECO_SKEW_KINDS)
}
set by_vt [expr {[info exists ::env(ECO_SKEW_BY_VT)] && $::env(ECO_SKEW_BY_VT)}]
set stages 1
if {[info exists ::env(ECO_SKEW_STAGES)]} {
    set stages $::env(ECO_SKEW_STAGES)
}

# The registers under a clock net, through its buffers and gates
proc eco_skew_sinks {net} {
    set cells {}
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    lappend cells $cell
                }
            }
        }
        set front $next
    }
    return $cells
}

# Collect the late endpoints: a clock gate lifts at its own clock pin, a
# flip-flop with its leaf driver
set lifts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $::env(SETUP_MARGIN_PS)] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -of_objects $endpoint]
    set lib_name [get_name [get_lib_cells -of_objects $cell]]
    set inst [sta::sta_to_db_inst $cell]
    if {[string match ICG* $lib_name]} {
        set pin [$inst findITerm CLK]
        set kind gate
    } elseif {[regexp {^(SDF|DFF)} $lib_name] && "leaf" in $kinds} {
        set net [[$inst findITerm CLK] getNet]
        set pin ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[regexp {^BUF} [[$driver getMaster] getName]]} {
                    set pin [$driver findITerm A]
                }
            }
        }
        if {$pin eq ""} continue
        set kind leaf
    } else {
        continue
    }
    set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {![dict exists $lifts $key]} {
        dict set lifts $key [list $kind [get_property $path slack] [get_full_name $endpoint]]
    }
}

set lifted 0
dict for {key entry} $lifts {
    lassign $entry kind slack endpoint
    set pin [get_pins $key]
    set db_pin [sta::sta_to_db_pin $pin]
    set driver_inst [$db_pin getInst]
    if {$kind eq "gate"} {
        set registers [eco_skew_sinks [[$driver_inst findITerm GCLK] getNet]]
    } else {
        set registers [eco_skew_sinks [[lindex [lmap t [$driver_inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0] getNet]]
    }
    set outputs {}
    set inputs {}
    foreach register $registers {
        foreach register_pin [get_pins -of_objects [get_cells [$register getName]]] {
            set direction [get_property $register_pin direction]
            if {$direction eq "output"} {
                lappend outputs $register_pin
            } elseif {$direction eq "input" && ![get_property $register_pin is_clock]} {
                lappend inputs $register_pin
            }
        }
    }
    set setup_out [eco_skew_worst $outputs slack_max]
    set hold_in [eco_skew_worst $inputs slack_min]
    if {$setup_out eq "" || $setup_out < $::env(ECO_SKEW_SETUP_ROOM_PS)} {
        puts [format "eco: %s %s (for %s at %.1f ps) not lifted, its registers launch paths at %s ps" \
            $kind $key $endpoint $slack $setup_out]
        continue
    }
    # By threshold voltage: the leaf driver, or the gate and its own delay
    # buffer, take the slow flavour in place, and no wire changes
    if {$by_vt} {
        set cells [list $driver_inst]
        if {$kind eq "gate"} {
            foreach iterm [[[$driver_inst findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    lappend cells [$iterm getInst]
                }
            }
        }
        set swapped {}
        foreach cell $cells {
            set name [[$cell getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base vt]} continue
            set slower [expr {$vt eq "SL" ? "L" : "R"}]
            if {[get_lib_cells -quiet */$base$slower] eq ""} continue
            replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$base$slower] 0]
            lappend swapped "[$cell getName] $name to $base$slower"
        }
        incr lifted [llength $swapped]
        puts [format "eco: %s %s (for %s at %.1f ps) lifted in place: %s (%d registers, setup from them %.1f ps, hold into them %.1f ps before)" \
            $kind $key $endpoint $slack [join $swapped ", "] [llength $registers] $setup_out $hold_in]
        continue
    }
    set box [$driver_inst getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        incr lifted
        insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins [list $key] -location $location \
            -buffer_name eco_lift_delay_$lifted -net_name eco_lift_net_$lifted
    }
    puts [format "eco: %s %s (for %s at %.1f ps) lifted by %d delay cells (%d registers, setup from them %.1f ps, hold into them %.1f ps before)" \
        $kind $key $endpoint $slack $stages [llength $registers] $setup_out $hold_in]
}
puts "eco: $lifted lift delay cells"
