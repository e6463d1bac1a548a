# Fill, the final database and the hand-off views that come from it: DEF, SPEF, netlist and abstract
source [file dirname [info script]]/setup.tcl
read_db $build/8_eco.odb
load_constraints 1
set block [ord::get_db_block]
file mkdir $build/final

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Final database and DEF, written before extraction
write_db $build/9_final.odb
write_def $build/final/inanga_hdn.def

# Netlist with scan, without taps and fill
set physical_only [concat [list $tap_cell] $fill_cells]
write_verilog -remove_cells $physical_only $build/final/inanga_hdn.v
source [file dirname [info script]]/scan_trace.tcl

# Parasitics and the abstract
load_extracted $build/final/inanga_hdn.spef
write_abstract_lef -bloat_occupied_layers $build/final/inanga_hdn.lef

# Figures
set stage finish
source [file dirname [info script]]/figures.tcl
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
