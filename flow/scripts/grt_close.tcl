# Global route timing rounds and reports

set stage [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "6_2_grt"}]
set prefix [expr {$stage eq "6_2_grt" ? "grt" : $stage}]

# Repair setup and hold again where the route left paths short
# Buffers that repair adds are estimated as straight wires and routed
# afterwards, and past the partitions those routes detour: the engine's b2
# build went from +0.1 ps after repair to -134.1 ps after the incremental
# route. Each round repairs on the routed estimate and routes again.
set rounds [expr {[info exists ::env(GRT_REPAIR_ROUNDS)] ? $::env(GRT_REPAIR_ROUNDS) : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "grt: round %d, WNS %.1f ps, hold WNS %.1f ps before repair" $round $setup $hold]
    if {$setup >= 0 && $hold >= 0} break
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    detailed_placement
    global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/${prefix}_congestion_round$round.rpt
    grt_mark "repair round $round done"
}

global_connect
check_placement -verbose -report_file_name $reports/${prefix}_legality.txt

# Report timing at each corner
estimate_parasitics -global_routing
foreach name $corners {
    report_checks -corner $name -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/${prefix}_setup_$name.txt
    report_checks -corner $name -path_delay min -group_path_count 5 > $reports/${prefix}_hold_$name.txt
}
puts [format "grt: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_design_area

write_guides $out/[expr {$stage eq "6_2_grt" ? "route" : $stage}].guide
write_db $out/$stage.odb
