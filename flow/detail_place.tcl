source [file join [file dirname [info script]] settings.tcl]

open_stage 7_scan_stitch
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# TIE CELLS
# Synthesis leaves one tie cell for each constant and buffers its net, so that one tie cell drove the RESET_B
# pins of the flops without reset through a tree of buffers. Before repair, every constant input gets a tie
# cell of its own placed at its pin, and the buffers and inverters that carried constants are removed.
set block [ord::get_db_block]
lassign [constant_network $block] constant_loads constant_cells
set ties 0
foreach load $constant_loads {
    lassign $load iterm value
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] constant_tie_$ties]
    set net [odb::dbNet_create $block constant_tie_${ties}_net]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    $iterm disconnect
    $iterm connect $net
    set pin_box [$iterm getBBox]
    $tie setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $tie setPlacementStatus PLACED
    incr ties
}
set old_nets {}
foreach inst $constant_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend old_nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
        error "constant net [$net getName] still has loads"
    }
    odb::dbNet_destroy $net
}
puts "constant inputs given their own tie cell: $ties, cells removed: [llength $constant_cells]"

# Repair then leaves every tie cell with its one load.
repair_tie_fanout -separation $tie_separation

# PAD ANTENNA DIODES
# The I/O LEF gives the output pads no gate area, so antenna repair cannot see the level shifter gates behind
# their c2p pins. Each of these nets gets a diode on the core row point nearest to the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set rows [$block getRows]
set pad_diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $output_pad_master} {
        continue
    }
    set pin [$inst findITerm c2p]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_distance -1
    foreach row $rows {
        set box [$row getBBox]
        set row_site_width [[$row getSite] getWidth]
        set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - 4 * $row_site_width)}]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $row_site_width * $row_site_width}]
        set y [$box yMin]
        set distance [expr {abs($x - $pin_x) + abs($y + [$box dy] / 2 - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y [$row getOrient]]
        }
    }
    set diode [odb::dbInst_create $block $diode_master [$inst getName]_diode]
    [$diode findITerm A] connect [$pin getNet]
    $diode setOrient [lindex $best 2]
    $diode setLocation [lindex $best 0] [lindex $best 1]
    $diode setPlacementStatus PLACED
    incr pad_diodes
    puts [format "pad diode %s %.1f um from c2p" [$diode getName] [expr {$best_distance / 1000.0}]]
}
puts "pad diodes $pad_diodes"
global_connect

# DESIGN REPAIR
# This also builds the buffer tree of scan_en, which now reaches every scan flop.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# SPARE CELLS
# The spare groups of release 1.1 are placed again by its own script, now into the free sites of the legal
# placement, so that a later metal-only change finds them within reach of the logic.
source [file join [file dirname [info script]] .. eco spares.tcl]
# The script of release 1.1 stays as that release runs it (make eco-scripts). Release 2.0 keeps the pin
# channels between facing memories for the read data registers and the buffers of the memories' inputs: a
# site that the group search of place_spare_groups finds in a channel counts as no site, so that group is
# dropped. The cells of a kept group are placed by place_cell, whose search is left as it was.
rename find_site find_site_in_rows
proc find_site {master x y {inst NULL}} {
    global block spare_pin_channels
    set site [find_site_in_rows $master $x $y $inst]
    if {$site eq "" || [lindex [info level -1] 0] ne "place_spare_groups"} {
        return $site
    }
    if {![info exists spare_pin_channels]} {
        set spare_pin_channels [pin_channels $block]
    }
    if {[in_pin_channel $spare_pin_channels [lindex $site 0] [lindex $site 1]]} {
        return ""
    }
    return $site
}
place_spare_groups
file mkdir $layout_dir/reports
write_spare_report $layout_dir/reports/8_spares.txt $layout_dir/reports/8_spare_places.txt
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
