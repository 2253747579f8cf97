source [file join [file dirname [info script]] settings.tcl]

open_corner_stage 11_route
set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

# PARASITICS
# Repair after routing works on extracted wires. A long detour of the detailed router around a macro is seen
# only here, and put two pins over the slew limit at slow on the first routed run.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/12_eco_before.spef
foreach scene $timing_scenes {
    read_spef -corner $scene $layout_dir/12_eco_before.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/12_eco_electrical_before.txt

# REPAIR
# Returns each instance's master and location, so that the cells a repair changed can be found afterwards.
proc placement_snapshot {block} {
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $placed
}

set placed_before [placement_snapshot $block]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin

# A read path of a receive buffer missed setup by 0.18 ns on the first routed layout of release 2.0, through a
# repair buffer of drive 1 on a routed detour that the estimate had not seen. The router's extraction puts
# about 1.5 pF on every pad net, which the open extractor of the final timing does not see, so the paths from
# and to the ports are left out of this repair and judged by the final timing alone.
# The exceptions go into both modes. With them in func alone, the shift mode's conv_clk output path, 0.26 ns
# short on the router's pad capacitance, stayed the worst end, and repair then changed nothing at all.
foreach mode {func shift} {
    set_mode $mode
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]
}
set_mode func
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Slew is repaired once more, since the buffers of the timing repair loaded two SRAM address pins past their
# limit.
repair_design -slew_margin $slew_margin

# SRAM INPUTS
# The final timing read a 265 um address net of a receive buffer 20% slower than this extraction, 0.60 ns
# against the 0.595 ns limit of the SRAM inputs. An SRAM input over 80% of that limit here gets a buffer in
# front of its pin, outside the halo, on the free span of the rows nearest to that point. With the read
# registers held in the pin channels, legalization found no site for two such buffers in the receive-buffer
# channel and put them past the far memory (1.2 ns on two bit-mask pins), so an input with no free span within
# front_reach of its front point is only routed again, since its first route can be a detour around the
# crowded channel.
set dbu [$block getDbUnitsPerMicron]
set front_offset [expr {round(($macro_halo + $read_register_gap) * $dbu)}]
set front_reach [expr {round(60.0 * $dbu)}]
set front_width [[[ord::get_db] findMaster $sram_input_buffer] getWidth]

# Taken spans of each row, from every placed cell; the fillers are gone.
set row_step [expr {round($row_height * $dbu)}]
set row_base [expr {round($core_y * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [string match PAD* [$master getType]]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
        lappend taken([expr {($y - $row_base) / $row_step}]) [list [$box xMin] [$box xMax]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $row_base) / $row_step}]
    lappend row_spans($index) [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}

# Returns the lower left corner of the free span nearest to x y that holds width, or nothing within reach.
proc free_span {x y width} {
    global taken row_spans row_step row_base front_reach
    set best {}
    set best_distance $front_reach
    set middle_row [expr {($y - $row_base) / $row_step}]
    for {set index [expr {$middle_row - 6}]} {$index <= $middle_row + 6} {incr index} {
        if {![info exists row_spans($index)]} {
            continue
        }
        set row_y [expr {$row_base + $index * $row_step}]
        set dy [expr {abs($row_y + $row_step / 2 - $y)}]
        set cells [lsort -integer -index 0 [expr {[info exists taken($index)] ? $taken($index) : {}}]]
        foreach span $row_spans($index) {
            lassign $span span_low span_high site
            set gap_low $span_low
            foreach cell [concat $cells [list [list $span_high $span_high]]] {
                lassign $cell cell_low cell_high
                if {$cell_high <= $gap_low} {
                    continue
                }
                set gap_high [expr {min($cell_low, $span_high)}]
                set left [expr {max($gap_low, min($x - $width / 2, $gap_high - $width))}]
                set left [expr {$span_low + ($left - $span_low + $site - 1) / $site * $site}]
                if {$left >= $gap_low && $left + $width <= $gap_high} {
                    set distance [expr {abs($left + $width / 2 - $x) + $dy}]
                    if {$distance < $best_distance} {
                        set best [list $left $row_y]
                        set best_distance $distance
                    }
                }
                set gap_low [expr {max($gap_low, $cell_high)}]
                if {$gap_low >= $span_high} {
                    break
                }
            }
        }
    }
    return $best
}

# Returns the SRAM input pins whose slew is over eco_sram_slew_share of their limit, each as {iterm pin}.
proc slow_sram_inputs {block} {
    global eco_sram_slew_share sram_input_slew_limit
    set slow {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock] || ![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set name [string map {[ \\[ ] \\]} "[$macro getName]/[[$iterm getMTerm] getName]"]
            set pin [get_pins $name]
            if {[get_property $pin slew_max] > $eco_sram_slew_share * $sram_input_slew_limit} {
                lappend slow [list $iterm $pin]
            }
        }
    }
    return $slow
}

