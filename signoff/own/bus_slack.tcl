source [file join [file dirname [info script]] .. .. flow settings.tcl]

# LAYOUT
foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
        $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/$bondpad_master.lef] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
define_corners slow fast
foreach library $slow_libraries {
    read_liberty -corner slow $library
}
foreach library $fast_libraries {
    read_liberty -corner fast $library
}
read_def $::env(BUS_DEF)

# PARASITICS
# The final timing step has extracted the functional mode and scaled it for each corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUS_SPEF_STEM)_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# BUSES
# Pin names are taken as written in the DEF, so the lines are split on spaces and never read as Tcl lists.
set pins_file [open $::env(BUS_PINS)]
set slack_file [open $::env(BUS_SLACK).new w]
puts $slack_file [gets $pins_file]
puts $slack_file "layout [file normalize $::env(BUS_DEF)]"
puts $slack_file "parasitics [file normalize $::env(BUS_SPEF_STEM)]_slow.spef [file normalize $::env(BUS_SPEF_STEM)]_fast.spef"

# A generated clock has no period until the clocks are propagated, so only clocks with a period count.
set period {}
foreach clock [all_clocks] {
    set clock_period [get_property $clock period]
    if {$clock_period > 0 && ($period eq {} || $clock_period < $period)} {
        set period $clock_period
    }
}
puts $slack_file "period $period"

proc clock_name {clock} {
    if {$clock eq {} || $clock eq {NULL}} {
        return -
    }
    return [get_name $clock]
}

# The budget is the time from the launch pin to the required time of the worst path, so a slower clock or a
# multicycle path shows as a budget of more than one period.
proc write_worst {out bus check delay corner throughs} {
    set worst {}
    set through_args {}
    foreach pins $throughs {
        lappend through_args -through $pins
    }
    foreach path_end [find_timing_paths {*}$through_args -path_delay $delay -corner $corner \
            -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq {} || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq {}} {
        puts $out "$bus $check none - - - - -"
        return
    }
    set launch [[$worst path] start_path]
    set budget [expr {([$worst data_required_time] - [$launch arrival]) * 1e9}]
    puts $out [format "%s %s %.4f %s %s %.3f %s %s" $bus $check [expr {[$worst slack] * 1e9}] \
        [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]] \
        $budget [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set buses {}
while {[gets $pins_file line] >= 0} {
    set words [split [string trim $line] " "]
    lassign $words bus role
    if {$bus ni $buses} {
        lappend buses $bus
    }
    set pins {}
    foreach name [lrange $words 2 end] {
        set pin [sta::find_pin $name]
        if {$pin eq {} || $pin eq {NULL}} {
            error "$bus: pin $name is not in the design"
        }
        lappend pins $pin
    }
    set bus_pins($bus,$role) $pins
}
close $pins_file

# Paths across a long stretch must pass its launch pins and then its far pins, which other logic also feeds.
foreach bus $buses {
    write_worst $slack_file $bus setup max slow [list $bus_pins($bus,all)]
    write_worst $slack_file $bus hold min fast [list $bus_pins($bus,all)]
    if {[info exists bus_pins($bus,far)]} {
        write_worst $slack_file $bus far max slow [list $bus_pins($bus,from) $bus_pins($bus,far)]
    }
}

puts $slack_file end
close $slack_file
file rename -force $::env(BUS_SLACK).new $::env(BUS_SLACK)
