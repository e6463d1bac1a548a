# Liberty view of the routed block at one corner (VIEW_CORNER: slow or fast), in a session of its own
source [file dirname [info script]]/settings.tcl
set corner $::env(VIEW_CORNER)
set library [dict get {slow SS fast FF} $corner]

define_corners $corner
foreach lib [corner_libs $library] { read_liberty -corner $corner $lib }
read_db $build/9_final.odb

# The top drives the ports itself, so the view's constraints leave the input drivers out
set ::block_views 1
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
read_spef $build/final/inanga_hdn.spef

write_timing_model -corner $corner -library_name inanga_hdn_$corner $build/final/inanga_hdn_$corner.lib
