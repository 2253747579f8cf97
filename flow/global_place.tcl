source [file join [file dirname [info script]] settings.tcl]

open_stage 5_scan_swap
source $platform_dir/setRC.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PIN CHANNELS
# The placer filled the 43 um channel between the receive buffers to 83% with logic of the datapath, spare
# cells and repair buffers, and later legalization then put the buffers of that channel's SRAM inputs up to
# 250 um away, past the far memory: the routed layout missed the SRAM input slew limit and a read path there.
# Each pin channel is closed to the placer by a placement blockage, which is taken off again once the read
# data registers have been moved into it. Repair, the clock tree and hold repair then use it.
set block [ord::get_db_block]
set channels [pin_channels $block]
set channel_blockages {}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1 lower upper
    lappend channel_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    puts "pin channel between [$lower getName] and [$upper getName]: [expr {($y1 - $y0) / double([$block getDbUnitsPerMicron])}] um"
}

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# REPAIR BUFFERS
# Timing-driven placement leaves its repair buffers in the netlist, among them chains of drive-1 buffers that
# carry a mask enable along the 64 bit-mask pins of a receive buffer, ten deep, which missed setup by 1.4 ns
# once routed. They are removed here, and the repairs after placement build the buffer trees again.
set block [ord::get_db_block]
set placement_buffers [lmap inst [$block getInsts] {expr {[string match rebuffer* [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $placement_buffers] > 0} {
    remove_buffers {*}$placement_buffers
}
puts "repair buffers of the placement removed: [llength $placement_buffers]"

# READ REGISTERS
# A 512x64 read takes 6.4 ns of the 8.7 ns period at the slow corner, so each read data register belongs next
# to its data pin. The placer pulled some of them over 500 um towards the self-test compare and the datapath,
# and a routed read path then missed setup. Each register whose D is a macro data output, straight or through
# buffers, is moved to a point in front of its pin, outside the halo, and detailed placement legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set register_offset [expr {round(($macro_halo + $read_register_gap) * $dbu)}]
set moved_registers 0

# A register whose point would lie within read_register_clearance of another macro stays where the placer put
# it, unless that point is in a pin channel, which the blockage above kept clear for it.
proc in_channel {macro x y} {
    global block dbu read_register_clearance
    set clearance [expr {round($read_register_clearance * $dbu)}]
    foreach other [$block getInsts] {
        if {$other eq $macro || ![[$other getMaster] isBlock] || ![string match RM_IHPSG13_* [[$other getMaster] getName]]} {
            continue
        }
        set box [$other getBBox]
        if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
                && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
            return 1
        }
    }
    return 0
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
        continue
    }
    set macro_box [$macro getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach pin [$macro getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        set loads {}
        set nets [list [$pin getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {^sg13g2_s?df} [[$load getMaster] getName]]} {
                    lappend loads $load
                } elseif {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm X] getNet]
                }
            }
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        set target_y [expr {$pin_y < $macro_middle ? [$macro_box yMin] - $register_offset : [$macro_box yMax] + $register_offset}]
        if {![in_pin_channel $channels $pin_x $target_y] && [in_channel $macro $pin_x $target_y]} {
            continue
        }
        foreach load $loads {
            $load setLocation $pin_x $target_y
            incr moved_registers
        }
    }
}
puts "read data registers moved in front of their pins: $moved_registers"

foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

save_stage 6_global_place
