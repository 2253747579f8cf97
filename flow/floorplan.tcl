source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design sourwood
read_sdc $::env(SDC_FILE)

# DIE AND L-SHAPED CORE
set die_outline [list 0 0 $die_size 0 $die_size $die_size 0 $die_size]
set core_outline [list \
    $rows_right $core_y $core_right $core_y $core_right $core_top \
    $core_x $core_top $core_x $rows_top $rows_right $rows_top]
initialize_floorplan -site CoreSite -die_area $die_outline -core_area $core_outline

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NOTCH KEEP-OUT
set notch_box [list $core_x $core_y $notch_right $notch_top]
create_blockage -region $notch_box

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $notch_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# ROUTING LAYERS
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

save_stage 1_floorplan
