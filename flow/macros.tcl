source [file join [file dirname [info script]] settings.tcl]

open_stage 2_padring
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO LOOKUP
# Each memory is found by its unit instance name anywhere in its hierarchical name.
proc find_macro {block unit} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "(^|\[./\])$unit\(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro for $unit, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {block unit} {
    set master [[find_macro $block $unit] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_x {x} {
    global core_x site_width
    return [expr {$core_x + floor(($x - $core_x) / $site_width + 1e-6) * $site_width}]
}

proc snap_y {y} {
    global core_y row_height
    return [expr {$core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height}]
}

proc snap_y_up {y} {
    global core_y row_height
    return [expr {$core_y + ceil(($y - $core_y) / $row_height - 1e-6) * $row_height}]
}

lassign [macro_size $block u_rx_buf0] buffer_width buffer_height
lassign [macro_size $block u_tap_ram0] tap_width tap_height
lassign [macro_size $block u_coef_ram0] coef_width coef_height
lassign [macro_size $block u_bit_ram0] bit_width bit_height

# RECEIVE BUFFERS
# West arm above the notch, flush with its east side. The pin edges face a channel that opens east.
set rx_x [snap_x [expr {$notch_right - $buffer_width}]]
set rx0_y $rows_top
set rx1_y [snap_y_up [expr {$rx0_y + $buffer_height + $channel_width}]]
set places(u_rx_buf0) [list MX $rx_x $rx0_y]
set places(u_rx_buf1) [list R0 $rx_x $rx1_y]

# TRANSMIT BUFFERS
# South arm, east of a routing column along the notch, over a strip for the DAC registers.
set dac_strip 80.0
set tx_x [snap_x [expr {$rows_right + $routing_column}]]
set tx0_y [snap_y_up [expr {$core_y + $dac_strip}]]
set tx1_y [snap_y_up [expr {$tx0_y + $buffer_height + $channel_width}]]
set places(u_tx_buf0) [list MX $tx_x $tx0_y]
set places(u_tx_buf1) [list R0 $tx_x $tx1_y]

# TAP MEMORIES
# Lanes 0 and 1 take the west column and lanes 2 and 3 the east one. Each pair faces the band of lane logic
# between its two memories.
set lane_band 240.0
set tap_top_y [snap_y [expr {$core_top - $tap_height}]]
set tap_bottom_y [snap_y [expr {$tap_top_y - $lane_band - $tap_height}]]
set tap_west_x $core_x
set tap_east_x [snap_x [expr {$core_x + $tap_width + 2 * $macro_halo + $site_width}]]
set places(u_tap_ram0) [list R0 $tap_west_x $tap_top_y]
set places(u_tap_ram1) [list MX $tap_west_x $tap_bottom_y]
set places(u_tap_ram2) [list MY $tap_east_x $tap_top_y]
set places(u_tap_ram3) [list R180 $tap_east_x $tap_bottom_y]

# COEFFICIENT MEMORIES
# East edge, back to back, so that both pin edges face logic. The east side is laid out down from the core
# top, where the tap memories and the ring port sit.
set coef_base [expr {$core_top - 1190.0}]
set coef_x [snap_x [expr {$core_right - $coef_width}]]
set coef0_y [snap_y_up $coef_base]
set coef1_y [snap_y_up [expr {$coef0_y + $coef_height + 2 * $macro_halo}]]
set places(u_coef_ram0) [list R0 $coef_x $coef0_y]
set places(u_coef_ram1) [list MX $coef_x $coef1_y]

# BIT TABLES
# North-east, facing each other across the mapper and demapper.
set bit_base [expr {$core_top - 690.0}]
set bit_x [snap_x [expr {$core_right - $bit_width}]]
set bit1_y [snap_y_up $bit_base]
set bit0_y [snap_y_up [expr {$bit1_y + $bit_height + $channel_width}]]
set places(u_bit_ram1) [list MX $bit_x $bit1_y]
set places(u_bit_ram0) [list R0 $bit_x $bit0_y]

# PLACEMENT
foreach unit [lsort [array names places]] {
    lassign $places($unit) orient x y
    set inst [find_macro $block $unit]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-12s %-5s %9.2f %9.2f %9.2f %9.2f" $unit $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# HALOS
# Rows are cut around each memory, so its halo is free of cells and of Metal1 rails.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 3_macros
