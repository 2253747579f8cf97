source [file join [file dirname [info script]] settings.tcl]

open_corner_stage 10_global_route
set report_dir $layout_dir/reports
file mkdir $report_dir

# FILLER CELLS
# Plain fill only, because the kit's decap cells break M1.b. They go in before detailed routing so that the
# router sees their rails.
filler_placement $filler_masters
global_connect
check_placement -verbose

# DETAILED ROUTE
read_guides $layout_dir/10_global_route.guide
detailed_route -output_drc $report_dir/11_route_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1

# ANTENNAS
# A violation that the router could not cure gets diodes, and the touched nets are routed again.
if {[check_antennas -report_file $report_dir/11_route_antenna.txt] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $filler_masters
    global_connect
    detailed_route -output_drc $report_dir/11_route_drc.rpt -or_seed $route_seed \
        -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
    check_antennas -report_file $report_dir/11_route_antenna.txt
}

save_stage 11_route
