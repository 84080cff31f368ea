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

# Route the repaired stage again, then repair on its routes
source flow/scripts/grt_route.tcl
set incremental_args [lrange $congestion_args 2 end]
grt_mark "global route done"
source flow/scripts/grt_close.tcl
