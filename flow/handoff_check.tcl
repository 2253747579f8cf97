source [file join [file dirname [info script]] settings.tcl]

# One corner a session, as for the hand-off Liberty. With both corners loaded the generated clock conv_clk takes
# its source latency from the other corner.
set corner $::env(HANDOFF_CORNER)
set corner_files {
    slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] stdcell_view io_view sram_view

# LIBRARIES
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/$bondpad_master.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_$stdcell_view.lib
read_liberty $platform_dir/lib/sg13g2_$io_view.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_view.lib
}

# LAYOUT
read_def $layout_dir/final.def
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PORT PATHS
# Each report is headed by the port, its clock, the delay and the transition at the port. The DAC outputs are
# captured by conv_clk, so their reports also carry the clock to output delay of conv_clk.
set report $::env(CHECK_REPORT)
set channel [open $report.new w]
puts $channel "corner $corner"
puts $channel "spef [file normalize $::env(CHECK_SPEF)]"
puts $channel "sdc [file normalize $::env(CHECK_SDC)]"
close $channel

proc port_report {report port clock delay transition args} {
    set channel [open $report.new a]
    puts $channel "path $port $clock $delay $transition"
    close $channel
    report_checks {*}$args -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 5 \
        >> $report.new
}

set input_ports {adc_data[13] clk host_tx_data[0] hclk ring_in_data rck}
set output_ports {dac_data[13] clk host_rx_data[0] hclk ring_out_data rck}
foreach delay {max min} {
    foreach transition {rise fall} {
        foreach {port clock} $input_ports {
            port_report $report $port $clock $delay $transition \
                -${transition}_from [get_ports $port] -to [get_clocks $clock]
        }
        foreach {port clock} $output_ports {
            port_report $report $port $clock $delay $transition \
                -from [get_clocks $clock] -${transition}_to [get_ports $port]
        }
    }
}

set channel [open $report.new a]
puts $channel end
close $channel
file rename -force $report.new $report
