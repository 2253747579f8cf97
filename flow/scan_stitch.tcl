source [file join [file dirname [info script]] settings.tcl]

open_stage 6_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
        $iterm connect $net
    }
    return $net
}

# CLOCK ROOTS
# A flop's clock root is the first pad, port or register found going back from its clock pin through buffers,
# inverters and clock gates. Flops of one root share one clock tree.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match PAD* [$master getType]]} {
            return [[[$inst findITerm pad] getNet] getName]
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL" || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp|clkbuf)} [$master getName]]} {
            return [$inst getName]
        }
        set net $next
    }
    return [$net getName]
}

array set scan_masters {}
foreach {plain scan} $scan_flop_map {
    set scan_masters($scan) 1
}

set flops {}
foreach inst [$block getInsts] {
    if {[info exists scan_masters([[$inst getMaster] getName])]} {
        lappend flops $inst
        set root($inst) [clock_root [[$inst findITerm CLK] getNet]]
    }
}
set flop_count [llength $flops]
puts "scan flops: $flop_count"
foreach inst $flops {
    incr root_size($root($inst))
}
foreach name [array names root_size] {
    puts "clock root $name: $root_size($name) flops"
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes straight from a flop of another clock root is the first stage of a synchronizer.
# No chain may end on one, and no lockup latch may follow one, because the scan output or the latch would
# then take an unsynchronized level.
foreach inst $flops {
    set first_stage($inst) 0
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL"} {
        continue
    }
    set driver [net_driver $data_net]
    if {$driver ne "NULL"} {
        set source [$driver getInst]
        if {[info exists root($source)] && $root($source) ne $root($inst)} {
            set first_stage($inst) 1
        }
    }
}

# A reset synchronizer's first stage takes a constant, through tie cells, buffers or inverters, and is
# released by a reset of another domain.
lassign [constant_network $block] constant_loads constant_cells
foreach load $constant_loads {
    set iterm [lindex $load 0]
    set inst [$iterm getInst]
    if {[info exists first_stage($inst)] && [[$iterm getMTerm] getName] eq "D"} {
        set first_stage($inst) 1
    }
}

# ORDER BY LOCATION
# Flops are walked in a serpentine over bands of the core and the walk is cut into equal chains, so each
# chain covers one band of the die.
set band_height 60.0
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(($y / double($dbu) - $core_y) / $band_height)}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
}

set chain_size [expr {double($flop_count) / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {int(round($chain * $chain_size))}]
    set last [expr {int(round(($chain + 1) * $chain_size)) - 1}]
    set members [lrange $ordered $first $last]

    # Flops are grouped by clock root within the chain, in walk order, so the chain changes tree as seldom as
    # possible. The last group must hold a flop that is not a synchronizer first stage, and one such flop
    # ends the chain.
    set roots {}
    foreach inst $members {
        if {$root($inst) ni $roots} {
            lappend roots $root($inst)
        }
    }
    set last_root ""
    foreach name [lreverse $roots] {
        foreach inst $members {
            if {$root($inst) eq $name && !$first_stage($inst)} {
                set last_root $name
                break
            }
        }
        if {$last_root ne ""} {
            break
        }
    }
    if {$last_root eq ""} {
        error "chain $chain can only end on a synchronizer first stage"
    }
    set roots [concat [lsearch -all -inline -exact -not $roots $last_root] [list $last_root]]
    # Each group ends on a flop that is not a synchronizer first stage, because the last flop of a group
    # drives the data pin of a lockup latch, or the scan output at the end of the chain.
    set grouped {}
    foreach name $roots {
        set group {}
        foreach inst $members {
            if {$root($inst) eq $name} {
                lappend group $inst
            }
        }
        for {set index [expr {[llength $group] - 1}]} {$index >= 0 && $first_stage([lindex $group $index])} \
                {incr index -1} {}
        if {$index < 0} {
            error "chain $chain: the flops of clock root $name are all synchronizer first stages"
        }
        lappend grouped {*}[lreplace $group $index $index] [lindex $group $index]
    }
    set chains($chain) $grouped
}

# STITCHING
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous_net [pad_net $block "host_tx_data\[$chain\]" p2c]
    set previous_flop ""
    foreach inst $chains($chain) {
        # A lockup latch on the clock of the launching flop holds its bit for half a cycle where the chain
        # passes to another clock tree.
        if {$previous_flop ne "" && $root($previous_flop) ne $root($inst)} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_reset_b]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set latch_net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $latch_net
            lassign [$previous_flop getLocation] x y
            $latch setLocation $x $y
            $tie setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            set previous_net $latch_net
            incr lockups
        }
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $block $inst]
        set previous_flop $inst
    }

    # The scan output pad is driven through the test-mode multiplexer, whose scan input synthesis leaves on a
    # tie cell. That input is moved from the tie to the chain's last flop. Placement may have put buffers
    # between the multiplexer and the pad.
    set mux [[net_driver [pad_net $block "host_rx_data\[$chain\]" c2p]] getInst]
    while {[string match sg13g2_buf_* [[$mux getMaster] getName]]} {
        set mux [[net_driver [[$mux findITerm A] getNet]] getInst]
    }
    set scan_input ""
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "NULL" && [string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
            set scan_input $iterm
        }
    }
    if {$scan_input eq ""} {
        error "no tied scan input on [$mux getName] for chain $chain"
    }
    $scan_input disconnect
    $scan_input connect $previous_net
    puts "chain $chain: [llength $chains($chain)] flops, from host_tx_data\[$chain\] to [$mux getName]"
}
puts "lockup latches: $lockups"

# TIE CLEAN-UP
foreach inst [$block getInsts] {
    if {[string match sg13g2_tielo* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm L_LO] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

global_connect
save_stage 7_scan_stitch
