#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow=$(realpath -m "${1:-$root/build/flow}")
results=$flow/results/ihp-sg13g2/spf/base
logs=$flow/logs/ihp-sg13g2/spf/base
work=$(realpath -m "${SELFTEST_WORK:-$root/build/selftest}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
checks=0
missed=0

cd "$root" || exit 2
mkdir -p "$work" || { echo "SELFTEST FAIL: cannot create $work"; exit 2; }
start=$(date +%s)

miss() {
  echo "MISSED $1: $2"
  missed=$((missed + 1))
}

# Checks that every input exists, or reports the check as missed.
inputs() {
  local name=$1 file
  shift
  checks=$((checks + 1))
  for file in "$@"; do
    if [ ! -e "$file" ]; then
      miss "$name" "can't run, $file is missing"
      return 1
    fi
  done
}

# Runs one check on its bad input. It is caught only when it exits non-zero within its time and
# prints a line for every pattern, so a crash or a missing tool does not count as a catch. The
# line of the first pattern is shown.
expect() {
  local name=$1 seconds=$2 log=$3 patterns=$4
  shift 4
  local status pattern line shown=
  timeout "$seconds" "$@" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    miss "$name" "passed on the bad input, see $log"
    return
  fi
  if [ $status -eq 124 ]; then
    miss "$name" "timed out after $seconds s, see $log"
    return
  fi
  while IFS= read -r pattern; do
    [ -n "$pattern" ] || continue
    line=$(grep -m1 -E -- "$pattern" "$log")
    if [ -z "$line" ]; then
      miss "$name" "exit $status without a line matching '$pattern', last line '$(tail -n 1 "$log")', see $log"
      return
    fi
    [ -n "$shown" ] || shown=$line
  done <<< "$patterns"
  echo "CAUGHT $name: $shown"
}

# PIN PLAN
name="pin_plan.py --check on a plan with one pin moved"
if inputs "$name" flow/pin_plan.csv doc/pin_table.rst; then
  sed '0,/^cur_tdata\[0\],/s/^\(cur_tdata\[0\],north,Metal2,\)[0-9.]*/\13297.600/' flow/pin_plan.csv > "$work/pin_plan.csv"
  if cmp -s flow/pin_plan.csv "$work/pin_plan.csv"; then
    miss "$name" "can't run, cur_tdata[0] not found in flow/pin_plan.csv"
  else
    expect "$name" 60 "$work/pin_plan.log" \
      '^FAIL .*pin_plan.csv differs from what scripts/pin_plan.py writes' \
      python3 scripts/pin_plan.py --check --plan "$work/pin_plan.csv"
  fi
fi

# FLOORPLAN CHECK
# The floorplan database has neither scan chains nor placed slices.
name="check_floorplan.tcl on 2_floorplan.odb"
if inputs "$name" "$results/2_floorplan.odb" flow/config.mk; then
  ODB=$results/2_floorplan.odb CONFIG=flow/config.mk expect "$name" 300 "$work/floorplan_early.log" \
    '^FAIL [0-9]+ faults in the scan chains
^FAIL [0-9]+ of [0-9]+ port registers more than 100.0 um from their pins
^FAIL [0-9]+ of [0-9]+ sliced flops missing
^FLOORPLAN CHECK FAILED' \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
fi

name="check_floorplan.tcl on 6_final.odb, SELFTEST=port"
if inputs "$name" "$results/6_final.odb" flow/config.mk; then
  ODB=$results/6_final.odb CONFIG=flow/config.mk SELFTEST=port expect "$name" 300 "$work/floorplan_port.log" \
    '^SELFTEST .* moved 500 um
^FAIL 1 of [0-9]+ port registers more than 100.0 um from their pins
^FLOORPLAN CHECK FAILED' \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
fi

name="check_floorplan.tcl on 6_final.odb, SELFTEST=pin"
if inputs "$name" "$results/6_final.odb" flow/config.mk flow/pin_plan.csv; then
  ODB=$results/6_final.odb CONFIG=flow/config.mk SELFTEST=pin expect "$name" 300 "$work/floorplan_pin.log" \
    '^SELFTEST .* moved four tracks
^FAIL 1 of [0-9]+ signal pins differ from the pin plan
^FLOORPLAN CHECK FAILED' \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
fi

name="check_floorplan.tcl on 6_final.odb, SPF_ASPECT 3.0"
if inputs "$name" "$results/6_final.odb" flow/config.mk; then
  sed 's/^\(export SPF_ASPECT *= *\).*/\13.0/' flow/config.mk > "$work/config.mk"
  if ! grep -q '^export SPF_ASPECT = 3.0$' "$work/config.mk"; then
    miss "$name" "can't run, SPF_ASPECT not found in flow/config.mk"
  else
    ODB=$results/6_final.odb CONFIG=$work/config.mk expect "$name" 300 "$work/floorplan_aspect.log" \
      '^FAIL die aspect [0-9.]+, not 3\.0 within 1%
^FLOORPLAN CHECK FAILED' \
      openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
  fi
fi

# LAYOUT REPORT
name="layout_report.tcl SELFTEST=1"
if inputs "$name" "$results/6_final.odb"; then
  ODB=$results/6_final.odb SELFTEST=1 expect "$name" 600 "$work/layout_turned.log" \
    '^FAIL die aspect [0-9.]+, the long edges are east and west
^LAYOUT REPORT FAILED' \
    openroad -exit -no_init -no_splash scripts/layout_report.tcl
fi

name="layout_report.tcl SELFTEST=2"
if inputs "$name" "$results/6_final.odb"; then
  ODB=$results/6_final.odb SELFTEST=2 expect "$name" 600 "$work/layout_wider.log" \
    '^FAIL die aspect [0-9.]+, width [0-9.]+ um misses 4 x
^LAYOUT REPORT FAILED' \
    openroad -exit -no_init -no_splash scripts/layout_report.tcl
fi

name="layout_report.tcl SELFTEST=3"
if inputs "$name" "$results/6_final.odb"; then
  ODB=$results/6_final.odb SELFTEST=3 expect "$name" 600 "$work/layout_cells.log" \
    '^FAIL [0-9]+ standard cells, [0-9.]+ times the planned size of [0-9]+ \(at most 1\.10\)
^LAYOUT REPORT FAILED' \
    openroad -exit -no_init -no_splash scripts/layout_report.tcl
fi

# CLOCK REPORT
# Each corner's session must lose the clock of the disconnected register.
name="clock_report.tcl SELFTEST=1"
if inputs "$name" "$results/6_final.odb" "$results/6_final.spef"; then
  ODB=$results/6_final.odb SPEF=$results/6_final.spef SELFTEST=1 expect "$name" 1800 "$work/clock.log" \
    '^FAIL 1 register clock pins have no clock
^CLOCK REPORT slow FAILED
^CLOCK REPORT fast FAILED
^CLOCK REPORT FAILED' \
    openroad -exit -no_init -no_splash scripts/clock_report.tcl
fi

# The crowded net has no parasitics in the SPEF for its new loads, so only the fanout is awaited.
name="clock_report.tcl SELFTEST=2"
if inputs "$name" "$results/6_final.odb" "$results/6_final.spef"; then
  ODB=$results/6_final.odb SPEF=$results/6_final.spef SELFTEST=2 expect "$name" 1800 "$work/clock_fanout.log" \
    '^SELFTEST 8 register clock pins moved onto
^FAIL 1 clock drivers above the fanout limit of 8
^CLOCK REPORT FAILED' \
    openroad -exit -no_init -no_splash scripts/clock_report.tcl
fi

# CLOCK POWER
# The stage map names a trunk repeater that the power table lacks.
name="clock_power.py with a cell missing from the power table"
if inputs "$name" scripts/clock_power.py; then
  printf 'instance\tclock\tstage\tcell\nclk_port_buffer\tclk\tport\tsg13g2_buf_16\nclk_trunk_0\tclk\ttrunk\tsg13g2_buf_16\n' \
    > "$work/clock_stages.tsv"
  printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nclk_port_buffer\tsg13g2_buf_16\t1e-5\t2e-5\t1e-9\t3e-5\n' \
    > "$work/clock_power.tsv"
  expect "$name" 60 "$work/clock_power.log" \
    '^CLOCK POWER FAILED: 1 clock cells are not in the power table, such as clk_trunk_0' \
    python3 scripts/clock_power.py "$work/clock_stages.tsv" "$work/clock_power.tsv"
fi

# SCAN SHIFT
name="scan_shift.sh --break 3"
if inputs "$name" "$results/6_final.odb"; then
  WORK=$work/scan_shift expect "$name" 3600 "$work/scan_shift.log" \
    '^chain 3: .*FAIL$
^BREAK chain 3:
^scan_shift: FAIL' \
    scripts/scan_shift.sh --break 3 "$results/6_final.odb"
fi

# FLOW LOG CHECK
# The logs of synthesis to placement are copied, as they stand when the check runs after placement.
# One copy gets a made-up constraint warning in its floorplan log, the other is read with an SDC
# that leaves the CSR outputs without an output delay.
flow_copy() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy/logs/ihp-sg13g2/spf/base" "$copy/results/ihp-sg13g2/spf/base"
  cp "$logs"/[123]_*.log "$copy/logs/ihp-sg13g2/spf/base/"
  ln -s "$results/3_place.odb" "$copy/results/ihp-sg13g2/spf/base/3_place.odb"
}

