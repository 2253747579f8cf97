proc fail {message} {
    puts stderr "power breakdown: $message"
    exit 1
}

proc need_file {path} {
    if {$path eq {} || ![file isfile $path]} {
        fail "missing file '$path'"
    }
    return $path
}

foreach name {POWER_RUN POWER_CORNER POWER_OUT FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq {}} {
        fail "$name is not set"
    }
}
set run [file normalize $::env(POWER_RUN)]
set corner $::env(POWER_CORNER)
set out [file normalize $::env(POWER_OUT)]
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# LIBRARIES
# The typical corner reads the memory views that the sign-off power check wrote for itself, so both runs
# see the same cells. Leakage at the slow corner takes the kit's slow views of the memories.
switch -- $corner {
    typ_1p20V_25C {
        set libs [list $platform/sg13g2_stdcell_typ_1p20V_25C.lib $io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
        set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
        if {[llength $macro_libs] != 4} {
            fail "expected the four memory views of the power check in $run/power, found [llength $macro_libs]"
        }
        lappend libs {*}$macro_libs
    }
    slow_1p08V_125C {
        set libs [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
        foreach macro {1P_512x64 1P_256x64 1P_256x32 2P_256x32} {
            lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
        }
    }
    default {
        fail "unknown corner '$corner'"
    }
}
foreach lib $libs {
    read_liberty [need_file $lib]
}

# LAYOUT AND PARASITICS
read_db [need_file $run/layout/final.odb]
# Only the leakage of the slow corner is used, and it does not depend on the wires, so that corner reads no
# parasitics.
if {$corner eq "typ_1p20V_25C"} {
    set spef [need_file $run/parasitics/$corner.spef]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [need_file $run/power/ports.sdc]

# ACTIVITY
namespace eval ::so {}
source [need_file $run/activity/activity.tcl]

# REPORTS
sta::redirect_file_begin $out/report_power.txt
report_power
sta::redirect_file_end

set table [open $out/instances.tsv w]
set pins [open $out/pins.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "instance\tpin\tdirection\tnet\tdensity\tduty"
set left [open $out/unannotated.txt w]
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set activity [get_property $pin activity]
        if {[lindex $activity 2] ne "user"} {
            incr unannotated
            puts $left "$name/[get_property $pin lib_pin_name]"
        }
        puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] \
            [string map {\\ {}} [get_full_name [$pin net]]] [lindex $activity 0] [lindex $activity 1]] \t]
    }
}
close $table
close $pins
close $left

# Leakage barely depends on the pin states, so the slow corner only counts the pins that its views name
# differently.
if {$unannotated > 0 && $corner eq "typ_1p20V_25C"} {
    fail "$unannotated pins carry no activity of the workload"
}
puts "power breakdown: $unannotated pins without activity"
puts "power breakdown: $corner written to $out"
