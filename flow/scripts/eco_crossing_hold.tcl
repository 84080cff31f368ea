# Hold margin on paths out of hardened blocks, sourced by the ECO stage
#
# A partition's fast view reads hold on the paths out of it more than 13 ps
# better than flat timing does on the same netlists (resp_code[55] of
# partition 1 into u_egress: +11.4 ps by the view at FF, -2.0 ps flat, run
# own-6). Each endpoint whose hold path starts at a hardened block and reads
# under ECO_CROSSING_HOLD_PS gets a delay cell ahead of its pin, where the
# pin's setup slack leaves ECO_CROSSING_SETUP_ROOM_PS.

set dbu [$block getDbUnitsPerMicron]
set blocks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
        dict set blocks [get_full_name [get_cells [$inst getName]]] 1
    }
}
set delayed 0
set skipped 0
# Bring both searches up to date before the paths are read
sta::worst_slack -max
sta::worst_slack -min
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $::env(ECO_CROSSING_HOLD_PS)]
puts "eco: [llength $paths] hold paths under $::env(ECO_CROSSING_HOLD_PS) ps, [dict size $blocks] hardened blocks"
# Collect the endpoints first, from the paths alone: a pin's slack query
# runs the search again and leaves the paths stale (an OpenSTA assertion)
set candidates {}
foreach path $paths {
    # A start pin's instance by name: a port has none
    set start [get_full_name [get_property $path startpoint]]
    set slash [string last / $start]
    if {$slash < 0 || ![dict exists $blocks [string range $start 0 [expr {$slash - 1}]]]} continue
    lappend candidates [get_full_name [get_property $path endpoint]]
}
set endpoints {}
foreach name [lsort -unique $candidates] {
    set setup [get_property [get_pins $name] slack_max]
    if {![string is double -strict $setup] || $setup < $::env(ECO_CROSSING_SETUP_ROOM_PS)} {
        incr skipped
        continue
    }
    lappend endpoints $name
}
foreach name $endpoints {
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    incr delayed
    insert_buffer -buffer_cell $::env(ECO_CROSSING_HOLD_CELL) -load_pins [list $name] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_crossing_hold_$delayed -net_name eco_crossing_net_$delayed
}
puts "eco: $delayed endpoints of paths out of hardened blocks delayed, $skipped without setup room"