name="check_flow_log.sh with an unmatched port"
if inputs "$name" "$logs/2_1_floorplan.log" "$logs/3_5_place_dp.log" "$results/3_place.odb"; then
  flow_copy "$work/flow_unmatched"
  echo "[WARNING STA-0366] port 'selftest_unmatched' not found." \
    >> "$work/flow_unmatched/logs/ihp-sg13g2/spf/base/2_1_floorplan.log"
  expect "$name" 1200 "$work/flow_unmatched.log" \
    '^FAIL constraints that match nothing or are ignored
selftest_unmatched
^FLOW CHECK FAILED' \
    scripts/check_flow_log.sh "$work/flow_unmatched"
fi

name="check_flow_log.sh without CSR output delays"
if inputs "$name" "$logs/2_1_floorplan.log" "$logs/3_5_place_dp.log" "$results/3_place.odb" constraints/func.sdc; then
  flow_copy "$work/flow_unconstrained"
  grep -v 'set_output_delay .*csr_\*' constraints/func.sdc > "$work/func.sdc"
  if [ "$(diff constraints/func.sdc "$work/func.sdc" | grep -c '^<')" -ne 2 ]; then
    miss "$name" "can't run, the two CSR output delays were not found in constraints/func.sdc"
  else
    expect "$name" 1200 "$work/flow_unconstrained.log" \
      '^FAIL [0-9]+ unconstrained endpoints, such as:
