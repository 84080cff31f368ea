# In-place changes on a routed database: clock branches balanced by
# threshold voltage (ECO_CLOCK_VT_CLOCK), late endpoints' own cells one
# flavour faster (ECO_ENDPOINT_FAST)
#
# A stage of its own that changes cells in place only (the kit's flavours
# share pins and metal), so no net is routed again and the input's SPEF
# stays valid. It runs in a session of one corner (SS), which reads the
# extracted wires ahead of the constraints, as sign-off does.

set ::open_spef $::env(OUT)/$::env(SPEF_IN).spef
set ::clock_tree_built 1
source $::env(OPEN_TCL)
set block [ord::get_db_block]
puts [format "inplace: WNS %.1f ps, hold WNS %.1f ps before" [sta::worst_slack -max] [sta::worst_slack -min]]
if {[info exists ::env(ECO_CLOCK_VT_CLOCK)]} {
    source flow/scripts/eco_clock_vt.tcl
}

# Endpoints that miss the setup margin take a faster flavour of their own
# cell, whose setup time is shorter: a clock gate (the slow flavour given to
# _53094_ in wire-4 raised its setup time and took its enable from -12.0 to
# -25.6 ps) and, with ECO_CAPTURE_FAST, a capturing flip-flop
if {[info exists ::env(ECO_ENDPOINT_FAST)] && $::env(ECO_ENDPOINT_FAST)} {
    # Up to two rounds, each one flavour
    set faster 0
    for {set round 1} {$round <= 2} {incr round} {
        set names {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $::env(SETUP_MARGIN_PS)] {
            lappend names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        }
        set step 0
        foreach name [lsort -unique $names] {
            set cell [get_cells $name]
            set master [get_name [get_lib_cells -of_objects $cell]]
            if {![regexp {^(ICG|SDF|DFF)} $master]} continue
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} continue
            set next $base[expr {$vt eq "R" ? "L" : "SL"}]
            if {[get_lib_cells -quiet */$next] eq ""} continue
            replace_cell $cell [lindex [get_lib_cells */$next] 0]
            incr step
            puts "inplace: round $round, $name $master to $next"
        }
        incr faster $step
        puts [format "inplace: round %d, %d endpoint cells one flavour faster, WNS %.1f ps" $round $step [sta::worst_slack -max]]
        if {$step == 0} break
    }
    puts "inplace: $faster endpoint cells faster"
}
puts [format "inplace: WNS %.1f ps, hold WNS %.1f ps after" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $out/$::env(STAGE_OUT).odb
