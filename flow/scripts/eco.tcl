# Timing repair on the routed database, with an electrical round first when
# ECO_ELECTRICAL is set

# Read the extracted wires of the routed design, ahead of the constraints
# (flow/scripts/open.tcl). ASAP7 has one set of extraction rules, so both
# corners read one SPEF. A threshold-voltage stage keeps its input's wires
# and SPEF (SPEF_IN).
set spef_stage $::env(STAGE_IN)
if {[info exists ::env(SPEF_IN)]} {
    set spef_stage $::env(SPEF_IN)
}
set ::open_spef $::env(OUT)/$spef_stage.spef
set ::clock_tree_built 1
source $::env(OPEN_TCL)
source flow/scripts/names.tcl
set block [ord::get_db_block]
set reports $out/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
puts [format "eco: WNS %.1f ps, hold WNS %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]

# Note each cell's master and place, so that changed cells are found later
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup by sizing alone, then hold at both corners. Unchanged cells
# are held in place, so that only new and resized cells move.
global_route -start_incremental
if {[info exists ::env(ECO_ELECTRICAL)] && $::env(ECO_ELECTRICAL)} {
    source flow/scripts/eco_electrical.tcl
}
if {[info exists ::env(ECO_PORT_NETS)] && $::env(ECO_PORT_NETS)} {
    source flow/scripts/eco_port_nets.tcl
}
if {[info exists ::env(ECO_CLOCK)] && $::env(ECO_CLOCK)} {
    source flow/scripts/eco_clock.tcl
}
# Hold margin out of hardened blocks, read before any clock change (an
# OpenSTA assertion stopped the engine's stage when this ran after them)
if {[info exists ::env(ECO_CROSSING_HOLD_PS)]} {
    source flow/scripts/eco_crossing_hold.tcl
}
# Clock branches next, since they move the launch of the late paths that
# the lift step reads
if {[info exists ::env(ECO_CLOCK_VT)] && $::env(ECO_CLOCK_VT)} {
    source flow/scripts/eco_clock_vt.tcl
}
if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)} {
    source flow/scripts/eco_skew.tcl
}
set repair [expr {![info exists ::env(ECO_TIMING)] || $::env(ECO_TIMING)}]
set sizing [expr {$repair || ([info exists ::env(ECO_SETUP_SIZING)] && $::env(ECO_SETUP_SIZING))}]
if {$sizing} {
    # Registers keep their size where ECO_KEEP_REGISTERS is set: a resized
    # flip-flop's clock leaf net is routed again, and one such reroute came
    # back with a 57 ps detour and failed hold by 42 ps (wire-1)
    set kept_registers {}
    if {[info exists ::env(ECO_KEEP_REGISTERS)] && $::env(ECO_KEEP_REGISTERS)} {
        foreach inst [$block getInsts] {
            if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
                lappend kept_registers [get_cells [$inst getName]]
            }
        }
        set_dont_touch $kept_registers
        puts "eco: [llength $kept_registers] registers and clock gates kept at their size"
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal
    if {$kept_registers ne {}} {
        unset_dont_touch $kept_registers
    }
    puts [format "eco: WNS %.1f ps after setup sizing" [sta::worst_slack -max]]
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
if {$repair || ([info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD))} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# Repair the scan paths in shift
# The functional constraints hold scan_en and scan_in at 0, so only the
# shift mode times the enable's buffer tree and the chain heads. Setup is
# repaired by sizing alone, because buffering rebuilds nets from global
# routes that a routed database no longer holds whole (RSZ-0074).
if {$repair && [info exists ::env(SDC_SHIFT)]} {
    unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
    source $::env(SDC_SHIFT)
    puts [format "eco: shift WNS %.1f ps, hold WNS %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    puts [format "eco: shift WNS %.1f ps, hold WNS %.1f ps after repair" [sta::worst_slack -max] [sta::worst_slack -min]]
    unset_case_analysis [get_ports test_mode]
    source $::env(SDC_FUNC)
}
# A held cell that a later repair resized must move: held, its larger
# footprint overlaps its neighbours, and the legalizer then fails on the
# whole block (DPL-0033 in both partition ECO stages, after the shift repair
# resized held cells)
set unheld 0
foreach inst $held {
    if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
        $inst setPlacementStatus PLACED
        incr unheld
    }
}
puts "eco: $unheld held cells resized after they were held, free to move"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Legalize again with every cell free if a resized cell still overlaps its
# locked neighbours, which the partition's ECO found only after an hour of
# routing (DPL-0033)
if {[catch {check_placement} message]} {
    puts "eco: overlaps after the held placement ($message), placing again with every cell free"
    detailed_placement
    check_placement
}

# Drop the wires of every net on a new, resized or moved cell and on its
# neighbours, whose pins the changed cell can cut off from the router
set dbu [$block getDbUnitsPerMicron]
set reach_um 2.0
if {[info exists ::env(ECO_REACH_UM)]} {
    set reach_um $::env(ECO_REACH_UM)
}
set reach [expr {round($reach_um * $dbu)}]
set buckets [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets "[expr {[$box xMin] / (5 * $dbu)}] [expr {[$box yMin] / (5 * $dbu)}]" $inst
}
# A threshold-voltage swap in place keeps its pins, so its wires stay
set changed {}
set swapped_in_place 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_location
        if {$old_location eq [$inst getLocation]} {
            if {$old_master eq $master} continue
            if {[regsub {_75t_[A-Z]+$} $old_master ""] eq [regsub {_75t_[A-Z]+$} $master ""]} {
                incr swapped_in_place
                continue
            }
        }
    }
    lappend changed $inst
}
puts "eco: $swapped_in_place cells swapped to another threshold voltage in place keep their wires"
# Keep the scan enable tree's wires unless its own cells changed, since a
# reroute of that tree slowed shift by 40 ps once (trial eco2-2)
set scan_enable_nets [dict create]
if {[info exists ::env(ECO_KEEP_SCAN_ENABLE)] && $::env(ECO_KEEP_SCAN_ENABLE)} {
    set front [list [[$block findBTerm scan_en] getNet]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {[dict exists $scan_enable_nets [$net getName]]} continue
            dict set scan_enable_nets [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} continue
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    puts "eco: [dict size $scan_enable_nets] scan enable nets kept unless their own cells change"
}
set touched [dict create]
set kept_near [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / (5 * $dbu)}]
    set row [expr {[$box yMin] / (5 * $dbu)}]
    set near [list $inst]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $buckets $key]} continue
            foreach other [dict get $buckets $key] {
                set other_box [$other getBBox]
                if {[$other_box xMax] + $reach < [$box xMin] || [$box xMax] + $reach < [$other_box xMin]} continue
                if {[$other_box yMax] + $reach < [$box yMin] || [$box yMax] + $reach < [$other_box yMin]} continue
                lappend near $other
            }
        }
    }
    # A neighbour's clock nets keep their wires: a clock root with its
    # non-default rule could not be routed again in the partition's second
    # ECO stage (GRT-0232 after GRT-0273)
    foreach cell $near {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {$cell ne $inst && [$net getSigType] eq "CLOCK"} continue
            if {$cell ne $inst && [dict exists $scan_enable_nets [$net getName]]} {
                dict set kept_near [$net getName] $net
                continue
            }
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets rerouted"
puts [format "eco: WNS %.1f ps, hold WNS %.1f ps after repair, before routing" [sta::worst_slack -max] [sta::worst_slack -min]]
puts "eco: slew violators [sta::max_slew_violation_count] before routing, with estimated wires on changed nets"
# A trial of the edits alone stops here and writes nothing
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
    puts "eco: stopped before routing (ECO_STOP_BEFORE_ROUTE)"
    exit
}
# Overflow left by the incremental route goes to the detailed router when
# GRT_ALLOW_CONGESTION is set
if {[info exists ::env(GRT_ALLOW_CONGESTION)]} {
    global_route -end_incremental -congestion_iterations $::env(GRT_ALLOW_CONGESTION) -allow_congestion
} else {
    global_route -end_incremental
}

