source [file join [file dirname [info script]] settings.tcl]

open_stage 4_grid
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
proc pad_net {block port pin_name} {
    set bterm [$block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match PAD* [[$inst getMaster] getType]]} {
            return [[$inst findITerm $pin_name] getNet]
        }
    }
    error "port $port has no pad cell"
}

set scan_enable [pad_net $block scan_en p2c]

# FLOP SWAP
# Each flop is replaced by its scan twin under the same name, with every pin reconnected by name. SCD stays
# open until the chains are stitched after placement.
array set twin $scan_flop_map
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin($master_name)]} {
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master_name)] ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan flops: $swapped"

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred have their test enable tied low. In shift they must pass every edge, so the
# test enable moves to scan_en. The gates of the RTL already take it.
set gates_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} {
        continue
    }
    set old_net [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_moved

    # A tie cell left with no load goes with its net.
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
    }
}
puts "clock gate test enables moved to scan_en: $gates_moved"

global_connect
save_stage 5_scan_swap
