# Global placement, timing driven, at the slow corner, and the scan chains
source [file dirname [info script]]/setup.tcl
read_db $build/3_pdn.odb
load_constraints

# The placer's own sizing keeps each cell's flavor, so SLVT comes only from timing repair
set_opt_config -keep_sizing_vt 1
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

# Figures
estimate_parasitics -placement
figure global_place_wns_ps [format %.1f [worst_slack -max]]
figure global_place_tns_ps [format %.1f [total_negative_slack -max]]

write_db $build/4_global_place.odb
write_def $build/4_global_place.def
