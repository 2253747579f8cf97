source [file join [file dirname [info script]] settings.tcl]

open_corner_stage 8_detail_place 0
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Every memory clock pin gets a negative latency, which the tree builds as skew and then removes. The memories
# are clocked ahead of their registers, so the 6.42 ns read path gains and the SRAM input hold is eased.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach pin_name {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins [get_pins [$inst getName]/$pin_name]
        }
    }
}
set_clock_latency -$sram_clock_lead $sram_clock_pins

# CLOCK TREE
# Options that only the team's router takes come from its hook in tools/.
set clock_tree_options {}
set clock_tree_hook [file join [file dirname [info script]] .. tools hooks cts.tcl]
if {[file exists $clock_tree_hook]} {
    source $clock_tree_hook
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none {*}$clock_tree_options

# SMALL CLOCKS
# The tree builder can leave a clock of a few registers on the net of its input pad. Such a net gets one
# buffer of its own, so every clock has a tree at sign-off.
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        if {[get_property $port direction] ne "input"} {
            continue
        }
        set core_net ""
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            set pad [$iterm getInst]
            if {[string match PAD* [[$pad getMaster] getType]]} {
                set core_net [[$pad findITerm p2c] getNet]
            }
        }
        set loads [llength [$core_net getITerms]]
        set buffered [llength [lsearch -all [lmap iterm [$core_net getITerms] {[$iterm getInst] getName}] clkbuf_*]]
        puts "clock [get_property $clock name]: [expr {$loads - 1}] loads at the pad, $buffered tree buffers"
        if {$buffered == 0 && $loads - 1 <= $small_clock_registers} {
            set name [get_property $clock name]
            insert_buffer -net [$core_net getName] -buffer_cell sg13g2_buf_4 \
                -buffer_name clkbuf_${name}_root -net_name clknet_${name}_root
        }
    }
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_modes

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 9_cts

estimate_parasitics -placement
write_stage_reports 9_cts
foreach pin $sram_clock_pins {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set port [string index [get_property $pin lib_pin_name] 0]
    report_checks -path_delay min -to [lindex [get_pins $cell_name/${port}_ADDR*] 0] -corner fast \
        -format full_clock_expanded >> $layout_dir/reports/9_cts_sram_hold.txt
}
