#!/bin/bash
# tools/sim.sh rtl|netlist TOP LOG FILE... [+PLUSARG...]
# SIM and SIM_NETLIST_FLAGS come from tools.mk, RTL_DEFINES from the Makefile, and SIM_ACTIVITY with
# SIM_ACTIVITY_SCOPE from the power estimate
set -euo pipefail

simulator=${SIM:-poppy sim}

kind=$1
top=$2
log=$3
shift 3

options=(--top "$top" --seed 1 --threads "${SIM_THREADS:-4}")

# configuration defines of the RTL, such as the bank count of a derivative
for define in ${RTL_DEFINES:-}; do
    options+=(-D "$define")
done

# a netlist runs in four states from X, with the kit's cell and SRAM models and no delays
if [ "$kind" = netlist ]; then
    kit=$PDK_ROOT/ihp-sg13g2/libs.ref
    options+=(${SIM_NETLIST_FLAGS:--nospecify}
        -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
elif [ "$kind" != rtl ]; then
    echo "sim.sh: unknown kind $kind" >&2
    exit 2
fi

# switching activity of one instance and all below it, as SAIF over the whole run
if [ -n "${SIM_ACTIVITY:-}" ]; then
    options+=(--activity "$SIM_ACTIVITY" --activity-scope "${SIM_ACTIVITY_SCOPE:?no SIM_ACTIVITY_SCOPE}")
fi

mkdir -p "$(dirname "$log")"
status=0
$simulator "${options[@]}" "$@" > "$log" 2>&1 || status=$?
echo "simulator exit $status" >> "$log"
exit $status
