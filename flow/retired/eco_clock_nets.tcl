# Clock net repair on the routed engine

set ::open_spef $::env(OUT)/$::env(SPEF_IN).spef
set ::clock_tree_built 1
source $::env(OPEN_TCL)
source flow/scripts/names.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
puts [format "clock_nets: WNS %.1f ps, hold WNS %.1f ps before" [sta::worst_slack -max] [sta::worst_slack -min]]

# Find clock drivers whose loads see a slow edge
# A clock net that the global route took round a detour leaves its load
# with a slow edge and the sinks below late (release-1: the accumulator's
# gate _72547_ and repair buffer wire11691, 155.7 and 206.0 ps at SS, set the
# engine's skew at 141.9 ps). The driver takes a stronger size and its nets
# get a fresh global route.
set limit $::env(ECO_CLOCK_NET_SLEW_PS)
set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max_rise]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$driver eq "" || $worst <= $limit} continue
    set name [$driver getName]
    if {[string match partition_clock* $name]} continue
    if {![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} continue
    lappend drivers [list $worst $name]
}
set drivers [lsort -real -decreasing -index 0 $drivers]
puts "clock_nets: [llength $drivers] clock drivers with a load slew over $limit ps"

# Size each driver up within its flavour
proc clock_nets_stronger {master} {
    if {![regexp {^(BUF|ICG)x([0-9p]+)[a-zA-Z]*(_ASAP7_75t_[A-Z]+)$} $master -> family size flavour]} { return "" }
    set target [expr {$family eq "BUF" ? "BUFx12f" : "ICGx4"}]
    set strength [string map {p .} $size]
    if {$strength >= [expr {$family eq "BUF" ? 12 : 4}]} { return "" }
    return $target$flavour
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set resized 0
foreach item [lrange $drivers 0 [expr {$::env(ECO_CLOCK_NET_MAX) - 1}]] {
    lassign $item slew name
    set master [[[$block findInst $name] getMaster] getName]
    set stronger [clock_nets_stronger $master]
    if {$stronger eq "" || [get_lib_cells -quiet */$stronger] eq ""} {
        puts [format "clock_nets: %s (%s) %.1f ps, no stronger size" $name $master $slew]
        continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
    incr resized
    puts [format "clock_nets: %s %s to %s, load slew %.1f ps" $name $master $stronger $slew]
}
if {[llength $drivers] > $::env(ECO_CLOCK_NET_MAX)} {
    puts "clock_nets: [expr {[llength $drivers] - $::env(ECO_CLOCK_NET_MAX)}] more drivers over the limit left as they are"
}

# Legalize the resized cells, every other cell held
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Drop the wires of every net on a changed cell
set touched [dict create]
foreach inst [$block getInsts] {
    lassign [dict get $before [$inst getName]] old_master old_location
    if {$old_master eq [[$inst getMaster] getName] && $old_location eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "clock_nets: $resized cells resized, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_iterations $::env(GRT_ALLOW_CONGESTION) -allow_congestion
dict for {name net} $touched {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    puts [format "clock_nets: %s guides over %.1f um" $name [expr {$length / double($dbu)}]]
}
# A trial of the edits alone stops here and writes nothing
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
    puts "clock_nets: stopped before routing (ECO_STOP_BEFORE_ROUTE)"
    exit
}

# Route the dropped nets. A pin that the router finds without an access
# point (DRT-1231, u_egress.page_data[908]_reg/SE in a trial on the release
# engine, far from every change) gets its net's wires dropped too, and the
# route starts again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/clock_nets_violations.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt > 2 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
        error "clock_nets: detailed routing stopped ($message)"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock_nets: detailed routing stopped ($message)"
    }
    set net [$iterm getNet]
    puts "clock_nets: $pin_name without an access point, routing [$net getName] again"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -congestion_iterations $::env(GRT_ALLOW_CONGESTION) -allow_congestion
}
if {![design_is_routed]} {
    error "clock_nets: some nets are not routed"
}

# Fill the rows again, without decap cells
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose -report_file_name $reports/clock_nets_legality.txt
write_db $out/$::env(STAGE_OUT).odb
