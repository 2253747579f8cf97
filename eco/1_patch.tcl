source [file join [file dirname [info script]] .. flow settings.tcl]

open_corner_stage 0_base
set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir
set record [open $report_dir/1_patch_record.txt w]

# RELEASED CELLS
set channel [open $layout_dir/0_base.cells w]
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
close $channel

# NETLIST PATCH
# The new synthesis gives the cones of the registers whose input changed, and each cone is built anew from
# the register outputs that feed it. Cell and net names of the patch start with eco, since the synthesized
# names repeat names of the released netlist.
set cones [dict create]
source $::env(ECO_CONES)

set patch_nets [dict create]
set patch_cells {}

set added_names {}
foreach cell [dict get $cones added_cells] {
    lappend added_names [dict get $cell name]
}
dict for {name leaf} [dict get $cones leaves] {
    if {[dict get $leaf name] in $added_names} {
        continue
    }
    set inst [$block findInst [dict get $leaf name]]
    if {$inst eq "NULL"} {
        error "patch leaf [dict get $leaf name] is not in the released database"
    }
    set net [[$inst findITerm [dict get $leaf pin]] getNet]
    if {$net eq "NULL"} {
        error "patch leaf [dict get $leaf name]/[dict get $leaf pin] drives no net"
    }
    dict set patch_nets $name $net
}

proc patch_net {name} {
    global block patch_nets
    if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create $block eco$name]
    }
    return [dict get $patch_nets $name]
}

proc patch_cell {cell name} {
    global block patch_cells
    set master [[ord::get_db] findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal] && [llength [patch_loads $net]] == 0} {
            continue
        }
        $iterm connect [patch_net $net]
    }
    lappend patch_cells $inst
    return $inst
}

# Nets of the new netlist that some cone cell or register of the patch reads.
set patch_reads [dict create]
foreach cell [dict get $cones cells] {
    dict for {pin net} [dict get $cell pins] {
        dict lappend patch_reads $net $pin
    }
}
foreach load [dict get $cones changed] {
    dict lappend patch_reads [dict get $load net] D
}

proc patch_loads {net} {
    global patch_reads
    if {[dict exists $patch_reads $net]} {
        return [dict get $patch_reads $net]
    }
    return {}
}

# The tie cells of the release number keep their RTL names, and the unused cell of each pair stays open. The
# brackets of a name are escaped, as in the names that the released database read from its netlist.
set revision_cells {}
foreach cell [dict get $cones added_cells] {
    lappend revision_cells [patch_cell $cell [string map {[ \\[ ] \\]} [dict get $cell name]]]
}
foreach cell [dict get $cones cells] {
    patch_cell $cell eco[dict get $cell name]
}

# CHANGED REGISTERS
set old_nets {}
set endpoints {}
foreach load [dict get $cones changed] {
    set inst [$block findInst [dict get $load name]]
    set iterm [$inst findITerm [dict get $load pin]]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [dict get $load net]]
    lappend endpoints $inst
    puts $record "changed [dict get $load name]/[dict get $load pin]"
}

# SWEEP
# Cells whose outputs no longer reach a load are removed, back along the old cones. A diode counts as no
# load, and goes with its net.
proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc keeps_state {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isPad] || [$master isSequential]
        || [regexp {^sg13g2_(s?df|dl|lgcp|slgcp)} [$master getName]]}]
}

set removed {}
set work $old_nets
while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set drivers {}
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_diode $inst]} {
            lappend diodes $inst
        } elseif {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers $inst
        }
    }
    if {$loads > 0} {
        continue
    }
    foreach inst [concat $drivers $diodes] {
        if {[keeps_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
                lappend work $input
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName] "drove only the old cone"]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# CONVERTER CLOCK
# A clock buffer beside the divider register takes the forwarded clock, and a repeater halfway to the south
# pad keeps the slew of the long wire down. They replace the two inverters that timing repair left there.
set divider [$block findInst {u_core.u_clock_reset.conv_clk$_DFFE_PN0P_}]
set pad [$block findInst u_pad_s_conv_clk]
set pad_net [[$pad findITerm c2p] getNet]
set clock_net [[$divider findITerm Q] getNet]
set chain {}
set net $pad_net
while {$net ne $clock_net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        error "the converter clock pad is not driven through buffers and inverters from the divider"
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
}
foreach inst $chain {
    set input [[$inst findITerm A] getNet]
    lappend removed [list [$inst getName] [[$inst getMaster] getName] "replaced by the converter clock buffers"]
    odb::dbInst_destroy $inst
    if {$input ne $clock_net && [llength [$input getITerms]] == 0} {
        odb::dbNet_destroy $input
    }
}

set clock_master [[ord::get_db] findMaster sg13g2_buf_8]
set launch [odb::dbInst_create $block $clock_master eco_conv_clk_buffer]
set repeater [odb::dbInst_create $block $clock_master eco_conv_clk_repeater]
set launch_net [odb::dbNet_create $block eco_conv_clk]
[$launch findITerm A] connect $clock_net
[$launch findITerm X] connect $launch_net
[$repeater findITerm A] connect $launch_net
[$repeater findITerm X] connect $pad_net

# PLACEMENT
# The site index is built from the database as the patch left it. The patch cells and the tie pairs go into
# clear sites next to the registers they serve.
source [file join [file dirname [info script]] spares.tcl]

proc center_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] left bottom
        incr x $left
        incr y $bottom
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

lassign [center_of $endpoints] patch_x patch_y
foreach inst $patch_cells {
    place_cell [$inst getName] $patch_x $patch_y
}

lassign [$divider getLocation] divider_x divider_y
place_cell [$launch getName] $divider_x $divider_y
lassign [[$pad findITerm c2p] getAvgXY] found pad_x pad_y
place_cell [$repeater getName] [expr {($divider_x + $pad_x) / 2}] [expr {($divider_y + $pad_y) / 2}]

foreach inst $revision_cells {
    $inst setDoNotTouch 1
}

# SPARE CELLS
place_spare_groups
global_connect
write_spare_report $report_dir/1_patch_spares.txt $report_dir/1_patch_spare_places.txt

# RECORD
foreach cell $removed {
    puts $record "removed [join $cell { }]"
}
foreach inst [concat $patch_cells [list $launch $repeater]] {
    puts $record "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $record
save_stage 1_patch
