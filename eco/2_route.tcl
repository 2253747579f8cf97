source [file join [file dirname [info script]] .. flow settings.tcl]

open_corner_stage 1_patch
set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ECO CELLS
proc is_eco_cell {inst} {
    return [regexp {^(eco|spare_|u_core\.u_ring_port\.u_revision\.)} [$inst getName]]
}

set eco_cells {}
set released [dict create]
foreach inst [$block getInsts] {
    if {[is_eco_cell $inst]} {
        lappend eco_cells $inst
    } else {
        dict set released [$inst getName] 1
    }
}

# Released cells are locked while new cells are legalized, so that none of them moves.
proc lock_released {} {
    global block locked released
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}

proc unlock_released {} {
    global locked
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# NETS TO ROUTE
# A net on a pin of an ECO cell has new pins. A net whose Metal1 or Via1 still runs through an ECO cell would
# short to it, so it is routed again too.
set reroute [dict create]
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] [list $net "pins changed"]
        }
    }
}

set bin_size 20000
set boxes [dict create]
foreach inst $eco_cells {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    for {set x [expr {$left / $bin_size}]} {$x <= $right / $bin_size} {incr x} {
        for {set y [expr {$bottom / $bin_size}]} {$y <= $top / $bin_size} {incr y} {
            dict lappend boxes "$x $y" [list $left $bottom $right $top [$inst getName]]
        }
    }
}

set crossing_layers {Metal1 Via1}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set rects {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] via_x via_y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] in $crossing_layers} {
                    lappend rects [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                        [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]
                }
            }
        } elseif {[[$shape getTechLayer] getName] in $crossing_layers} {
            lappend rects [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        foreach {left bottom right top} $rects {
            for {set x [expr {$left / $bin_size}]} {$x <= $right / $bin_size} {incr x} {
                for {set y [expr {$bottom / $bin_size}]} {$y <= $top / $bin_size} {incr y} {
                    if {![dict exists $boxes "$x $y"]} {
                        continue
                    }
                    foreach box [dict get $boxes "$x $y"] {
                        lassign $box box_left box_bottom box_right box_top cell
                        if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
                            dict set reroute [$net getName] [list $net "crosses $cell"]
                        }
                    }
                }
            }
        }
    }
}

# REROUTE
global_route -start_incremental
set listing [open $report_dir/2_route_nets.txt w]
dict for {name entry} $reroute {
    lassign $entry net reason
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listing "$name  $reason"
}
close $listing
puts "eco: [llength $eco_cells] ECO cells, [dict size $reroute] nets to route again"
global_route -end_incremental

filler_placement $filler_masters
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/2_route_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1

# ANTENNAS
if {[check_antennas -report_file $report_dir/2_route_antenna.txt] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    remove_fillers
    lock_released
    detailed_placement
    unlock_released
    filler_placement $filler_masters
    global_connect
    detailed_route -output_drc $report_dir/2_route_drc.rpt -or_seed $route_seed \
        -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
    check_antennas -report_file $report_dir/2_route_antenna.txt
}

save_stage 2_route
