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
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin

# A read path of a receive buffer missed setup by 0.18 ns on the first routed layout of release 2.0, through a
# repair buffer of drive 1 on a routed detour that the estimate had not seen. The router's extraction puts
# about 1.5 pF on every pad net, which the open extractor of the final timing does not see, so the paths from
# and to the ports are left out of this repair and judged by the final timing alone.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Slew is repaired once more, since the buffers of the timing repair loaded two SRAM address pins past their
# limit.
repair_design -slew_margin $slew_margin

# SRAM INPUTS
# The final timing read a 265 um address net of a receive buffer 20% slower than this extraction, 0.60 ns
# against the 0.595 ns limit of the SRAM inputs. An SRAM input over 80% of that limit here gets a buffer in
# front of its pin, outside the halo, where legalization finds it a site.
set dbu [$block getDbUnitsPerMicron]
set front_offset [expr {round(($macro_halo + $read_register_gap) * $dbu)}]
set front_buffers 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
        continue
    }
    set macro_box [$macro getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set name [string map {[ \\[ ] \\]} "[$macro getName]/[[$iterm getMTerm] getName]"]
        set pin [get_pins $name]
        if {[get_property $pin slew_max] <= $eco_sram_slew_share * $sram_input_slew_limit} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set front_y [expr {$pin_y < $macro_middle ? [$macro_box yMin] - $front_offset : [$macro_box yMax] + $front_offset}]
        insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -buffer_name sram_input \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$front_y / double($dbu)}]]
        incr front_buffers
    }
}
puts "eco: buffers in front of SRAM inputs $front_buffers"

# Cells that repair left alone are locked, so that legalization moves only new and resized cells.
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

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again.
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed_cells cells changed, [dict size $touched] nets to route again"
global_route -end_incremental
filler_placement $filler_masters
global_connect
detailed_route -output_drc $report_dir/12_eco_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1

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
    detailed_route -output_drc $report_dir/12_eco_drc.rpt -or_seed $route_seed \
        -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
}
check_antennas -report_file $report_dir/12_eco_antenna.txt

save_stage 12_eco
