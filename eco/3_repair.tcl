source [file join [file dirname [info script]] .. flow settings.tcl]

open_corner_stage 2_route
set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

# PARASITICS
# Repair reads the open extractor's parasitics of the routed ECO, as the final timing does, since the router's
# own extraction loads every pad net with about 1.5 pF.
read_spef -corner slow $layout_dir/2_route_func_slow.spef
read_spef -corner shift_slow $layout_dir/2_route_func_slow.spef
read_spef -corner fast $layout_dir/2_route_func_fast.spef
read_spef -corner shift_fast $layout_dir/2_route_func_fast.spef
write_stage_reports 3_repair_before

# REPAIR
# Only cells and nets of the ECO may change. Every released cell and net is marked dont_touch, so repair works
# on the new cones, the converter clock and the nets they drive, with the margins of release 1.0.
set released [dict create]
set marked_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set released $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![regexp {^(eco|spare_|u_core\.u_ring_port\.u_revision\.|FILLER_)} $name]} {
        $inst setDoNotTouch 1
        lappend marked_cells $inst
    }
}
set marked_nets {}
foreach net [$block getNets] {
    if {![regexp {^(eco|spare_)} [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend marked_nets $net
    }
}

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# REROUTE
# A net on a cell that repair added, resized or moved loses its wires and is routed again.
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $released $name] && [dict get $released $name] eq $now} {
        continue
    }
    lappend changed "$name $now"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set listing [open $report_dir/3_repair_changes.txt w]
foreach line $changed {
    puts $listing "cell $line"
}
dict for {name net} $touched {
    puts $listing "net $name"
}
close $listing
puts "eco: repair changed [llength $changed] cells, [dict size $touched] nets to route again"

# New and resized cells are legalized with every released cell locked, and the fill is placed again.
if {[llength $changed] > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental

foreach inst $marked_cells {
    $inst setDoNotTouch 0
}
foreach net $marked_nets {
    $net setDoNotTouch 0
}

if {[llength $changed] > 0} {
    filler_placement $filler_masters
    global_connect
    detailed_route -output_drc $report_dir/3_repair_drc.rpt -or_seed $route_seed \
        -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
}

save_stage 3_repair