^csr_(arready|awready|wready|bvalid|rvalid|rdata)
^FLOW CHECK FAILED' \
      scripts/check_flow_log.sh "$work/flow_unconstrained" "$work/func.sdc"
  fi
fi

# FOUR-STATE RUN
name="fourstate.sh SELFTEST=1"
if inputs "$name" scripts/fourstate.sh; then
  WORK=$work/fourstate SELFTEST=1 expect "$name" 900 "$work/fourstate.log" \
    '^ERROR csr_bresp unknown in [0-9]+ samples
^FOURSTATE FAIL
^fourstate: FAIL' \
    scripts/fourstate.sh
fi

# LANES CHECK
# One data bit of out beat 100 in a copy of the LANES = 13 case is flipped.
name="lanes_check.sh 13 with a wrong expected beat"
if inputs "$name" tests/cases/lanes13/out.hex; then
  cases=$work/lanes_cases
  rm -rf "$cases"
  mkdir -p "$cases/tests/cases"
  cp -r tests/cases/lanes13 "$cases/tests/cases/"
  python3 - "$cases/tests/cases/lanes13/out.hex" << 'PYTHON'
import sys

path = sys.argv[1]
lines = open(path).read().splitlines()
beats = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("//")]
line = lines[beats[100]]
lines[beats[100]] = line[:-1] + format(int(line[-1], 16) ^ 1, "x")
open(path, "w").write("\n".join(lines) + "\n")
PYTHON
  if cmp -s tests/cases/lanes13/out.hex "$cases/tests/cases/lanes13/out.hex"; then
    miss "$name" "can't run, the case copy was not changed"
  else
    WORK=$work/lanes CASE_ROOT=$cases expect "$name" 3600 "$work/lanes.log" \
      '^MISMATCH .*\(out beat 100,
^lanes_check: FAIL LANES 13 workload' \
      scripts/lanes_check.sh 13
  fi
fi

# FRAME PERIOD
# The measured period is about 1,722,000 cycles, so a limit of 1,700,000 must fail.
name="frame384.sh PERIOD_LIMIT=1700000"
if inputs "$name" scripts/frame384.sh; then
  WORK=$work/frame384 PERIOD_LIMIT=1700000 expect "$name" 3600 "$work/frame384.log" \
    '^frame384: FAIL frame period [0-9]+ cycles exceeds 1700000
^frame384: output frame period [0-9]+ cycles' \
    scripts/frame384.sh
fi

