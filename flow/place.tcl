# Repair and detailed placement at the slow corner, with the fast corner loaded
source [file dirname [info script]]/setup.tcl
read_db $build/4_global_place.odb
load_constraints
estimate_parasitics -placement

# Reset port buffer
# rst_n meets the synchronizer's first stage directly, and every switching port needs a cell of its own there.
insert_buffer -buffer_cell $port_buffer -net [get_nets rst_n] -buffer_name rst_n_buffer -net_name rst_n_buffered
set_dont_touch [get_cells rst_n_buffer*]

# Electrical repair
# Sizing keeps each cell's flavor here; only timing repair may take SLVT.
set_opt_config -keep_sizing_vt 1
repair_design
set_opt_config -keep_sizing_vt 0

# Setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# Slack beyond the margin goes back to leakage, so SLVT stays only where a path needs it
repair_timing -recover_power 100 -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

# Figures
estimate_parasitics -placement
set stage place
source [file dirname [info script]]/figures.tcl

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog -remove_cells [list $tap_cell] $build/5_place.v