set front_buffers 0
set front_skipped 0
set front_nets {}
foreach slow_input [slow_sram_inputs $block] {
    lassign $slow_input iterm pin
    set macro [$iterm getInst]
    set macro_box [$macro getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set front_y [expr {$pin_y < $macro_middle ? [$macro_box yMin] - $front_offset : [$macro_box yMax] + $front_offset}]
    set corner [free_span $pin_x $front_y $front_width]
    if {$corner eq {}} {
        lappend front_nets [$iterm getNet]
        incr front_skipped
        continue
    }
    lassign $corner left row_y
    insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -buffer_name sram_input \
        -location [list [expr {($left + $front_width / 2) / double($dbu)}] [expr {($row_y + $row_step / 2) / double($dbu)}]]
    set index [expr {($row_y - $row_base) / $row_step}]
    lappend taken($index) [list $left [expr {$left + $front_width}]]
    incr front_buffers
}
puts "eco: buffers in front of SRAM inputs $front_buffers, inputs with no free span near $front_skipped"

# Cells that repair left alone are locked, so that legalization moves only new and resized cells.
proc place_changed {block placed_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed_before $name]
                && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again, as does every net in
# more_nets.
proc unroute_changed {block placed_before more_nets} {
    set touched [dict create]
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
            continue
        }
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $more_nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $changed_cells cells changed, [dict size $touched] nets to route again"
}

# Returns the signal nets with a wire on the layer within reach (in database units) of the box.
proc neighbour_nets {block layer_name x0 y0 x1 y1 reach} {
    set found {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {[$shape xMax] >= $x0 - $reach && [$shape xMin] <= $x1 + $reach
                    && [$shape yMax] >= $y0 - $reach && [$shape yMin] <= $y1 + $reach} {
                lappend found [$net getName]
                break
            }
        }
    }
    return $found
}

