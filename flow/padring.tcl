source [file join [file dirname [info script]] settings.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]

# PAD LOOKUP
# Every pad cell of the netlist must appear exactly once in the pinout lists.
foreach side {north east south west} {
    foreach name $pad_order($side) {
        if {[$block findInst $name] eq "NULL"} {
            error "pad $name of the $side side is not in the netlist"
        }
        set listed($name) $side
    }
}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type] && $type ne "PAD_SPACER" && ![info exists listed([$inst getName])]} {
        error "pad [$inst getName] has no place in the pinout"
    }
}

# PAD ROWS
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$seal_offset + $bondpad_size}]

# PADS
place_pads -row IO_NORTH {*}$pad_order(north)
place_pads -row IO_EAST {*}$pad_order(east)
place_pads -row IO_SOUTH {*}$pad_order(south)
place_pads -row IO_WEST {*}$pad_order(west)
place_corners sg13g2_Corner

# Fillers also separate the supply pads, whose shapes break the spacing rules where two of them abut.
place_io_fill -row IO_NORTH {*}$pad_filler_masters
place_io_fill -row IO_EAST {*}$pad_filler_masters
place_io_fill -row IO_SOUTH {*}$pad_filler_masters
place_io_fill -row IO_WEST {*}$pad_filler_masters
connect_by_abutment

# BOND PADS
set all_pads [list {*}$pad_order(north) {*}$pad_order(east) {*}$pad_order(south) {*}$pad_order(west)]
place_bondpad -bond $bondpad_master $all_pads -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# PORT PINS
# The bond pads give each signal port a pin on TopMetal2, above the signal layers. The pin is drawn again on
# TopMetal1 over the same bond pad, whose own shapes reach from Metal2 to TopMetal2.
set pin_layer [[ord::get_db_tech] findLayer $signal_top_layer]
set moved_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$boxes eq {}} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set new_pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $new_pin $pin_layer {*}$box
        }
        $new_pin setPlacementStatus $status
        incr moved_pins
    }
}
puts "port pins moved to $signal_top_layer: $moved_pins"

global_connect
save_stage 2_padring
