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

# READ REGISTERS IN THE PIN CHANNELS
# The clock tree and the repairs fill the receive-buffer channel to its rows, and their legalization pushed
# read data registers out of it, up to 220 um past the far memory, whose read paths then crossed the
# congested channel. A register in a pin channel whose D comes from a memory output, straight or through
# buffers, keeps its legal site from here on, so that later legalization moves other cells instead.
set block [ord::get_db_block]
set channels [pin_channels $block]
set held_registers 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {![in_pin_channel $channels [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        continue
    }
    set net [[$inst findITerm D] getNet]
    set driver NULL
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set source [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$source getMaster] getName]]} {
            break
        }
        set net [[$source findITerm A] getNet]
    }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        incr held_registers
    }
}
puts "read data registers held in the pin channels: $held_registers"

# SPARE CELLS
# The spare groups of release 1.1 are placed again by its own script, now into the free sites of the legal
# placement, so that a later metal-only change finds them within reach of the logic.
source [file join [file dirname [info script]] .. eco spares.tcl]
# The script of release 1.1 stays as that release runs it (make eco-scripts). Release 2.0 keeps the pin
# channels between facing memories for the read data registers and the buffers of the memories' inputs: a
# site that the group search finds in a channel counts as no site, so that group is dropped or moved. The
# cells of a kept group are placed by place_cell, whose search is left as it was.
rename find_site find_site_in_rows
proc find_site {master x y {inst NULL}} {
    global block spare_pin_channels
    set site [find_site_in_rows $master $x $y $inst]
    if {$site eq "" || [lindex [info level -1] 0] ni {place_spare_groups add_spare_group}} {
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

# The grid of release 1.1 (300 um by 150 um) reaches 150 um only where no macro moves a group, and it skips
# points with no logic near them at this stage. Repair later put buffers up to 236 um from a group there. A
# hexagonal grid whose holes lie 138 um from its points comes first, with a point kept wherever logic lies
# within 400 um, and then every row outside the pin channels is covered by groups added where it is still
# farther than spare_cover from one. The 10 um left to the reach covers the spacing of the row points.
set spare_point_pitch 239.0
set spare_line_pitch 207.0
set spare_spacing 100.0
set spare_reach 400.0
set spare_cover 140.0
place_spare_groups

# Places one group of spare_mix with its flop at the site nearest x y (um) outside the pin channels, and
# returns the centre of its cells, or nothing if no site is found.
proc add_spare_group {number x y} {
    global block dbu spare_mix spare_groups
    set flop [[ord::get_db] findMaster [dict get $spare_mix flop]]
    set site [find_site $flop [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$site eq ""} {
        return {}
    }
    set target_x [expr {[lindex $site 0] + [$flop getWidth] / 2}]
    set target_y [expr {[lindex $site 1] + [$flop getHeight] / 2}]
    set cells {}
    set x_low inf
    set y_low inf
    set x_high -inf
    set y_high -inf
    foreach {kind master} $spare_mix {
        set inst [place_cell spare_${number}_$kind $target_x $target_y $master]
        set cell($kind) $inst
        lappend cells [$inst getName]
        set box [$inst getBBox]
        set x_low [expr {min($x_low, [$box xMin])}]
        set y_low [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }

    # Tie nets as in place_spare_groups
    set low [odb::dbNet_create $block spare_${number}_low]
    set high [odb::dbNet_create $block spare_${number}_high]
    [$cell(tielo) findITerm L_LO] connect $low
    [$cell(tiehi) findITerm L_HI] connect $high
    foreach {kind master} $spare_mix {
        foreach iterm [$cell($kind) getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
            }
        }
    }
    lappend spare_groups [list $number $x $y $cells]
    set_dont_touch [concat $cells spare_${number}_low spare_${number}_high]
    return [list [expr {($x_low + $x_high) / 2.0 / $dbu}] [expr {($y_low + $y_high) / 2.0 / $dbu}]]
}

# Row points every 10 um on every third row stand for the places that later cells can take.
set spare_pin_channels [pin_channels $block]
set row_points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {(([$box yMin] - round($core_y * $dbu)) / round($row_height * $dbu)) % 3 != 0} {
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + 2 * $dbu}]} {$x < [$box xMax]} {incr x [expr {10 * $dbu}]} {
        if {![in_pin_channel $spare_pin_channels $x $y]} {
            lappend row_points [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        }
    }
}
set group_centres {}
foreach group $spare_groups {
    set x_low inf
    set y_low inf
    set x_high -inf
    set y_high -inf
    foreach name [lindex $group 3] {
        set box [[$block findInst $name] getBBox]
        set x_low [expr {min($x_low, [$box xMin])}]
        set y_low [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
    lappend group_centres [expr {($x_low + $x_high) / 2.0 / $dbu}] [expr {($y_low + $y_high) / 2.0 / $dbu}]
}
proc uncovered {points centres reach} {
    set left {}
    foreach {x y} $points {
        set covered 0
        foreach {group_x group_y} $centres {
            if {abs($group_x - $x) <= $reach && abs($group_y - $y) <= $reach && hypot($group_x - $x, $group_y - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $x $y
        }
    }
    return $left
}

# Each added group takes the candidate point within reach of the first uncovered point that covers most of
# the uncovered points, so that a hole along a macro is not filled by a group on its far edge. A candidate
# whose flop site lies too far from that point is passed over.
set grid_groups [llength $spare_groups]
set left [uncovered $row_points $group_centres $spare_cover]
set next_group [llength $spare_groups]
set flop_master [[ord::get_db] findMaster [dict get $spare_mix flop]]
while {[llength $left] > 0} {
    lassign $left first_x first_y
    set candidates {}
    foreach {x y} $row_points {
        if {abs($x - $first_x) > $spare_cover || abs($y - $first_y) > $spare_cover
                || hypot($x - $first_x, $y - $first_y) > $spare_cover} {
            continue
        }
        set count 0
        foreach {left_x left_y} $left {
            if {hypot($left_x - $x, $left_y - $y) <= $spare_cover} {
                incr count
            }
        }
        lappend candidates [list $count $x $y]
    }
    set centre {}
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
        lassign $candidate count x y
        set site [find_site_in_rows $flop_master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        if {$site ne "" && ![in_pin_channel $spare_pin_channels {*}[lrange $site 0 1]] && hypot([lindex $site 0] / double($dbu) - $first_x,
                [lindex $site 1] / double($dbu) - $first_y) <= $spare_cover - 20.0} {
            set centre [add_spare_group $next_group $x $y]
            break
        }
    }
    if {$centre eq {} || [llength [uncovered [list $first_x $first_y] $centre $spare_cover]] > 0} {
        error [format "spares: no group covers the row point %.1f %.1f um" $first_x $first_y]
    }
    incr next_group
    lappend group_centres {*}$centre
    set left [uncovered $left $centre $spare_cover]
}
global_connect
puts "spares: [llength $spare_groups] groups, [expr {[llength $spare_groups] - $grid_groups}] added to cover the rows within $spare_cover um"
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
