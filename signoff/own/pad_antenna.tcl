# The LEF list comes in with the copy of the I/O LEF whose output pads carry their gate area.
foreach lef $::env(PAD_ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(PAD_ANTENNA_DEF)

# PAD NETS
set block [ord::get_db_block]
set pad_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PAD_ANTENNA_MASTER)} {
        set net [[$inst findITerm c2p] getNet]
        if {$net eq "NULL"} {
            error "c2p of [$inst getName] is not connected"
        }
        lappend pad_nets [$net getName]
    }
}
if {[llength $pad_nets] != $::env(PAD_ANTENNA_COUNT)} {
    error "[llength $pad_nets] output pads, expected $::env(PAD_ANTENNA_COUNT)"
}

# CHECK
set report [open $::env(PAD_ANTENNA_REPORT) w]
set failing 0
foreach name $pad_nets {
    set faults [check_antennas -net $name]
    puts $report [format "%-40s %s" $name [expr {$faults > 0 ? "FAIL" : "pass"}]]
    if {$faults > 0} {
        incr failing
    }
}
puts $report "output pad nets [llength $pad_nets], failing $failing"
close $report
if {$failing > 0} {
    error "$failing output pad nets break the antenna rule"
}
