#!/bin/bash
# tools/mutant_equiv.sh PATCH WORK -- the RTL with PATCH applied against the RTL as it stands
set -euo pipefail

patch_file=$(realpath "$1")
work=$(realpath -m "$2")
root=$(pwd)
kit=$(realpath "$PDK_ROOT")/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# mutant copy
rm -rf "$work"
mkdir -p "$work/mutant" "$work/job/in"
cp -r rtl constraints "$work/mutant/"
patch -p1 --no-backup-if-mismatch -d "$work/mutant" < "$patch_file"

# The mutant is synthesized as the design is, with its registers kept by name, and its stages guide
# the checker as in the design's own proof.
(cd "$work/mutant" && PERIOD=8.695 gatesyn "$root/tools/mutant_synth.tcl" "$work/synth" > "$work/synth.log" 2>&1) || {
    tail -n 20 "$work/synth.log"
    echo "EQUIV FAIL: the mutant did not synthesize"
    exit 5
}
cp "$work/synth/hsb.v" "$work/job/in/hsb.v"
cp -r "$work/synth/stages" "$work/job/in/stages"

# reference: the design's RTL
defines=()
for define in ${RTL_DEFINES:-}; do
    defines+=(-D "$define")
done
sources=$(ls rtl/*.sv)
gatesyn ref --top hsb --lib "$cell_lib" --lib "$sram_lib" "${defines[@]}" \
    --findings "$work/job/in/ref.findings" -o "$work/job/in/ref.v" $sources > "$work/ref.log" 2>&1

# Both designs start from their resets, and the clock gates count as enables of the registers
# behind them, because a mutant of a gate's enable changes no output when the registers behind it
# would hold their values anyway.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/hsb.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'hsb'"
    echo "verilog_design2_top: 'hsb'"
    echo "liberty_files: ['$cell_lib', '$sram_lib']"
    echo "mode: reset"
    echo "reset: {rst_core_n: 0, rst_reg_n: 0}"
    echo "reset_cycles: 4"
    echo "clock_gates: as_enables"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_reg']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job/job.yaml"

cd "$work/job"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
case $status in
    0) echo "EQUIV PASS: the mutant changes no output" ;;
    1) echo "EQUIV FAIL: not equivalent (exit 1)" ;;
    2) echo "EQUIV FAIL: no answer (exit 2)" ;;
    *) echo "EQUIV FAIL: exit $status" ;;
esac
exit $status