# Returns the nets named by the router's DRC report, with the nets that have a wire on a fault's layer within
# eco_fault_reach of it, and, where an antenna report is given, the nets of its violations. A same-net spacing
# fault on TopMetal1 over a memory, between the landings of a jog through Metal5, came back in the same place
# each time its net alone was routed again, hemmed in by the unchanged wires of two clock nets beside it.
proc leftover_nets {block drc_report {antenna_report {}}} {
    global eco_fault_reach
    set reach [expr {round($eco_fault_reach * [$block getDbUnitsPerMicron])}]
    set scale [$block getDbUnitsPerMicron]
    set names {}
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
                foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
                    lappend names $name
                }
            } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                    -> x0 y0 x1 y1 layer_name]} {
                lappend names {*}[neighbour_nets $block $layer_name [expr {round($x0 * $scale)}] \
                    [expr {round($y0 * $scale)}] [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] $reach]
            }
        }
        close $handle
    }
    if {$antenna_report ne {}} {
        set handle [open $antenna_report]
        set net_name {}
        foreach line [split [read $handle] "\n"] {
            regexp {^Net: (\S+)} $line -> net_name
            if {[string match *VIOLATED* $line] && $net_name ne {}} {
                lappend names $net_name
            }
        }
        close $handle
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# The router's rounds can leave spacing faults and shorts among the nets routed again, and the extraction
# refuses a layout with shorts. Such nets and their neighbours lose their wires and are routed again among all
# the others, until the router's report is clean or eco_drc_rounds are spent, each round with another seed for
# the router's order.
proc route_eco {} {
    global block report_dir route_seed signal_bottom_layer signal_top_layer eco_drc_rounds
    detailed_route -output_drc $report_dir/12_eco_drc.rpt -or_seed $route_seed \
        -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
    for {set round 0} {$round < $eco_drc_rounds} {incr round} {
        set nets [leftover_nets $block $report_dir/12_eco_drc.rpt]
        if {[llength $nets] == 0} {
            break
        }
        puts "eco: nets routed again for a fault that the router left, round $round: [llength $nets]"
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report_dir/12_eco_drc.rpt -or_seed [expr {$route_seed + $round + 1}] \
            -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
    }
}

place_changed $block $placed_before
unroute_changed $block $placed_before $front_nets
global_route -end_incremental
filler_placement $filler_masters
global_connect
route_eco

# SRAM INPUT DETOURS
# In the crowded receive-buffer channel a net routed again can come back as a detour around the memories,
# which put bit-mask inputs 0.09 to 0.28 ns over their slew limit in the final timing. The wires are extracted
# again, and every SRAM input over eco_sram_slew_share of its limit loses its wires and is routed once more.
set reroute_rounds 2
for {set round 0} {$round < $reroute_rounds} {incr round} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $layout_dir/12_eco_reroute.spef
    foreach scene $timing_scenes {
        read_spef -corner $scene $layout_dir/12_eco_reroute.spef
    }
    set detours [dict create]
    foreach slow_input [slow_sram_inputs $block] {
        set net [[lindex $slow_input 0] getNet]
        dict set detours [$net getName] $net
    }
    puts "eco: SRAM input nets routed again for their slew, round $round: [dict size $detours]"
    if {[dict size $detours] == 0} {
        break
    }
    dict for {name net} $detours {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_eco
}

# ANTENNAS
# Each round of diodes reroutes the nets it touched, which can leave a new violation, so the repair runs again
# until the check is clean or the rounds are spent.
for {set round 0} {$round < $eco_antenna_rounds} {incr round} {
    if {[check_antennas -report_file $report_dir/12_eco_antenna.txt] == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $filler_masters
    global_connect
    route_eco
}
check_antennas -report_file $report_dir/12_eco_antenna.txt

# The open extraction runs in a session of the open tools, as the final timing's slow session does.
set final_timing_script [file join [file dirname [info script]] final_timing.tcl]

proc read_open_extraction {} {
    global layout_dir timing_scenes final_timing_script
    write_def $layout_dir/12_eco_open.def
    exec env TIMING_MODE=func TIMING_CORNER=slow TIMING_SDC=$::env(SDC_FILE) TIMING_DEF=$layout_dir/12_eco_open.def \
        TIMING_NAME=12_eco_open openroad -no_init -exit -threads 8 $final_timing_script \
        > $layout_dir/12_eco_open_timing.log 2>@1
    foreach scene $timing_scenes {
        set corner [expr {[string match *slow $scene] ? "slow" : "fast"}]
        read_spef -corner $scene $layout_dir/12_eco_open_$corner.spef
    }
}

# SETUP WITH THE FILL
# The metal fill is drawn with the GDS, after the layout, and the open extractor of the final timing leaves it
# out. On the layouts of the mended 2.1 RTL the self-test compare of u_tx_buf0, a path of long nets behind gates
# of drive 1 beside the memories, met setup by 0.73 ns without the fill and missed it by 0.09 ns with it. No
# uniform rise of the capacitance stands in for the fill: 1.2 times put the crosstalk canceller's paths, among
# dense wires that leave little room for fill, 0.55 ns short, where the fill costs them 0.24 ns. So the GDS and
# its fill are drawn here as the merge draws them, the fill goes into a copy of the DEF as the fill check puts
# it, and setup is repaired once more on the open extraction of that copy, with eco_fill_setup_margin in hand,
# since the fill moves with the wires routed again.
proc fill_extraction {} {
    global layout_dir final_timing_script
    set flow_dir [file dirname $final_timing_script]
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    write_def $layout_dir/12_eco_fill_base.def
    exec env PDK=ihp-sg13g2 KLAYOUT_PATH=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
        klayout -n sg13g2 -zz -r $flow_dir/gds.py -rd settings_file=$flow_dir/settings.tcl \
        -rd def_file=$layout_dir/12_eco_fill_base.def -rd gds_file=$layout_dir/12_eco_fill.gds \
        -rd density_file=$layout_dir/reports/12_eco_fill_density.txt > $layout_dir/12_eco_fill_gds.log 2>@1
    exec $python [file join [file dirname $flow_dir] signoff own fill_def.py] --gds $layout_dir/12_eco_fill.gds \
        --def $layout_dir/12_eco_fill_base.def --out $layout_dir/12_eco_fill.def > $layout_dir/12_eco_fill_def.log 2>@1
    exec env TIMING_MODE=func TIMING_CORNER=slow TIMING_SDC=$::env(SDC_FILE) TIMING_DEF=$layout_dir/12_eco_fill.def \
        TIMING_NAME=12_eco_fill openroad -no_init -exit -threads 8 $final_timing_script \
        > $layout_dir/12_eco_fill_timing.log 2>@1
}

fill_extraction
foreach scene $timing_scenes {
    set corner [expr {[string match *slow $scene] ? "slow" : "fast"}]
    read_spef -corner $scene $layout_dir/12_eco_fill_$corner.spef
}
set placed_before [placement_snapshot $block]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_fill_setup_margin
place_changed $block $placed_before
unroute_changed $block $placed_before {}
global_route -end_incremental
filler_placement $filler_masters
global_connect
route_eco
check_antennas -report_file $report_dir/12_eco_antenna.txt

# LAST VIOLATIONS
# A spacing fault that the router's rounds left, or an antenna fault that no diode could reach, is local to a
# few nets. So is an SRAM input over eco_sram_slew_share of its limit in the open extractor's wires, which the
# final timing reads: on the first layout of the mended RTL a 1.9 mm bit-mask net that the ECO had routed came
# to 0.65 ns there against the 0.595 ns limit, where the router's extraction gave 0.36 ns. Those nets lose
# their wires and are routed again, among wires that have all been placed by then, until none is left.
set leftover_rounds 3
for {set round 0} {$round < $leftover_rounds} {incr round} {
    set nets [leftover_nets $block $report_dir/12_eco_drc.rpt $report_dir/12_eco_antenna.txt]
    read_open_extraction
    foreach slow_input [slow_sram_inputs $block] {
        lappend nets [[lindex $slow_input 0] getNet]
    }
    set nets [lsort -unique $nets]
    puts "eco: nets routed again for a leftover violation or a slow SRAM input, round $round: [llength $nets]"
    if {[llength $nets] == 0} {
        break
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $report_dir/12_eco_drc.rpt -or_seed [expr {$route_seed + $round + 1}] \
        -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
    check_antennas -report_file $report_dir/12_eco_antenna.txt
}

save_stage 12_eco
