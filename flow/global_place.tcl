source [file join [file dirname [info script]] settings.tcl]

open_stage 5_scan_swap
source $platform_dir/setRC.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage 6_global_place
