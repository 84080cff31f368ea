# Timing rounds on a global route

set ::clock_tree_built 1
source $::env(OPEN_TCL)
set block [ord::get_db_block]
set reports $out/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

proc grt_mark {step} {
    puts "grt: $step at [clock format [clock seconds] -format %H:%M:%S -gmt 1] UTC"
}
grt_mark "start"

# The setup repair of these rounds keeps its buffers. With buffer removal,
# the engine's first round stopped at its first move on the installed
# router's edge usage running below zero (GRT-0228, usage 65535 on an edge
# of 3,300 tracks), twice at the same edge from an empty build folder; the
# same round without buffer removal repaired to -42.5 ps (run release-1).
# The electrical stage's rounds keep their buffers too.
rename repair_timing grt_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        set args [linsert $args 0 -skip_buffer_removal]
    }
    grt_repair_timing {*}$args
}

# Route the repaired stage again, then repair on its routes
source flow/scripts/grt_route.tcl
set incremental_args [lrange $congestion_args 2 end]
grt_mark "global route done"
source flow/scripts/grt_close.tcl
