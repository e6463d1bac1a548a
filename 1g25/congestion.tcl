# Routing congestion map of a placed or routed DEF (PICTURE_DEF) for the run records, drawn to PICTURE_PNG.
# The global routes are made again with the flow's layers and adjustment, since a DEF keeps none.
source [pwd]/flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion

save_image -resolution 1.0 \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(PICTURE_PNG)