# Route the dropped nets. Should a pin still lack an access point, first
# route again the scan enable nets kept beside the changed cells (a new cell
# beside a scan flip-flop left its SE pin without access at the engine:
# DRT-1231 on u_egress.page_data[908]_reg/SE); then drop every signal wire
# and route the whole block again from fresh guides.
set routed [expr {![catch {detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_violations.rpt -verbose 1} message]}]
if {!$routed && [string match *DRT-1231* $message] && [dict size $kept_near] > 0} {
    puts "eco: detailed routing stopped ($message), routing the [dict size $kept_near] scan enable nets kept beside changed cells again"
    global_route -start_incremental
    dict for {name net} $kept_near {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {[info exists ::env(GRT_ALLOW_CONGESTION)]} {
        global_route -end_incremental -congestion_iterations $::env(GRT_ALLOW_CONGESTION) -allow_congestion
    } else {
        global_route -end_incremental
    }
    set routed [expr {![catch {detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_violations.rpt -verbose 1} message]}]
}
if {!$routed} {
    # A full reroute of the engine takes hours: there the stage stops instead
    if {[info exists ::env(ECO_NO_FULL_REROUTE)] && $::env(ECO_NO_FULL_REROUTE)} {
        error "eco: detailed routing stopped ($message)"
    }
    puts "eco: detailed routing stopped ($message), routing every net again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_iterations 50
    detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_violations.rpt -verbose 1
}
if {![design_is_routed]} {
    error "eco: some nets are not routed"
}

# Fill the rows again, without decap cells, whose shapes can break spacing
# to wires that are already routed
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose -report_file_name $reports/eco_legality.txt

write_db $out/$::env(STAGE_OUT).odb
