# Gather partition constraints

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
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Set the port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budget the ports, counting from the mean clock arrival at the registers. The
# engine takes 60% of the period outside. Every port is registered here except
# req_valid and resp_ready, whose handshake logic fits the 40% inside.
set outside [at_mean_arrival core_clk]
set port_budget [expr {0.6 * $period}]

# Budget requests, responses, table load, BIST and reset
set inputs [get_ports {core_rst_n req_valid req_code[*] req_mask[*] resp_ready
    tbl_valid tbl_index[*] tbl_data[*] bist_enable bist_start test_mode}]
set outputs [get_ports {req_ready resp_valid resp_code[*] resp_mask[*] idle
    bist_done bist_fail[*]}]
set_input_delay {*}$outside -max $port_budget $inputs

# The sign-off's port check takes no minimum input delay above 0, so the
# inputs keep 0 and the partition's own hold repair still pads short input
# paths; the view carries each pin's hold constraint to the engine.
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports get 0.5 ns inside in shift, because the engine keeps only
# about 1 ns inside its own scan ports.
if {$sdc_mode eq "shift"} {
    set scan_budget [expr {$period - 500}]
} else {
    set scan_budget $port_budget
}
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
