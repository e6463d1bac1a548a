# Detailed routing, antenna check and timing on extracted parasitics
source [file dirname [info script]]/setup.tcl
read_db $build/7_global_route.odb
load_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set drc_report $build/8_detail_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
check_antennas

# Figures on extracted parasitics
load_extracted $build/8_detail_route.spef
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
figure detail_route_drc_count $violations
set stage detail_route
source [file dirname [info script]]/figures.tcl
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

write_db $build/8_detail_route.odb
