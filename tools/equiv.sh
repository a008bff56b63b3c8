#!/bin/sh
# Proves a netlist of pujili_ldpc equal to the RTL reference that synthesis wrote.
set -eu

synth=$(realpath "$1")
netlist=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
threads=$4
scan=${5:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# The checker refuses inputs in its own folder and paths through links
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/in/"
cp -r "$synth/stages" "$work/in/stages"

# With scan stitched, scan_en is held low and the chain outputs are compared in shift mode only
constants=""
if [ "$scan" = scan ]; then
    # The layout copies large clock gates by region; each true copy is folded
    # back into its original, which the reference knows
    python3 "$(dirname "$0")/../scripts/merge_gate_copies.py" "$netlist" "$work/merged.v"
    perl -0777 -pe 's/^( *)output( [^;]*\bscan_out;)/$1wire$2/m; s/\bscan_out,\s*//; s/,\s*scan_out\s*\)/)/' \
        "$work/merged.v" > "$work/in/netlist.v"
    gatesyn ref --top pujili_ldpc --remove-port scan_out -o "$work/in/reference.v" \
        --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
        --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
        --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
        -f "$synth/sources.f"
    constants="constants: {scan_en: 0}"
else
    cp "$netlist" "$work/in/netlist.v"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: pujili_ldpc
verilog_design2_top: pujili_ldpc
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, axi_clk]
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
$constants
EOF

cd "$work"
eqcheck --config job.yaml
