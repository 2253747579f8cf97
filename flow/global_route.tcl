source [file join [file dirname [info script]] settings.tcl]

open_corner_stage 9_cts
set block [ord::get_db_block]

# LAYERS
# TopMetal2 carries the supply alone.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
set report_dir $layout_dir/reports
file mkdir $report_dir
global_route -allow_congestion -verbose -congestion_report_file $report_dir/10_global_route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas
check_placement -verbose

save_stage 10_global_route
write_guides $layout_dir/10_global_route.guide

estimate_parasitics -global_routing
write_stage_reports 10_global_route
