source [file join [file dirname [info script]] .. flow settings.tcl]

# One corner a session, as for the final timing, so that the forwarded clock takes its own corner's latency.
set corner $::env(CONV_CORNER)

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
read_def $::env(CONV_DEF)
read_spef $::env(CONV_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONV_SDC)
set_propagated_clock [all_clocks]

# CONVERTER CLOCK AT THE PAD
# Slew at the pad input, arrival of both edges at the pin of the package, and their difference, which is
# what the converter sees as duty-cycle error.
set input [get_pins u_pad_s_conv_clk/c2p]
set output [get_pins u_pad_s_conv_clk/pad]
set slew_rise [get_property $input slew_max_rise]
set slew_fall [get_property $input slew_max_fall]
set rise [get_property $output arrival_max_rise]
set fall [get_property $output arrival_max_fall]
set channel [open $::env(CONV_OUT) w]
puts $channel [format "%s %s slew_rise %.3f slew_fall %.3f pad_rise %.3f pad_fall %.3f difference %.3f" \
    $::env(CONV_NAME) $corner $slew_rise $slew_fall $rise $fall [expr {$rise - $fall}]]
close $channel