# HAND-OFF VIEWS
# Each copy of the hand-off folder links every view but one, which is written anew.
handoff=$flow/handoff
handoff_copy() {
  local copy=$1 file=$2
  rm -rf "$copy"
  mkdir -p "$copy"
  ln -s "$handoff"/* "$copy/"
  rm "$copy/$file"
}

# The LEF cut off halfway.
name="read_views.sh with a truncated LEF"
if inputs "$name" "$handoff/spf.lef" scripts/read_views.sh; then
  handoff_copy "$work/handoff_truncated" spf.lef
  head -c $(( $(stat -c %s "$handoff/spf.lef") / 2 )) "$handoff/spf.lef" > "$work/handoff_truncated/spf.lef"
  READ_VIEWS_WORK=$work/handoff_truncated_read expect "$name" 1200 "$work/read_views.log" \
    '^FAIL lef:
^READ VIEWS FAILED' \
    scripts/read_views.sh "$work/handoff_truncated"
fi

# The first signal pin of the LEF without its three antenna lines.
name="read_views.sh with a LEF pin without antenna data"
if inputs "$name" "$handoff/spf.lef" scripts/read_views.sh; then
  handoff_copy "$work/handoff_antenna" spf.lef
  awk '/^  PIN / { pin = $2 } /^ +ANTENNA/ && (cut == "" || cut == pin) { cut = pin; next } { print }' \
    "$handoff/spf.lef" > "$work/handoff_antenna/spf.lef"
  if [ "$(diff "$handoff/spf.lef" "$work/handoff_antenna/spf.lef" | grep -c '^<')" -ne 3 ]; then
    miss "$name" "can't run, no pin with three antenna lines in $handoff/spf.lef"
  else
    READ_VIEWS_WORK=$work/handoff_antenna_read expect "$name" 1200 "$work/read_views_antenna.log" \
      '^FAIL lef_antenna: .*signal pin \S+ has 0 ANTENNAGATEAREA lines, not one
^READ VIEWS FAILED' \
      scripts/read_views.sh "$work/handoff_antenna"
  fi
fi

# The fast shift model replaced by the slow one under the fast one's name, which is what a session
# with both corners loaded wrote.
name="read_views.sh with slow delays in the fast shift model"
slow_model=$handoff/spf_shift_slow_1p08V_125C.lib
if inputs "$name" "$slow_model" scripts/read_views.sh; then
  handoff_copy "$work/handoff_corner" spf_shift_fast_1p32V_m40C.lib
  sed 's/^library (spf_shift_slow_1p08V_125C)/library (spf_shift_fast_1p32V_m40C)/' "$slow_model" \
    > "$work/handoff_corner/spf_shift_fast_1p32V_m40C.lib"
  if ! grep -q '^library (spf_shift_fast_1p32V_m40C)' "$work/handoff_corner/spf_shift_fast_1p32V_m40C.lib"; then
    miss "$name" "can't run, no library line in $slow_model"
  else
    READ_VIEWS_WORK=$work/handoff_corner_read expect "$name" 1200 "$work/read_views_corner.log" \
      '^FAIL liberty_shift: clock-to-output of the fast model is not below the slow one.s on
^READ VIEWS FAILED' \
      scripts/read_views.sh "$work/handoff_corner"
  fi
fi

# The functional SDC with the SRAM clock pins' pre-tree latency, as the hand-off once wrote it
name="read_views.sh with the SRAM clock latency in the functional SDC"
if inputs "$name" "$handoff/spf_func.sdc" scripts/read_views.sh; then
  handoff_copy "$work/handoff_latency" spf_func.sdc
  { cat "$handoff/spf_func.sdc"; echo "set_clock_latency -0.8 [get_pins -hierarchical *u_macro/A_CLK]"; } \
    > "$work/handoff_latency/spf_func.sdc"
  READ_VIEWS_WORK=$work/handoff_latency_read expect "$name" 1200 "$work/read_views_latency.log" \
    '^FAIL netlist_func_slow: .*endpoint checks differ from sign-off
^READ VIEWS FAILED' \
    scripts/read_views.sh "$work/handoff_latency"
fi

# STRICT ANTENNA CHECK
# The bad case joins an antenna diode and a driver to a gate's 200 um Metal3 wire only through Metal4.
name="antenna_strict.sh on the bad antenna case"
if inputs "$name" tests/cases/antenna/make_cases.py scripts/antenna_strict.sh; then
  if ! "${PYTHON_EXE:-python3}" tests/cases/antenna/make_cases.py "$work/antenna_cases" > "$work/antenna_cases.log" 2>&1; then
    miss "$name" "can't run, make_cases.py failed, see $work/antenna_cases.log"
  else
    WORK=$work/antenna_strict expect "$name" 600 "$work/antenna_strict.log" \
      '^FAIL Ant\.b_Metal3 ratio [0-9.]+ at .*, above 220$
^ANTENNA STRICT FAIL: [0-9]+ items fail in Ant\.b_Metal3' \
      scripts/antenna_strict.sh "$work/antenna_cases/bad.gds"
  fi
fi

seconds=$(( $(date +%s) - start ))
if [ $missed -ne 0 ]; then
  echo "SELFTEST FAIL: $missed of $checks checks missed their bad input or could not run, in $seconds s"
  exit 1
fi
echo "SELFTEST PASS: $checks of $checks checks caught their bad input, in $seconds s"
