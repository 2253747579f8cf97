source [file join [file dirname [info script]] settings.tcl]

open_corner_stage 12_eco
set report_dir $layout_dir/reports
file mkdir $report_dir

# CHECKS
check_placement -verbose
set antenna_faults [check_antennas -report_file $report_dir/13_final_antenna.txt]
drt::check_drc -output_file $report_dir/13_final_drc.rpt

# Timing on extracted wires is read from the DEF by flow/final_timing.tcl.
save_stage 13_final
write_verilog $layout_dir/13_final.v

set constant_buffers 0
set tie_cells 0
foreach inst [lindex [constant_network [ord::get_db_block]] 1] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr tie_cells
    } else {
        incr constant_buffers
    }
}

set summary [open $report_dir/13_final_checks.txt w]
puts $summary "antenna violations $antenna_faults"
puts $summary "tie cells $tie_cells"
puts $summary "buffers and inverters on constant nets $constant_buffers"
close $summary
