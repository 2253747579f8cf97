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

# CAPTURE PATHS
# The capture record lists the worst setup and hold path into each clock, the scan_en paths to the scan
# registers and to the clock gates, and the hold of the ADC inputs, which only this mode times against clk.
proc path_line {file label paths} {
    if {[llength $paths] == 0} {
        puts $file [format "%-30s no path" $label]
        return
    }
    set path [lindex $paths 0]
    puts $file [format "%-30s %8.3f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {$mode eq "capture"} {
    set scan_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"] -filter "name == SCE"]
    set gate_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == SCE"]
    set adc_ports [get_ports {adc_data[*] adc_mode}]
    set file [open $report_dir/${name}_paths_$corner.txt w]
    puts $file "$mode $corner: slack in ns, startpoint -> endpoint"
    set register_clocks [all_registers -clock_pins]
    set pads {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "rst_n"} {
            lappend pads $port
        }
    }
    foreach test_clock {clk hclk rck} {
        set clock [get_clocks $test_clock]
        path_line $file "setup to $test_clock" [find_timing_paths -path_delay max -from $register_clocks -to $clock]
        path_line $file "hold to $test_clock" [find_timing_paths -path_delay min -from $register_clocks -to $clock]
        path_line $file "pad setup to $test_clock" [find_timing_paths -path_delay max -from $pads -to $clock]
        path_line $file "pad hold to $test_clock" [find_timing_paths -path_delay min -from $pads -to $clock]
        path_line $file "rst_n recovery to $test_clock" [find_timing_paths -path_delay max -from [get_ports rst_n] -to $clock]
        path_line $file "rst_n removal to $test_clock" [find_timing_paths -path_delay min -from [get_ports rst_n] -to $clock]
    }
    path_line $file "scan_en setup, registers" [find_timing_paths -path_delay max -from [get_ports scan_en] -to $scan_pins]
    path_line $file "scan_en hold, registers" [find_timing_paths -path_delay min -from [get_ports scan_en] -to $scan_pins]
    path_line $file "scan_en setup, gates" [find_timing_paths -path_delay max -from [get_ports scan_en] -to $gate_pins]
    path_line $file "scan_en hold, gates" [find_timing_paths -path_delay min -from [get_ports scan_en] -to $gate_pins]
    path_line $file "ADC input hold" [find_timing_paths -path_delay min -from $adc_ports]
    path_line $file "ADC input setup" [find_timing_paths -path_delay max -from $adc_ports]
    path_line $file "conv_clk output setup" [find_timing_paths -path_delay max -to [get_ports conv_clk]]
    path_line $file "conv_clk output hold" [find_timing_paths -path_delay min -to [get_ports conv_clk]]
    foreach test_clock {clk hclk rck} {
        set scan_count 0
        foreach register [all_registers -clock $test_clock -edge_triggered -cells] {
            if {[string match sg13g2_sdfrbpq_* [get_property [get_property $register liberty_cell] name]]} {
                incr scan_count
            }
        }
        puts $file [format "%-30s %8d" "scan registers on $test_clock" $scan_count]
    }
    close $file
}
