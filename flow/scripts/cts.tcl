# Clock tree

source $::env(OPEN_TCL)
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Estimate clock wires on M5, where the tree is routed. The platform's
# clock estimate is M2-like and puts the insertion delay far too high.
set_wire_rc -clock -layer M5

# Buffer the scan enable and test mode
# The functional constraints hold both at a constant, so placement repair
# left them unbuffered with thousands of loads. The enable's tree is built
# and timed under the shift constraints.
source flow/scripts/shift.tcl
estimate_parasitics -placement
repair_shift_tree cts
detailed_placement

# Build the tree
repair_clock_inverters
if {[info exists ::env(CTS_MACRO_TCL)]} {
    source $::env(CTS_MACRO_TCL)
    detach_macro_clocks
    detach_partition_clocks
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
if {[info exists ::env(CTS_MACRO_TCL)]} {
    attach_macro_clocks
    attach_partition_clocks $::env(CTS_ROOT_BUFFER)
}

# Read the constraints again with propagated clocks, so that the port
# budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(SDC_FUNC)

# Legalize the tree buffers and balance the clock gates
estimate_parasitics -placement
detailed_placement
source flow/scripts/balance.tcl
balance_clock_gates 6 $::env(CTS_BALANCE_STEP_PS) [lindex $::env(CTS_BUFFERS) 0]
if {[info exists ::env(CTS_PARTITION_VIEW)]} {
    set insertion [view_insertion_delay $::env(CTS_PARTITION_VIEW)]
    delay_register_tree core_clk $::env(CTS_REGISTER_ROOT) $::env(CTS_ROOT_BUFFER) 12
    balance_clock_leaves core_clk 6 $::env(CTS_BALANCE_STEP_PS) [lindex $::env(CTS_BUFFERS) 0]
    delay_engine_root core_clk $insertion $::env(CTS_ROOT_BUFFER) $::env(CTS_BALANCE_STEP_PS)
    delay_partition_clocks core_clk $insertion $::env(CTS_ROOT_BUFFER) $::env(CTS_BALANCE_STEP_PS) 4
}

# Stitch the chains again in tree order
if {[info exists ::env(SCAN_RESTITCH)]} {
    source flow/scripts/restitch.tcl
}

# Report the tree before repair
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_clock_min_period >> $reports/cts_skew.txt
puts [format "cts: WNS %.1f ps, hold WNS %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $out/6_1_cts_tree.odb

# Repair setup and hold at both corners in shift, where the scan enable
# tree and the chain heads are timed, then in func
enter_shift_mode
puts [format "cts: shift WNS %.1f ps, hold WNS %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
puts [format "cts: shift WNS %.1f ps, hold WNS %.1f ps after repair" [sta::worst_slack -max] [sta::worst_slack -min]]
leave_shift_mode
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $reports/cts_legality.txt

write_db $out/6_1_cts.odb

# Report timing at each corner
estimate_parasitics -placement
foreach name $corners {
    report_checks -corner $name -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/cts_setup_$name.txt
    report_checks -corner $name -path_delay min -group_path_count 5 > $reports/cts_hold_$name.txt
}
puts [format "cts: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_design_area

