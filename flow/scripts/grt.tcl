# Global routing

set ::clock_tree_built 1
source $::env(OPEN_TCL)
set block [ord::get_db_block]
set reports $out/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

# Route globally
if {[info exists ::env(PRE_GRT_TCL)]} {
    source $::env(PRE_GRT_TCL)
}
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
pin_access
set congestion_args [list -congestion_iterations 50]
if {[info exists ::env(GRT_ALLOW_CONGESTION)]} {
    # Leave the last overflowed tracks to detailed routing. At the engine,
    # ten rounds left about 20 tracks, one each, at the north channel's
    # mouth, and 100 rounds did not clear them.
    set congestion_args [list -congestion_iterations $::env(GRT_ALLOW_CONGESTION) -allow_congestion]
}
global_route -verbose {*}$congestion_args -congestion_report_file $reports/grt_congestion.rpt
set incremental_args [lrange $congestion_args 2 end]
estimate_parasitics -global_routing
puts [format "grt: WNS %.1f ps, hold WNS %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair slew and load on the routed wires
repair_design {*}[repair_design_args]
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/grt_congestion_design.rpt

# Repair slew, setup and hold in shift, where the scan enable tree and the
# chain heads are timed, then setup and hold in func at both corners
source flow/scripts/shift.tcl
estimate_parasitics -global_routing
enter_shift_mode
puts [format "grt: shift WNS %.1f ps, hold WNS %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]
repair_design {*}[repair_design_args]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
puts [format "grt: shift WNS %.1f ps, hold WNS %.1f ps after repair" [sta::worst_slack -max] [sta::worst_slack -min]]
leave_shift_mode
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/grt_congestion_timing.rpt
global_connect
check_placement -verbose -report_file_name $reports/grt_legality.txt

# Report timing at each corner
estimate_parasitics -global_routing
foreach name $corners {
    report_checks -corner $name -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/grt_setup_$name.txt
    report_checks -corner $name -path_delay min -group_path_count 5 > $reports/grt_hold_$name.txt
}
puts [format "grt: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_design_area

write_guides $out/route.guide
write_db $out/6_2_grt.odb
