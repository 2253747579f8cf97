# SITE INDEX
# Rows, cells and signal wires are indexed once, when this file is sourced, so it is sourced after any step that
# moves cells. Cells placed later must go through place_cell, which keeps the index up to date.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set core_x_dbu [expr {round($core_x * $dbu)}]
set core_y_dbu [expr {round($core_y * $dbu)}]
set bin_size [expr {10 * $dbu}]
set search_radius [expr {400 * $dbu}]          ;# Manhattan, from the target to the cell centre
set index_start [clock milliseconds]

proc block_sites {x_low y_low x_high y_high} {
    global row_sites core_x_dbu core_y_dbu site_dbu row_dbu core_sites core_rows
    set first_row [expr {max(0, ($y_low - $core_y_dbu) / $row_dbu)}]
    set last_row [expr {min($core_rows - 1, ($y_high - 1 - $core_y_dbu) / $row_dbu)}]
    set first_site [expr {max(0, ($x_low - $core_x_dbu) / $site_dbu)}]
    set last_site [expr {min($core_sites - 1, ($x_high - 1 - $core_x_dbu) / $site_dbu)}]
    if {$first_site > $last_site} {
        return
    }
    set taken [string repeat x [expr {$last_site - $first_site + 1}]]
    for {set row $first_row} {$row <= $last_row} {incr row} {
        set row_sites($row) [string replace $row_sites($row) $first_site $last_site $taken]
    }
}

# Free sites
# Each row is a string with one character a site, "." where the site is empty or holds filler.
for {set row 0} {$row < $core_rows} {incr row} {
    set row_sites($row) [string repeat x $core_sites]
    set row_fillers($row) {}
}
foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    set row [expr {([$box yMin] - $core_y_dbu) / $row_dbu}]
    set first_site [expr {([$box xMin] - $core_x_dbu) / $site_dbu}]
    if {([$box yMin] - $core_y_dbu) % $row_dbu != 0 || ([$box xMin] - $core_x_dbu) % $site_dbu != 0} {
        error "row [$row_object getName] is off the core site grid"
    }
    set count [$row_object getSiteCount]
    set row_sites($row) [string replace $row_sites($row) $first_site [expr {$first_site + $count - 1}] \
        [string repeat . $count]]
    set row_orient($row) [$row_object getOrient]
}

