set out_dir  [lindex $argv 0]
set rtl_list [lindex $argv 1]
set sdc_file [lindex $argv 2]
set parameters [lrange $argv 3 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# The cell library goes first because it sets the time unit, and the SRAM views go last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives the wire estimate. Without it the library's wire load model would be used.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELL CHOICE
# Pads used as buffers would end up in the core rows, so every pad cell is barred beside the kit's own list.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
set files {}
set channel [open $rtl_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne ""} { lappend files $line }
}
close $channel

set read_options {}
foreach pair $parameters {
    lappend read_options -parameter $pair
}
read_rtl -top sourwood {*}$read_options {*}$files

# REGISTERS
# Registers keep their RTL names and are never merged or dropped as constants, so the register-by-register
# comparison at sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# CLOCK GATES
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# CONSTRAINTS
read_sdc $sdc_file

# PADS
# Every pad stays, also one whose core side drives nothing until scan is inserted (scan_en).
set_dont_touch [get_cells u_pad_*]

# BUILD
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/checks.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt

# NETLIST
write_netlist $out_dir/sourwood.v
write_register_record $out_dir/registers.txt
