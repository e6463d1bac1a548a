# inanga_hdn, wide-memory derivative, functional mode (ps, fF)

# Clock
# Behind the clock tree the flow sets ::clock_tree_built and reads this file again.
create_clock -name core -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core]
}

# Test controls
# Scan enable is held low in functional operation, so the clock gates follow their functional enables. The flow
# sets ::scan_free to 1 to leave it open, so that the shift paths also get hold repair.
if {![info exists ::scan_free] || !$::scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
# The block's timing views leave the input drivers out, since the top adds its own (::block_views).
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, which stands in for every corner, so they get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]

# Raw stream, west edge
set raw_ports [get_ports {raw_tvalid raw_tdata[*]}]
set_input_delay {*}$outside -max 470 $raw_ports
set_input_delay {*}$outside -min 0 $raw_ports

# Prior stream, west edge
set prior_ports [get_ports {prior_tvalid prior_tdata[*]}]
set_input_delay {*}$outside -max 425 $prior_ports
set_input_delay {*}$outside -min 0 $prior_ports

# Filtered stream, east edge
set filt_ports [get_ports {filt_tvalid filt_tdata[*]}]
set_output_delay {*}$outside -max 380 $filt_ports
set_output_delay {*}$outside -min 0 $filt_ports

# Scan ports, south edge, at a fifth of the period
set_input_delay {*}$outside -max 190 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 190 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset, south edge
# rst_n is asynchronous at the pin and feeds only the first stage of the reset synchronizer. Its input delay of
# 0 just gives the bound a start point. The bound of one period keeps the pin-to-flop delay within a cycle, so
# the reset acts in the cycles that the synchronizer's two stages promise.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 941.176 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer samples rst_n at an unknown phase, so a hold check against core is meaningless.
set_false_path -hold -from [get_ports rst_n]
