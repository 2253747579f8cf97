source [file join [file dirname [info script]] settings.tcl]

open_stage 7_scan_stitch
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# DESIGN REPAIR
# This also builds the buffer tree of scan_en, which now reaches every scan flop.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

save_stage 8_detail_place
write_verilog $layout_dir/8_detail_place.v

# REPORTS
set report_dir $layout_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

report_design_area > $report_dir/8_area.txt
report_worst_slack -max > $report_dir/8_timing_slow.txt
report_tns >> $report_dir/8_timing_slow.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    >> $report_dir/8_timing_slow.txt
report_checks -path_delay min -group_path_count 5 >> $report_dir/8_timing_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_electrical.txt

global_route -allow_congestion -congestion_report_file $report_dir/8_congestion.rpt
