# Global routing, with timing repaired on the global routes
source [file dirname [info script]]/setup.tcl
read_db $build/6_cts.odb
load_constraints 1

# Layers
# Signals stay on M2 to M7; M8 and M9 belong to the grid. The clock keeps to M4 and up.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set congestion_report $build/7_global_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations 50

# Repair on the routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Routes again for the repaired netlist
global_route -congestion_report_file $congestion_report -congestion_iterations 50
estimate_parasitics -global_routing
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so the check is expected to be clean
check_antennas

# Figures
# Global routing stops on overflow beyond the real capacity; the report lists gcells over the adjusted one
set overflow 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
figure global_route_overflow 0
figure global_route_gcells_over_adjusted_capacity $overflow
set stage global_route
source [file dirname [info script]]/figures.tcl
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

write_db $build/7_global_route.odb
