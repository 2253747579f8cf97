source [file join [file dirname [info script]] settings.tcl]

open_stage 3_macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
# Of the four offsets, the first and third are those of the west and east sides, the second and fourth those
# of the south and north sides.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings [list $ring_spacing_tm1 $ring_spacing_tm2] \
    -core_offsets [list $ring_offset_tm1 $ring_offset_tm2 $ring_offset_tm1 $ring_offset_tm2] -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 13.6 \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The memories bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, so Metal5 straps cross them and carry the
# supply up to the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# RING AROUND THE NOTCH
# The grid generator only draws a rectangular ring. Everything it put into the notch corner, ring included,
# is cut back to the band between the notch and the rows, and the ring is closed along the band.
set band_x [expr {$rows_right - $ring_offset_tm1 - 2 * $ring_width - $ring_spacing_tm1}]
set band_y [expr {$rows_top - $ring_offset_tm2 - 2 * $ring_width - $ring_spacing_tm2}]
set band_x2 [expr {round($rows_right * $dbu)}]
set band_y2 [expr {round($rows_top * $dbu)}]
set cut_x [expr {round($band_x * $dbu)}]
set cut_y [expr {round($band_y * $dbu)}]

# A shape of a top layer in the band loses the part that runs along the band. A lower-layer shape is cut only
# in the corner itself. The result is empty where nothing is left.
proc notch_trim {x1 y1 x2 y2 top_layer} {
    global cut_x cut_y band_x2 band_y2
    set in_corner [expr {$x1 < $cut_x && $y1 < $cut_y}]
    set in_column [expr {$x2 > $cut_x && $x1 < $band_x2 && $y1 < $band_y2}]
    set in_row [expr {$y2 > $cut_y && $y1 < $band_y2 && $x1 < $band_x2}]
    if {(!$in_corner && !$in_column && !$in_row) || (!$in_corner && !$top_layer)} {
        return [list $x1 $y1 $x2 $y2]
    }
    if {$x2 - $x1 > $y2 - $y1} {
        set x1 [expr {$top_layer && $in_row ? $band_x2 : max($x1, $cut_x)}]
    } else {
        set y1 [expr {$top_layer && $in_column ? $band_y2 : max($y1, $cut_y)}]
    }
    if {$x2 > $x1 && $y2 > $y1} {
        return [list $x1 $y1 $x2 $y2]
    }
    return {}
}

foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            lassign $box x1 y1 x2 y2
            set in_corner [expr {$x1 < $cut_x && $y1 < $cut_y}]
            set in_column [expr {$x2 > $cut_x && $x1 < $band_x2 && $y1 < $band_y2}]
            set in_row [expr {$y2 > $cut_y && $y1 < $band_y2 && $x1 < $band_x2}]
            if {!$in_corner && !$in_column && !$in_row} {
                continue
            }

            # Via stacks on the rails of the first row above the band, and of the first column beside it, reach
            # into the band by half a rail. They stay, because the straps above them are cut back to the band
            # edge and the second pass finds too little overlap to put them back.
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set lower_via [expr {![string match TopMetal* [[$via getBottomLayer] getName]]}]
                set on_edge [expr {$y2 > $band_y2 || $x2 > $band_x2}]
                if {!($lower_via && $on_edge && !$in_corner)} {
                    odb::dbSBox_destroy $sbox
                }
                continue
            }

            set layer [$sbox getTechLayer]
            set top_layer [string match TopMetal* [$layer getName]]
            set trimmed [notch_trim {*}$box $top_layer]
            if {$trimmed eq $box} {
                continue
            }
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            if {$trimmed ne {}} {
                odb::dbSBox_create $swire $layer {*}$trimmed $shape
            }
        }
    }
}

# SUPPLY PINS
# The grid generator also made block pins on the ring and strap shapes, and these are cut like the shapes. An
# uncut pin of a strap along the band would overlap the ring piece of the other net.
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            set changed 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set trimmed [notch_trim {*}$corners [string match TopMetal* [$layer getName]]]
                if {$trimmed ne $corners} {
                    set changed 1
                }
                if {$trimmed ne {}} {
                    lappend boxes [list $layer $trimmed]
                }
            }
            if {!$changed} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            if {$boxes eq {}} {
                continue
            }
            set new_pin [odb::dbBPin_create $bterm]
            foreach entry $boxes {
                lassign $entry layer trimmed
                odb::dbBox_create $new_pin $layer {*}$trimmed
            }
            $new_pin setPlacementStatus $status
        }
    }
}

# The net nearer the core on the south side stays nearer the core along the notch.
set inner_net ""
set inner_y 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2" && [$sbox getWireShapeType] eq "RING"
                    && [$sbox yMax] <= round($core_y * $dbu) && [$sbox yMax] > $inner_y} {
                set inner_y [$sbox yMax]
                set inner_net $net_name
            }
        }
    }
}
set outer_net [expr {$inner_net eq "VDD" ? "VSS" : "VDD"}]

