#!/usr/bin/env bash
set -euo pipefail

job_dir=$1
netlist=$2
rtl_list=$3
top=${TOP:-sourwood}
stages=${STAGES:-build/synth/stages}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
pad_lib=$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# WORK FOLDER
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the resolved folder with
# every input one level below.
mkdir -p "$job_dir"
work=$(realpath "$job_dir")
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"

# The pads are read as the buffers they are. Marked as pad cells they would be compared as boxes, and the
# scan_en and test_mode constants would stop at their pins. Bond pads are removed, because their one pin
# sits on a port net and the checker refuses an ignored cell there.
grep -v -E '^\s*bondpad_[A-Za-z0-9_]+ ' "$netlist" > "$work/inputs/netlist.v"
cp "$cell_lib" "$work/inputs/"
sed -e '/^\s*pad_cell : true;/d' "$pad_lib" > "$work/inputs/$(basename "$pad_lib")"

macro_options=()
macro_libs=""
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    cp "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib" "$work/inputs/"
    macro_options+=(--lib "$work/inputs/${macro}_slow_1p08V_125C.lib")
    macro_libs+=", 'inputs/${macro}_slow_1p08V_125C.lib'"
done

# REFERENCE
$SYNTH ref --top "$top" \
    --lib "$work/inputs/$(basename "$cell_lib")" \
    --lib "$work/inputs/$(basename "$pad_lib")" \
    "${macro_options[@]}" \
    --findings "$work/inputs/findings.txt" \
    -o "$work/inputs/reference.v" \
    -f "$rtl_list"

hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/inputs/stages"
    hints="hints: ['inputs/stages']"
fi

# JOB
# Scan is compared in functional mode with scan_en and test_mode held low. With three clocks the pulse rule
# is off, so glitches and crossings are left to the crossing check. Pad corners and fill have no function.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['inputs/$(basename "$cell_lib")', 'inputs/$(basename "$pad_lib")'$macro_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk', 'rck']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: [sg13g2_Corner, sg13g2_Filler200, sg13g2_Filler400, sg13g2_Filler1000, sg13g2_Filler2000, sg13g2_Filler4000, sg13g2_Filler10000, sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8, sg13g2_decap_4, sg13g2_decap_8]
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_WALL_S:-1800}
$hints
EOF

cd "$work"
$EQ --config job.yaml
