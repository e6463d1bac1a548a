# Picture of the routed block for the run records
source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build/final/inanga_hdn.def

file mkdir $build/excerpts
# Supply wires and fill are left out, so the signal routing and the SRAM bank show
save_image -resolution 0.5 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $build/excerpts/inanga_hdn_routed.png
