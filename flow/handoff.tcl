source [file join [file dirname [info script]] settings.tcl]

# One corner a session, because with several corners loaded a timing model takes the slow corner's clock to
# output into the fast one.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set corner_files {
    slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ {stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] stdcell_view io_view sram_view

# LIBRARIES
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/$bondpad_master.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_$stdcell_view.lib
read_liberty $platform_dir/lib/sg13g2_$io_view.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_view.lib
}

# DESIGN
# The parasitics are the final timing's, so that the model and the flat reports agree.
read_db $layout_dir/13_final.odb
set top_name [[ord::get_db_block] getName]
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name ${top_name}_$corner -cell_name $top_name $handoff_dir/${top_name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top_name.lef
    write_verilog $handoff_dir/$top_name.v
}