set ring_bottom [expr {$core_y - $ring_offset_tm2 - 2 * $ring_width - $ring_spacing_tm2}]
set ring_left [expr {$core_x - $ring_offset_tm1 - 2 * $ring_width - $ring_spacing_tm1}]
# Each TopMetal1 piece keeps the TopMetal1 offset from the rows; the inner one overlaps the inner TopMetal2 piece
# along the band by its width less the difference of the two offsets.
set segments [list \
    $inner_net TopMetal1 [expr {$rows_right - $ring_offset_tm1 - $ring_width}] $ring_bottom \
        [expr {$rows_right - $ring_offset_tm1}] [expr {$rows_top - $ring_offset_tm1}] \
    $inner_net TopMetal2 $ring_left [expr {$rows_top - $ring_offset_tm2 - $ring_width}] \
        [expr {$rows_right - $ring_offset_tm1}] [expr {$rows_top - $ring_offset_tm2}] \
    $outer_net TopMetal1 $band_x $ring_bottom [expr {$band_x + $ring_width}] [expr {$band_y + $ring_width}] \
    $outer_net TopMetal2 $ring_left $band_y [expr {$band_x + $ring_width}] [expr {$band_y + $ring_width}]]

foreach {net_name layer_name x1 y1 x2 y2} $segments {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer $layer_name] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] RING
}

# The vias where the cut straps and rails cross the new ring pieces come from a second pass over the wires.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name notch_ring -existing
add_pdn_connect -grid notch_ring -layers {TopMetal1 TopMetal2}
add_pdn_connect -grid notch_ring -layers {Metal1 TopMetal1}
pdngen

# SUPPLY BOND PADS
# The pad connection of the ring also puts a full TopVia2 array over each supply bond pad, under its pad
# opening, where the kit advises against vias (Pad.kR, Pad.gR). The array is removed after the last pass. The
# bond pad and its pad cell join their own metals, and the ring reaches the pad ring over its straps, whose
# vias lie outside every opening.
set removed_vias 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bondpad_master} {
        continue
    }
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        continue
    }
    set pad_box [$inst getBBox]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox xMax] <= [$pad_box xMin] || [$sbox xMin] >= [$pad_box xMax]
                    || [$sbox yMax] <= [$pad_box yMin] || [$sbox yMin] >= [$pad_box yMax]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                odb::dbSBox_destroy $sbox
                incr removed_vias
            }
        }
    }
}
puts "TopVia2 arrays taken off supply bond pads: $removed_vias"

# SUPPLY PAD CELLS
# Where a pad cell brings a supply pin up on both TopMetal1 and TopMetal2, as the core supply pad does on its
# core rail, the grid generator also joins the two pin shapes with a TopVia2 array of its own. The cell joins
# them already with a TopVia2 array on a 2 um pitch, which the generator's 1.96 um array overlaps off grid:
# the merged cuts break the kit's TopVia2 width and space rules (TV2.a, TV2.b) inside the cell, where sign-off
# does not look. Every TopVia2 via that overlaps a TopMetal2 pin shape of its own net on a pad cell is removed.
# No strap of the ring lands on these pins: the cell feeds the TopMetal1 supply rail of the pad ring, on which
# the straps land with TopVia2 arrays over other pad cells and fillers.
set removed_vias 0
foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} {
        continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
            continue
        }
        set pin_boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "TopMetal2"} {
                    continue
                }
                set corner_a [odb::new_Point [$geometry xMin] [$geometry yMin]]
                set corner_b [odb::new_Point [$geometry xMax] [$geometry yMax]]
                $transform apply $corner_a
                $transform apply $corner_b
                lappend pin_boxes [list [expr {min([$corner_a getX], [$corner_b getX])}] \
                    [expr {min([$corner_a getY], [$corner_b getY])}] [expr {max([$corner_a getX], [$corner_b getX])}] \
                    [expr {max([$corner_a getY], [$corner_b getY])}]]
            }
        }
        if {$pin_boxes eq {}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getTopLayer] getName] ne "TopMetal2"} {
                    continue
                }
                foreach pin_box $pin_boxes {
                    lassign $pin_box x1 y1 x2 y2
                    if {[$sbox xMax] > $x1 && [$sbox xMin] < $x2 && [$sbox yMax] > $y1 && [$sbox yMin] < $y2} {
                        odb::dbSBox_destroy $sbox
                        incr removed_vias
                        break
                    }
                }
            }
        }
    }
}
puts "TopVia2 arrays taken off the TopMetal2 supply pins of pad cells: $removed_vias"

save_stage 4_grid
