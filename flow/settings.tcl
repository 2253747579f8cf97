# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set sram_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

set layout_dir $::env(LAYOUT_DIR)
set_thread_count 8

# SRAM VIEWS FOR THE ROUTER
# The kit's SRAM LEFs give each input's gate area with LAYER Metal3, which the router's antenna check takes as
# no gate below Metal3, so a long Metal2 run to an SRAM input passed there and broke the ratio at sign-off (317
# against 200 at a coefficient memory's address pin). The layout stages read a copy in the layout folder whose
# gate areas hold on every layer, as sign-off reads them.
proc sram_lef {master} {
    global sram_dir layout_dir
    set copy $layout_dir/lef/$master.lef
    file mkdir $layout_dir/lef
    set source [open $sram_dir/lef/$master.lef]
    set text [read $source]
    close $source
    regsub -all {(ANTENNAGATEAREA [0-9.eE+-]+) LAYER [A-Za-z0-9]+ ;} $text {\1 ;} text
    set output [open $copy.new w]
    puts -nonewline $output $text
    close $output
    file rename -force $copy.new $copy
    return $copy
}

proc read_libraries {} {
    global platform_dir sram_dir sram_masters
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $platform_dir/lef/sg13g2_io.lef
    read_lef $platform_dir/lef/bondpad_70x70.lef
    foreach master $sram_masters {
        read_lef [sram_lef $master]
    }
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
    }
}

proc open_stage {name} {
    global layout_dir
    read_libraries
    read_db $layout_dir/$name.odb
    read_sdc $::env(SDC_FILE)
}

proc save_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
    write_def $layout_dir/$name.def
}

