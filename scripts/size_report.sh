#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export SPF_ROOT=$root
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export LANES=${LANES:-13}
export WORK=$(realpath -m "${WORK:-build/size}")
export ODB=$(realpath -m "${ODB:-build/flow/results/ihp-sg13g2/spf/eco/6_final.odb}")
export NETLIST=$(realpath -m "${NETLIST:-build/flow/results/ihp-sg13g2/spf/base/1_2_yosys.v}")
export STDCELL_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export HIERARCHY_STAT=$WORK/hierarchy_stat.txt
export FLAT_STAT=$WORK/flat_stat.txt

for file in "$ODB" "$NETLIST" "$STDCELL_LIB" "$SRAM_LIB"; do
  if [ ! -f "$file" ]; then
    echo "size_report: FAIL $file is missing"
    exit 2
  fi
done

# FLOW SETTINGS
# Synthesis takes its excluded cells and period from the flow and the design, like the flow's own run.
DONT_USE_CELLS=$(sed -n 's/^override export DONT_USE_CELLS *= *//p' flow/config.mk)
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$DONT_USE_CELLS" ] || [ -z "$PERIOD_NS" ] || [ -z "$RTL_FILES" ]; then
  echo "size_report: FAIL dont-use cells, period or RTL files not found in flow/config.mk and design.json"
  exit 2
fi
export DONT_USE_CELLS PERIOD_NS RTL_FILES

mkdir -p "$WORK"
rm -f "$HIERARCHY_STAT" "$FLAT_STAT"
echo "size_report: synthesis at LANES = $LANES, log in $WORK/synth.log"
if ! yosys -q -l "$WORK/synth.log" -c scripts/size_report.synth.tcl > /dev/null 2>&1; then
  tail -n 5 "$WORK/synth.log"
  echo "size_report: FAIL synthesis, see $WORK/synth.log"
  exit 1
fi

openroad -exit -no_init -no_splash scripts/size_report.tcl 2>&1 | tee "$WORK/size_report.log" | grep -v '^\[INFO'
