source [file join [file dirname [info script]] .. flow settings.tcl]

open_corner_stage 3_repair
set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

# CHECKS
check_placement -verbose
set antenna_faults [check_antennas -report_file $report_dir/4_final_antenna.txt]
drt::check_drc -output_file $report_dir/4_final_drc.rpt

save_stage 4_final
write_verilog $layout_dir/4_final.v

# RECORD
# Cells are compared by name with the released database, fillers aside.
set base [dict create]
set channel [open $layout_dir/0_base.cells]
while {[gets $channel line] >= 0} {
    dict set base [lindex $line 0] [lrange $line 1 end]
}
close $channel

set counts [dict create added 0 removed 0 resized 0 moved 0]
set listing [open $report_dir/4_final_cells.txt w]
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    dict set present $name 1
    set master [[$inst getMaster] getName]
    set place [$inst getLocation]
    if {![dict exists $base $name]} {
        dict incr counts added
        puts $listing "added $name $master $place"
        continue
    }
    lassign [dict get $base $name] base_master base_x base_y
    if {$base_master ne $master} {
        dict incr counts resized
        puts $listing "resized $name $base_master $master"
    }
    if {[list $base_x $base_y] ne $place} {
        dict incr counts moved
        puts $listing "moved $name $base_x $base_y $place"
    }
}
dict for {name entry} $base {
    if {![dict exists $present $name]} {
        dict incr counts removed
        puts $listing "removed $name [lindex $entry 0]"
    }
}
close $listing

set constant_buffers 0
set tie_cells 0
set spare_cells 0
foreach inst [lindex [constant_network $block] 1] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
    } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr tie_cells
    } else {
        incr constant_buffers
    }
}

set summary [open $report_dir/eco_summary.txt w]
dict for {kind count} $counts {
    puts $summary "cells $kind $count"
}
foreach stage {2_route 3_repair} file {2_route_nets.txt 3_repair_changes.txt} {
    set channel [open $report_dir/$file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    puts $summary "$stage nets routed again [llength [lsearch -all -inline -not $lines {cell *}]]"
}
puts $summary "antenna violations $antenna_faults"
puts $summary "tie cells $tie_cells"
puts $summary "buffers and inverters on constant nets $constant_buffers"
puts $summary "spare cells on their tie nets $spare_cells"
close $summary