# FLOORPLAN
# The die is square, and a square notch is left out of the south-west corner of the core.
set die_size 2954.0
set core_x 360.0                 ;# 750 sites from the die edge
set core_y 362.88                ;# 96 rows from the die edge
set core_sites 4654              ;# 2233.92 um
set core_rows 591                ;# 2233.98 um
set notch_sites 1900             ;# 912.00 um, core width over sqrt(6)
set notch_rows 241               ;# 910.98 um
set site_width 0.48
set row_height 3.78

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set notch_width [expr {$notch_sites * $site_width}]
set notch_height [expr {$notch_rows * $row_height}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set notch_right [expr {$core_x + $notch_width}]
set notch_top [expr {$core_y + $notch_height}]

# The core ring runs in a band between the notch and the first rows, so the notch itself stays empty.
set ring_band_sites 63           ;# 30.24 um
set ring_band_rows 8             ;# 30.24 um
set rows_right [expr {$notch_right + $ring_band_sites * $site_width}]
set rows_top [expr {$notch_top + $ring_band_rows * $row_height}]

# PAD RING
set seal_offset 70.0
set bondpad_size 70.0
set pad_depth 180.0
set bondpad_master bondpad_70x70
set pad_filler_masters {
    sg13g2_Filler10000
    sg13g2_Filler4000
    sg13g2_Filler2000
    sg13g2_Filler1000
    sg13g2_Filler400
    sg13g2_Filler200
}

# Pad instances per side in pinout order, south to north on the west and east sides and west to east on the
# south and north sides. The supply pads of the sides along the notch come first.
set pad_order(west) {
    u_pad_w_iovss_0 u_pad_w_iovdd_0 u_pad_w_adc_data_0 u_pad_w_adc_data_1 u_pad_w_adc_data_2 u_pad_w_adc_data_3
    u_pad_w_adc_data_4 u_pad_w_adc_data_5 u_pad_w_adc_data_6 u_pad_w_adc_data_7 u_pad_w_adc_data_8 u_pad_w_vdd_0
    u_pad_w_vss_0 u_pad_w_adc_data_9 u_pad_w_adc_data_10 u_pad_w_adc_data_11 u_pad_w_adc_data_12
    u_pad_w_adc_data_13 u_pad_w_adc_mode u_pad_w_vdd_1 u_pad_w_vss_1
}
set pad_order(south) {
    u_pad_s_iovss_0 u_pad_s_iovdd_0 u_pad_s_dac_data_0 u_pad_s_dac_data_1 u_pad_s_dac_data_2 u_pad_s_dac_data_3
    u_pad_s_dac_data_4 u_pad_s_dac_data_5 u_pad_s_dac_data_6 u_pad_s_dac_data_7 u_pad_s_dac_data_8 u_pad_s_vdd_0
    u_pad_s_vss_0 u_pad_s_dac_data_9 u_pad_s_dac_data_10 u_pad_s_dac_data_11 u_pad_s_dac_data_12
    u_pad_s_dac_data_13 u_pad_s_dac_mode u_pad_s_conv_clk u_pad_s_vdd_1 u_pad_s_vss_1
}
set pad_order(east) {
    u_pad_e_host_rx_data_0 u_pad_e_host_rx_data_1 u_pad_e_host_rx_data_2 u_pad_e_host_rx_data_3
    u_pad_e_host_rx_data_4 u_pad_e_host_rx_data_5 u_pad_e_host_rx_data_6 u_pad_e_host_rx_data_7 u_pad_e_vdd_0
    u_pad_e_vss_0 u_pad_e_iovdd_0 u_pad_e_iovss_0 u_pad_e_hclk u_pad_e_host_tx_valid u_pad_e_host_tx_data_0
    u_pad_e_host_tx_data_1 u_pad_e_host_tx_data_2 u_pad_e_host_tx_data_3 u_pad_e_host_tx_data_4
    u_pad_e_host_tx_data_5 u_pad_e_host_tx_data_6 u_pad_e_host_tx_data_7
}
set pad_order(north) {
    u_pad_n_test_mode u_pad_n_scan_en u_pad_n_rst_n u_pad_n_clk u_pad_n_vdd_0 u_pad_n_vss_0 u_pad_n_rck
    u_pad_n_ring_in_data u_pad_n_ring_in_frame u_pad_n_ring_out_data u_pad_n_ring_out_frame u_pad_n_iovdd_0
    u_pad_n_iovss_0 u_pad_n_host_rx_ready u_pad_n_host_rx_valid u_pad_n_host_tx_ready
}

# MACROS
set macro_halo 10.0
set channel_width 40.0
set routing_column 60.0

# POWER GRID
# The ring's east-west pieces are TopMetal2 wires of 10 um that run side by side for over 900 um, so they are
# 5 um apart: the kit's recommended space beside a TopMetal2 line wider than 5 um over a run of more than 50 um
# (TM2.bR). They stand 1 um from the rows, so that the outer wire of every side lies 26 um from the rows and the
# pad routes between the ring and the pad ring keep their room. The north-south pieces are TopMetal1, which has
# no such rule and carries signal routes: 2 um apart, 4 um from the rows. The kit's deck, which the sign-off DRC
# runs, misses TM2.bR between two wide lines; make wide-space-drc checks it.
set ring_width 10.0
set ring_spacing_tm1 2.0
set ring_spacing_tm2 5.0
set ring_offset_tm1 4.0
set ring_offset_tm2 1.0
set strap_width 6.0
set strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 10.0

# TRACKS
set track_pitch_x 0.48
set track_pitch_y 0.42

# ROUTING
set signal_bottom_layer Metal1
set signal_top_layer TopMetal1
set routing_adjustment {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.5}

# SCAN
set scan_chain_count 8
set scan_flop_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1

# PLACEMENT
set place_density 0.62
set place_seed 1
set read_register_gap 6.0         ;# from the macro halo to a read data register, in um
set read_register_clearance 60.0  ;# no move to a point this close to another macro, in um
set tie_separation 1.0            ;# keeps repair from merging the tie cells again

# PIN CHANNELS
# Where two memories face each other with their pin edges across a gap narrower than read_register_clearance,
# the gap is a pin channel: both memories' signal pins lie in it, and every net to them runs along it. The
# receive buffers, the transmit buffers and the bit tables form one each. Returns one entry per channel:
# {x_low y_low x_high y_high lower_macro upper_macro}, in database units.
proc pin_channels {block} {
    global read_register_clearance
    set dbu [$block getDbUnitsPerMicron]
    set memories {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set pin_sum 0.0
        set pin_count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                set pin_sum [expr {$pin_sum + $y}]
                incr pin_count
            }
        }
        set pins_on_top [expr {$pin_sum / $pin_count > ([$box yMin] + [$box yMax]) / 2.0}]
        lappend memories [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins_on_top]
    }
    set channels {}
    foreach lower $memories {
        lassign $lower lower_inst lower_x0 lower_y0 lower_x1 lower_y1 lower_top
        foreach upper $memories {
            lassign $upper upper_inst upper_x0 upper_y0 upper_x1 upper_y1 upper_top
            set gap [expr {$upper_y0 - $lower_y1}]
            set x0 [expr {max($lower_x0, $upper_x0)}]
            set x1 [expr {min($lower_x1, $upper_x1)}]
            if {$lower_top && !$upper_top && $gap > 0 && $gap < $read_register_clearance * $dbu && $x1 > $x0} {
                lappend channels [list $x0 $lower_y1 $x1 $upper_y0 $lower_inst $upper_inst]
            }
        }
    }
    return $channels
}

