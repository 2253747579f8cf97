source [file join [file dirname [info script]] settings.tcl]

# One session a mode and corner, because with both corners loaded the forwarded conv_clk takes its latency
# from the other corner.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# LAYOUT
foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
        $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/$bondpad_master.lef] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach library [set ${corner}_libraries] {
    read_liberty $library
}

# The metal fill check times a copy of the DEF that carries the fill, under a name of its own.
set timing_def [expr {[info exists ::env(TIMING_DEF)] ? $::env(TIMING_DEF) : "$layout_dir/13_final.def"}]
set name [expr {[info exists ::env(TIMING_NAME)] ? $::env(TIMING_NAME) : "13_final_$mode"}]
read_def $timing_def

# EXTRACTION
# The router's own extraction puts about 1.5 pF on every pad net, whose only metal is the pin shapes of the
# pad and its bond pad, and timed the scan_en bound 1.9 ns short where the open extractor sees none. The final
# figures therefore come from the open extractor with the kit's rules. The slow session extracts, and writes
# the maximum RC (capacitance +12%) for itself and the minimum (-12%) for the fast session.
set raw_spef $layout_dir/$name.spef
if {$corner eq "slow"} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $raw_spef
    foreach {spef_corner scale} {slow 1.12 fast 0.88} {
        exec sed -e "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $raw_spef > $layout_dir/${name}_$spef_corner.spef
    }
}
read_spef $layout_dir/${name}_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# REPORTS
set report_dir $layout_dir/reports
file mkdir $report_dir
set summary [open $report_dir/${name}_${corner}_summary.txt w]
puts $summary [format "%-5s %-5s setup %7.3f  hold %7.3f  setup tns %9.3f  hold tns %9.3f" $mode $corner \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
close $summary

set file $report_dir/${name}_timing_$corner.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical_$corner.txt