# Cells and macro halos
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[string match FILLER_* [$inst getName]] && [lsearch -exact $filler_masters [$master getName]] >= 0} {
        set row [expr {([$box yMin] - $core_y_dbu) / $row_dbu}]
        lappend row_fillers($row) [list [$box xMin] [$box xMax] [$inst getName]]
    } elseif {[$master isBlock]} {
        block_sites [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
    } else {
        block_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Notch and ring band
block_sites $core_x_dbu $core_y_dbu [expr {round($rows_right * $dbu)}] [expr {round($rows_top * $dbu)}]

# Signal wires
# Metal1 and Via1 shapes go in one set of bins, since any of them blocks a footprint. Metal2 shapes keep their
# net, so that a pin is not blocked by a wire of its own net.
set shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
set wire_layers {Metal1 footprint_bins Via1 footprint_bins Metal2 metal2_bins}
set indexed_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set net_id [$net getId]
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
        set rects {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_name [$via getName]
            if {![info exists via_boxes($via_name)]} {
                set via_boxes($via_name) {}
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {[dict exists $wire_layers $layer]} {
                        lappend via_boxes($via_name) $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
            }
            lassign [$shape getViaXY] via_x via_y
            foreach {layer x_low y_low x_high y_high} $via_boxes($via_name) {
                lappend rects $layer [expr {$via_x + $x_low}] [expr {$via_y + $y_low}] \
                    [expr {$via_x + $x_high}] [expr {$via_y + $y_high}]
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {[dict exists $wire_layers $layer]} {
                lappend rects $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
        foreach {layer x_low y_low x_high y_high} $rects {
            set bins [dict get $wire_layers $layer]
            for {set bin_x [expr {$x_low / $bin_size}]} {$bin_x <= ($x_high - 1) / $bin_size} {incr bin_x} {
                for {set bin_y [expr {$y_low / $bin_size}]} {$bin_y <= ($y_high - 1) / $bin_size} {incr bin_y} {
                    if {$bins eq "footprint_bins"} {
                        lappend footprint_bins($bin_x,$bin_y) $x_low $y_low $x_high $y_high
                    } else {
                        lappend metal2_bins($bin_x,$bin_y) $x_low $y_low $x_high $y_high $net_id
                    }
                }
            }
            incr indexed_shapes
        }
    }
}
set eco_placed {}
set eco_removed_fillers {}
set site_queries 0
set site_query_ms 0
puts [format "spares: site index of %d Metal1, Via1 and Metal2 shapes built in %.1f s" $indexed_shapes \
    [expr {([clock milliseconds] - $index_start) / 1000.0}]]

# SITE QUERY
proc site_clear {x y width pins} {
    global footprint_bins metal2_bins bin_size row_dbu
    set x_high [expr {$x + $width}]
    set y_high [expr {$y + $row_dbu}]
    for {set bin_x [expr {$x / $bin_size}]} {$bin_x <= ($x_high - 1) / $bin_size} {incr bin_x} {
        for {set bin_y [expr {$y / $bin_size}]} {$bin_y <= ($y_high - 1) / $bin_size} {incr bin_y} {
            if {![info exists footprint_bins($bin_x,$bin_y)]} {
                continue
            }
            foreach {x_low y_low x_top y_top} $footprint_bins($bin_x,$bin_y) {
                if {$x_low < $x_high && $x_top > $x && $y_low < $y_high && $y_top > $y} {
                    return 0
                }
            }
        }
    }
    foreach {net_id pin_x_low pin_y_low pin_x_high pin_y_high} $pins {
        set pin_x_low [expr {$x + $pin_x_low}]
        set pin_y_low [expr {$y + $pin_y_low}]
        set pin_x_high [expr {$x + $pin_x_high}]
        set pin_y_high [expr {$y + $pin_y_high}]
        for {set bin_x [expr {$pin_x_low / $bin_size}]} {$bin_x <= ($pin_x_high - 1) / $bin_size} {incr bin_x} {
            for {set bin_y [expr {$pin_y_low / $bin_size}]} {$bin_y <= ($pin_y_high - 1) / $bin_size} {incr bin_y} {
                if {![info exists metal2_bins($bin_x,$bin_y)]} {
                    continue
                }
                foreach {x_low y_low x_top y_top wire_net} $metal2_bins($bin_x,$bin_y) {
                    if {$wire_net != $net_id && $x_low < $pin_x_high && $x_top > $pin_x_low
                            && $y_low < $pin_y_high && $y_top > $pin_y_low} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
}

# Returns {x y orient} of the free place nearest to x y (DBU, the cell centre), or nothing within the search
# radius. An instance given as inst lets its pins sit under Metal2 of their own nets.
proc find_site {master x y {inst NULL}} {
    global row_sites row_orient core_x_dbu core_y_dbu site_dbu row_dbu core_rows search_radius
    global site_queries site_query_ms
    set start [clock microseconds]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$height != $row_dbu || $width % $site_dbu != 0} {
        error "find_site: [$master getName] does not fit the core rows"
    }
    set sites [expr {$width / $site_dbu}]
    set pattern [string repeat . $sites]

    # Pin Metal1 per orientation
    foreach orient {R0 MX MY R180} {
        set pins($orient) {}
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net_id -1
        if {$inst ne "NULL"} {
            set net [[$inst findITerm [$mterm getName]] getNet]
            if {$net ne "NULL"} {
                set net_id [$net getId]
            }
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} {
                    continue
                }
                set x_low [$box xMin]
                set y_low [$box yMin]
                set x_high [$box xMax]
                set y_high [$box yMax]
                lappend pins(R0) $net_id $x_low $y_low $x_high $y_high
                lappend pins(MX) $net_id $x_low [expr {$height - $y_high}] $x_high [expr {$height - $y_low}]
                lappend pins(MY) $net_id [expr {$width - $x_high}] $y_low [expr {$width - $x_low}] $y_high
                lappend pins(R180) $net_id [expr {$width - $x_high}] [expr {$height - $y_high}] \
                    [expr {$width - $x_low}] [expr {$height - $y_low}]
            }
        }
    }

    # Rows outward from the target
    set target_row [expr {min($core_rows - 1, max(0, int(floor(($y - $core_y_dbu) / double($row_dbu)))))}]
    set target_site [expr {max(0, int(round(($x - $width / 2.0 - $core_x_dbu) / $site_dbu)))}]
    set best {}
    set best_distance $search_radius
    for {set step 0} {1} {incr step} {
        set searched 0
        foreach row [lsort -unique -integer [list [expr {$target_row - $step}] [expr {$target_row + $step}]]] {
            if {$row < 0 || $row >= $core_rows} {
                continue
            }
            set row_y [expr {$core_y_dbu + $row * $row_dbu}]
            set dy [expr {abs($row_y + $row_dbu / 2 - $y)}]
            if {$dy >= $best_distance} {
                continue
            }
            set searched 1
            set site $target_site
            while {[set site [string first $pattern $row_sites($row) $site]] >= 0} {
                set site_x [expr {$core_x_dbu + $site * $site_dbu}]
                set distance [expr {abs($site_x + $width / 2 - $x) + $dy}]
                if {$distance >= $best_distance} {
                    break
                }
                if {[site_clear $site_x $row_y $width $pins($row_orient($row))]} {
                    set best [list $site_x $row_y $row_orient($row)]
                    set best_distance $distance
                    break
                }
                incr site
            }
            set site [expr {$target_site - 1}]
            while {$site >= 0
                    && [set site [string last $pattern $row_sites($row) [expr {$site + $sites - 1}]]] >= 0} {
                set site_x [expr {$core_x_dbu + $site * $site_dbu}]
                set distance [expr {abs($site_x + $width / 2 - $x) + $dy}]
                if {$distance >= $best_distance} {
                    break
                }
                if {[site_clear $site_x $row_y $width $pins($row_orient($row))]} {
                    set best [list $site_x $row_y $row_orient($row)]
                    set best_distance $distance
                    break
                }
                incr site -1
            }
        }
        if {!$searched} {
            break
        }
    }
    incr site_queries
    set site_query_ms [expr {$site_query_ms + ([clock microseconds] - $start) / 1000.0}]
    return $best
}

# PLACEMENT
# Places instance name (created from master_name if it does not exist yet) at the free place nearest to x y,
# removes the fillers under it and records both. The caller fills the gaps again with filler_placement.
proc place_cell {name x y {master_name ""}} {
    global block row_fillers eco_placed eco_removed_fillers core_y_dbu row_dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "place_cell: no master '$master_name' for $name"
        }
        set inst [odb::dbInst_create $block $master $name]
    }
    set master [$inst getMaster]
    set site [find_site $master $x $y $inst]
    if {$site eq ""} {
        error [format "place_cell: no free site for %s near %.2f %.2f um" $name \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    lassign $site site_x site_y orient
    set site_x_high [expr {$site_x + [$master getWidth]}]

    set row [expr {($site_y - $core_y_dbu) / $row_dbu}]
    # Fillers are kept by name and location, because remove_fillers or filler_placement in between would leave
    # stale handles, and filler_placement can give a name to a filler elsewhere.
    set kept {}
    foreach filler $row_fillers($row) {
        lassign $filler filler_x_low filler_x_high filler_name
        if {$filler_x_low >= $site_x_high || $filler_x_high <= $site_x} {
            lappend kept $filler
            continue
        }
        set filler [$block findInst $filler_name]
        if {$filler ne "NULL" && [$filler getLocation] eq [list $filler_x_low $site_y]} {
            lappend eco_removed_fillers [list $filler_name [[$filler getMaster] getName] $filler_x_low $site_y]
            odb::dbInst_destroy $filler
        }
    }
    set row_fillers($row) $kept

    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    block_sites $site_x $site_y $site_x_high [expr {$site_y + $row_dbu}]
    lappend eco_placed [list $name [$master getName] $site_x $site_y $orient]
    return $inst
}

# Standard cells that count as logic: no fillers, taps, antenna diodes, pads or spares.
proc logic_cells {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
                && ![string match spare_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# SPARE GROUPS
# The flop comes first, since it is the longest cell and the rest of its group gathers around it.
set spare_mix {
    flop  sg13g2_sdfrbpq_1
    mux2  sg13g2_mux2_1
    xor2  sg13g2_xor2_1
    buf4  sg13g2_buf_4
    aoi21 sg13g2_a21oi_1
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    inv_a sg13g2_inv_1
    inv_b sg13g2_inv_1
    tiehi sg13g2_tiehi
    tielo sg13g2_tielo
}
set spare_line_pitch 150.0
set spare_point_pitch 300.0
set spare_inset 75.0               ;# first line and first point from the core corner
set spare_reach 150.0              ;# a grid point with no logic cell this close gets no group
set spare_spacing 150.0

proc place_spare_groups {} {
    global block dbu spare_mix spare_line_pitch spare_point_pitch spare_inset spare_reach spare_spacing spare_groups
    global core_x core_y core_right core_top rows_right rows_top

    # Logic cells in bins
    set logic_bin [expr {$spare_reach / 5.0}]
    foreach inst [logic_cells] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend logic([expr {int($x / $logic_bin)}],[expr {int($y / $logic_bin)}]) $x $y
    }

    # Staggered grid
    set points {}
    set grid_points 0
    set line 0
    for {set y [expr {$core_y + $spare_inset}]} {$y < $core_top} {set y [expr {$y + $spare_line_pitch}]} {
        set first_x [expr {$core_x + $spare_inset + ($line % 2) * $spare_point_pitch / 2}]
        for {set x $first_x} {$x < $core_right} {set x [expr {$x + $spare_point_pitch}]} {
            if {$x < $rows_right && $y < $rows_top} {
                continue
            }
            incr grid_points
            set near 0
            for {set bin_x [expr {int(($x - $spare_reach) / $logic_bin)}]} \
                    {!$near && $bin_x <= int(($x + $spare_reach) / $logic_bin)} {incr bin_x} {
                for {set bin_y [expr {int(($y - $spare_reach) / $logic_bin)}]} \
                        {!$near && $bin_y <= int(($y + $spare_reach) / $logic_bin)} {incr bin_y} {
                    if {![info exists logic($bin_x,$bin_y)]} {
                        continue
                    }
                    foreach {cell_x cell_y} $logic($bin_x,$bin_y) {
                        if {hypot($cell_x - $x, $cell_y - $y) <= $spare_reach} {
                            set near 1
                            break
                        }
                    }
                }
            }
            if {$near} {
                lappend points $x $y
            }
        }
        incr line
    }

    # Spacing
    # A point on a macro sends its group to the nearest clear span, which can be next to the group of another
    # point. Points are taken in order of how far their flop has to move, and a group that would land closer
    # than spare_spacing to one taken before is dropped.
    set flop [[ord::get_db] findMaster [dict get $spare_mix flop]]
    set moves {}
    foreach {x y} $points {
        set site [find_site $flop [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        if {$site eq ""} {
            continue
        }
        set flop_x [expr {[lindex $site 0] / double($dbu) + [$flop getWidth] / 2.0 / $dbu}]
        set flop_y [expr {[lindex $site 1] / double($dbu) + [$flop getHeight] / 2.0 / $dbu}]
        lappend moves [list [expr {hypot($flop_x - $x, $flop_y - $y)}] $x $y $flop_x $flop_y]
    }
    set taken {}
    foreach move [lsort -real -index 0 $moves] {
        lassign $move distance x y flop_x flop_y
        set clear 1
        foreach {other_x other_y} $taken {
            if {hypot($other_x - $flop_x, $other_y - $flop_y) < $spare_spacing} {
                set clear 0
            }
        }
        if {$clear} {
            lappend taken $flop_x $flop_y
            set keep($x,$y) 1
        }
    }

    # Groups
    set spare_groups {}
    set names {}
    set group 0
    foreach {x y} $points {
        if {![info exists keep($x,$y)]} {
            continue
        }
        set target_x [expr {round($x * $dbu)}]
        set target_y [expr {round($y * $dbu)}]
        set cells {}
        foreach {kind master} $spare_mix {
            set inst [place_cell spare_${group}_$kind $target_x $target_y $master]
            set cell($kind) $inst
            lappend cells [$inst getName]
            if {$kind eq "flop"} {
                set box [$inst getBBox]
                set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set target_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }

        # Tie nets
        # The flop is held out of reset with its clock low, so it never switches. Its scan pins stay low too,
        # because it is on no scan chain.
        set low [odb::dbNet_create $block spare_${group}_low]
        set high [odb::dbNet_create $block spare_${group}_high]
        [$cell(tielo) findITerm L_LO] connect $low
        [$cell(tiehi) findITerm L_HI] connect $high
        foreach {kind master} $spare_mix {
            foreach iterm [$cell($kind) getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
                }
            }
        }

        lappend spare_groups [list $group $x $y $cells]
        lappend names {*}$cells spare_${group}_low spare_${group}_high
        incr group
    }

    puts [format "spares: %d grid points outside the notch, %d near logic, %d groups placed" $grid_points \
        [expr {[llength $points] / 2}] [llength $spare_groups]]

    # Supplies and dont_touch
    global_connect
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach pin {VDD VSS} {
            if {[[$inst findITerm $pin] getNet] ne [$block findNet $pin]} {
                error "place_spare_groups: $pin of $name is not connected"
            }
        }
    }
    set_dont_touch $names
    return [llength $spare_groups]
}

# REPORT
proc write_spare_report {file table_file} {
    global block dbu spare_groups eco_placed eco_removed_fillers site_queries site_query_ms
    set um2 [expr {double($dbu) * $dbu}]

    # Areas
    set spare_area 0.0
    set spare_cells 0
    set places {}
    foreach group $spare_groups {
        lassign $group number grid_x grid_y names
        set x_low inf
        set y_low inf
        set x_high -inf
        set y_high -inf
        foreach name $names {
            set inst [$block findInst $name]
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $um2}]
            incr spare_cells
            set box [$inst getBBox]
            set x_low [expr {min($x_low, [$box xMin])}]
            set y_low [expr {min($y_low, [$box yMin])}]
            set x_high [expr {max($x_high, [$box xMax])}]
            set y_high [expr {max($y_high, [$box yMax])}]
        }
        lappend places $number [expr {($x_low + $x_high) / 2.0 / $dbu}] [expr {($y_low + $y_high) / 2.0 / $dbu}] \
            $grid_x $grid_y [expr {($x_high - $x_low) / $dbu}] [expr {($y_high - $y_low) / $dbu}]
    }
    set logic_area 0.0
    set farthest 0.0
    set farthest_cell ""
    set farthest_group ""
    set farthest_place {}
    foreach inst [logic_cells] {
        set master [$inst getMaster]
        set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / $um2}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest inf
        foreach {number group_x group_y grid_x grid_y group_width group_height} $places {
            set distance [expr {hypot($group_x - $x, $group_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $number
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
            set farthest_group $nearest_group
            set farthest_place [list $x $y]
        }
    }
    set cell_area [expr {$logic_area + $spare_area}]

    set report [open $file w]
    puts $report [format "spare groups        %d" [llength $spare_groups]]
    puts $report [format "spare cells         %d" $spare_cells]
    puts $report [format "spare area          %.1f um2" $spare_area]
    puts $report [format "standard-cell area  %.1f um2 (logic and spares)" $cell_area]
    puts $report [format "spare share         %.2f %%" [expr {100.0 * $spare_area / $cell_area}]]
    puts $report [format "farthest logic cell %s at %.2f %.2f, %.1f um from group %s" $farthest_cell \
        {*}$farthest_place $farthest $farthest_group]
    puts $report [format "cells placed        %d, fillers removed %d" [llength $eco_placed] \
        [llength $eco_removed_fillers]]
    puts $report [format "site queries        %d in %.2f s" $site_queries [expr {$site_query_ms / 1000.0}]]
    puts $report ""
    puts $report "Group places in um: centre and extent of the cells, and the grid point."
    puts $report [format "%5s %9s %9s %9s %9s %7s %7s" group x y grid_x grid_y width height]
    foreach {number x y grid_x grid_y width height} $places {
        puts $report [format "%5d %9.2f %9.2f %9.2f %9.2f %7.2f %7.2f" $number $x $y $grid_x $grid_y $width $height]
    }
    close $report

    # Instance table
    set table [open $table_file w]
    puts $table [format "%-5s %-20s %-18s %9s %9s" group instance master x_um y_um]
    foreach group $spare_groups {
        foreach name [lindex $group 3] {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            puts $table [format "%-5d %-20s %-18s %9.2f %9.2f" [lindex $group 0] $name \
                [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    close $table
}
