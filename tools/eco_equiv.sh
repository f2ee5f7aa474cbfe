#!/bin/bash
# tools/eco_equiv.sh GOLDEN CANDIDATE WORK -- a netlist of an ECO round against the frozen netlist
set -euo pipefail

golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$(realpath -m "$3")
kit=$(realpath "$PDK_ROOT")/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder with a copy of both netlists one level below.
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# Both netlists carry the scan chains, so nothing is held: registers are paired by name and every
# pin, scan input and enable included, is compared.
{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: 'hsb'"
    echo "verilog_design2_top: 'hsb'"
    echo "liberty_files: ['$cell_lib', '$sram_lib']"
    echo "registers: paired"
    echo "clock: ['clk_core', 'clk_reg']"
    # two clocks: glitches and the crossing are left to timing and the crossing check
    echo "control_rule: off"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|suspect" run.log | cut -c1-300 || true
case $status in
    0) echo "EQUIV PASS" ;;
    1) echo "EQUIV FAIL: not equivalent (exit 1)" ;;
    2) echo "EQUIV FAIL: no answer (exit 2)" ;;
    *) echo "EQUIV FAIL: exit $status" ;;
esac
exit $status
