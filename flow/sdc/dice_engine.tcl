# Engine constraints

source /opt/signoff/sdc.tcl

# Define the core clock
if {$sdc_mode eq "shift"} {
    set period 10000
} else {
    set period 909
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Define the test clock
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 27 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
set macros [get_lib_cells {*/fakeram7_256x32 */fakeram7_2048x39 */fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# Each partition's view has one arc per output, written from the partition's
# latest path with its late derate, while its earliest path is 0.861 to
# 0.914 of that arc over the 148 outputs at SS, TT and FF (runs viewmin-1
# and viewmin-2). The early derate of 0.95 on that arc read hold at the
# crossings out of the partitions up to 19.5 ps optimistic against flat
# timing (own-11, ehold-1), so the views' arcs take 0.84 for hold. Setup
# keeps the late derate on top of the view's own, which is the pessimistic
# side. Flat timing has no such view.
set partition_views [get_lib_cells -quiet */dice_gather]
if {[llength $partition_views] > 0} {
    set_timing_derate -cell_delay -early 0.84 $partition_views
}

# Set the port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports in_ready]
set_load 4 [get_ports {out_valid out_data[*] out_kind[*] out_last}]
set_load 10 [get_ports {tdo scan_out[*]}]

# Budget the ports, counting from the mean clock arrival at the registers
set core [at_mean_arrival core_clk]
set test [at_mean_arrival tck]

# Budget the ingress on the west edge
set ingress [get_ports {in_valid in_data[*] in_kind[*] in_last}]
set_input_delay {*}$core -max 360 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 360 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Budget the egress on the east edge
set egress [get_ports {out_valid out_data[*] out_kind[*] out_last}]
set_input_delay {*}$core -max 410 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 410 $egress
set_output_delay {*}$core -min 0 $egress

# Budget the test access port, 45% of the TCK period outside. TDO is
# launched on the falling edge and captured outside on the next rising edge.
set tap_budget [expr {0.45 * $tck_period}]
set_input_delay {*}$test -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max $tap_budget [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Budget scan, 9 ns of the 10 ns shift cycle outside
set scan_budget 9000
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Bound the asynchronous resets
# core_rst_n asserts asynchronously and is released through dice_reset_sync.
# Its path to the synchroniser is bounded to one core period, and a removal
# or hold check would only time the synchroniser's own release.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# trst_n clears the TAP directly. With TMS at 1 across the release the
# controller stays in Test-Logic-Reset, where every TAP register holds its
# reset value, so the release needs no timing against TCK and only the
# assertion is bounded, to half a TCK period.
set_max_delay [expr {$tck_period / 2}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Bound the clock crossings
# The BIST request level reaches core_clk only through dice_sync. The bound
# keeps the level's skew under one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# The done flag reaches tck through dice_sync, and the fail map is loaded once,
# at the edge at which the synchronised done rises, at least one TCK period
# after done. Half a TCK period leaves the map settled before that edge.
set_max_delay [expr {$tck_period / 2}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
