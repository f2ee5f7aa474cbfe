#!/bin/bash
# tools/equiv.sh NETLIST STAGES WORK [scan] -- RTL files come from $RTL
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
scan=${4:-}
kit=$(realpath "$PDK_ROOT")/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder with a fresh copy of everything one level below.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# reference and candidate
remove=()
if [ "$scan" = scan ]; then
    remove=(--remove-port scan_out)
    # scan_out becomes an inner net of the copy, so the chains stay connected but are not compared
    python3 - "$netlist" "$work/in/hsb.v" <<'SCRIPT'
import re
import sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+hsb\s*\((.*?)\)\s*;", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("scan_out is not declared once as an output")
open(sys.argv[2], "w").write(text)
SCRIPT
else
    cp "$netlist" "$work/in/hsb.v"
fi
defines=()
for define in ${RTL_DEFINES:-}; do
    defines+=(-D "$define")
done
gatesyn ref --top hsb --lib "$cell_lib" --lib "$sram_lib" "${remove[@]}" "${defines[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL > "$work/ref.log" 2>&1

# job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/hsb.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'hsb'"
    echo "verilog_design2_top: 'hsb'"
    echo "liberty_files: ['$cell_lib', '$sram_lib']"
    echo "mode: replace"
    # An x of the reference is a value that the RTL leaves open, such as a read past the end of
    # bank_reads at ten banks, so the netlist may hold any value there.
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_reg']"
    # two clocks: glitches and the crossing are left to timing and the crossing check
    echo "control_rule: off"
    if [ "$scan" = scan ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    # keys that the synthesis asks of the job, such as clock gates proved as enables
    if [ -f "$stages/hints.lec" ]; then
        sed -n 's/^# the job needs \([a-z_]*\): \(.*\)$/\1: \2/p' "$stages/hints.lec"
    fi
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
case $status in
    0) echo "EQUIV PASS" ;;
    1) echo "EQUIV FAIL: not equivalent (exit 1)" ;;
    2) echo "EQUIV FAIL: no answer (exit 2)" ;;
    *) echo "EQUIV FAIL: exit $status" ;;
esac
exit $status