proc in_pin_channel {channels x y} {
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set output_pad_master sg13g2_IOPadOut16mA

# CORNERS AFTER PLACEMENT
# From the clock tree on, every stage loads the slow and the fast corner, so that setup and hold are repaired
# in one session.
set fast_libraries [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set slow_libraries [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend fast_libraries $sram_dir/lib/${master}_fast_1p32V_m55C.lib
    lappend slow_libraries $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

proc open_corner_stage {name {tree_built 1}} {
    global platform_dir sram_dir sram_masters layout_dir fast_libraries slow_libraries
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $platform_dir/lef/sg13g2_io.lef
    read_lef $platform_dir/lef/bondpad_70x70.lef
    foreach master $sram_masters {
        read_lef [sram_lef $master]
    }
    define_corners slow fast
    foreach library $slow_libraries {
        read_liberty -corner slow $library
    }
    foreach library $fast_libraries {
        read_liberty -corner fast $library
    }
    read_db $layout_dir/$name.odb
    set ::clock_tree_built $tree_built
    if {$tree_built} {
        read_modes
    } else {
        read_sdc $::env(SDC_FILE)
    }
    source $platform_dir/setRC.tcl
}

# MODES AFTER THE CLOCK TREE
# Shift times clk, hclk and rck together, so its hold paths between the clocks are repaired only with the
# shift constraints loaded. Each mode gets its own scenes at both corners, and one hold repair covers all four.
set timing_scenes {slow fast shift_slow shift_fast}

proc read_modes {} {
    global fast_libraries slow_libraries
    set_mode func
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    define_scene shift_slow -mode shift -liberty $slow_libraries
    define_scene shift_fast -mode shift -liberty $fast_libraries
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_4  ;# the builder chose _8 for 380 of the 475 leaves before the gates
set clock_cluster_size 8          ;# Liberty max_fanout of the kit
set clock_cluster_diameter 100.0
set clock_max_skew 0.1
set sram_clock_lead 0.5
set small_clock_registers 10

# TIMING REPAIR
set setup_margin 0.4
set hold_margin 0.15              ;# SRAM inputs need it at the fast corner

# After routing, repair works on the router's extraction, which read a receive buffer's read path 0.10 ns better
# than the final timing on the first routed layout of release 2.0, so the margin covers that difference.
set eco_setup_margin 0.3
set eco_hold_margin 0.05
set eco_sram_slew_share 0.8
set sram_input_slew_limit 0.595    ;# max_transition of the SRAM inputs in the kit's Liberty, in ns
set sram_input_buffer sg13g2_buf_4
set eco_antenna_rounds 3
set eco_drc_rounds 3
set eco_fault_reach 5.0             ;# um around a fault that the router left, whose nets are routed again

# Slew is repaired on estimated wires, and the routed mask nets of the receive buffers came out 30% slower, over
# the 0.595 ns limit of the SRAM inputs. Repair keeps a quarter of every slew limit in hand.
set slew_margin 25

# On the open extraction of a copy of the layout with its metal fill, setup is repaired once more with this margin
# in hand, since the fill moves with the wires that the repair routes again.
set eco_fill_setup_margin 0.05

# ROUTING AFTER PLACEMENT
# Metal3 is derated less than during placement. The receive buffers send about 500 nets east through their
# 43 um channel, where only Metal1, Metal3 and Metal5 run horizontally, and a derating of 0.5 left that
# mouth at 114% of its tracks. Nets that find the channel full leave it over the memories, where TopMetal1
# is the only vertical layer, so TopMetal1 is derated like the other layers above Metal3.
set route_adjustment {Metal1 0.8 Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_seed 1

# CONSTANT NETS
# Returns the inputs that tie cells hold, each with its value, and the tie cells, buffers and inverters
# between. A constant that reaches a port is an error, since the layout gives ports no tie cells.
proc constant_network {block} {
    set loads {}
    set cells {}
    set work {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            sg13g2_tiehi { lappend work [list [[$inst findITerm L_HI] getNet] 1]; lappend cells $inst }
            sg13g2_tielo { lappend work [list [[$inst findITerm L_LO] getNet] 0]; lappend cells $inst }
        }
    }
    while {[llength $work] > 0} {
        lassign [lindex $work end] net value
        set work [lrange $work 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            error "constant net [$net getName] reaches a port"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master all kind]} {
                lappend cells $inst
                set output_value [expr {$kind eq "inv" ? !$value : $value}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend work [list [$output getNet] $output_value]
                    }
                }
            } else {
                lappend loads [list $iterm $value]
            }
        }
    }
    return [list $loads $cells]
}

# STAGE REPORTS
proc write_stage_reports {stage} {
    global layout_dir timing_scenes
    set report_dir $layout_dir/reports
    file mkdir $report_dir
    set summary [open $report_dir/${stage}_summary.txt w]
    foreach scene $timing_scenes {
        puts $summary [format "%-10s setup %7.3f  hold %7.3f" $scene \
            [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
    }
    close $summary
    report_tns -max >> $report_dir/${stage}_summary.txt
    report_tns -min >> $report_dir/${stage}_summary.txt
    report_design_area >> $report_dir/${stage}_summary.txt

    foreach corner {slow fast} {
        set file $report_dir/${stage}_timing_$corner.txt
        report_clock_latency -corner $corner > $file
        report_clock_skew -corner $corner >> $file
        report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {fanout cap slew} >> $file
        report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}
