source [file join [file dirname [info script]] settings.tcl]

open_corner_stage 11_route
set report_dir $layout_dir/reports
file mkdir $report_dir

# CHECKS
check_placement -verbose
set antenna_faults [check_antennas -report_file $report_dir/12_final_antenna.txt]
drt::check_drc -output_file $report_dir/12_final_drc.rpt

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 12_final
write_verilog $layout_dir/12_final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/12_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/12_final.spef
}
write_stage_reports 12_final
set summary [open $report_dir/12_final_summary.txt a]
puts $summary "antenna violations $antenna_faults"
close $summary
