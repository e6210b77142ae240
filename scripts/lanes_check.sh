#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${WORK:-$root/build/scripts/lanes}")
case_root=$(realpath -m "${CASE_ROOT:-$root}")   # the bench reads tests/cases/NAME from here
jobs=${JOBS:-4}
build_seconds=${BUILD_SECONDS:-1200}
run_seconds=${RUN_SECONDS:-600}
lane_counts=("$@")
[ ${#lane_counts[@]} -gt 0 ] || lane_counts=(13 21)

fail() {
  echo "lanes_check: FAIL $*" >&2
  exit 1
}

# TOOLS AND FILES
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/models/sg13g2_slgcp_1.v"
)

cd "$root" || fail "cannot enter $root"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL file list from design.json"
for file in "${models[@]}" $rtl tb/spf_tb_source.sv tb/spf_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# Runs one bench test and accepts it only on a clean, complete log.
run_test() {
  local lanes=$1 test=$2 log=$3
  local status last summary
  (cd "$case_root" && timeout "$run_seconds" "$work/lanes$lanes/obj/spf_tb" +test="$test" +case="lanes$lanes" \
    +period_ns=8.695) > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "LANES $lanes $test: timed out after $run_seconds s, see $log"
  grep -E "^MISMATCH|^ERROR|BENCH FAIL|%Error|%Fatal" "$log" | head -10
  summary=$(grep -E "^run $test: [0-9]+ mismatches, [0-9]+ errors" "$log")
  [ -n "$summary" ] || fail "LANES $lanes $test: no result line in $log (exit $status)"

  # Verilator appends its own report after the bench's last line, each line starting with "- "
  last=$(grep -vE '^\s*$|^- ' "$log" | tail -n 1)
  [ $status -eq 0 ] || fail "LANES $lanes $test: bench exited with $status, see $log"
  [ "$last" = "BENCH PASS" ] || fail "LANES $lanes $test: last line is '$last', see $log"
  grep -qE "^MISMATCH|^ERROR|BENCH FAIL|%Error|%Fatal" "$log" && fail "LANES $lanes $test: errors in $log"
  echo "LANES $lanes $test: $summary"
}

default_lanes=$(sed -n 's/^  parameter int LANES = \([0-9]*\)$/\1/p' rtl/spf.sv)
[[ $default_lanes =~ ^[0-9]+$ ]] || fail "LANES default not found in rtl/spf.sv"

for lanes in "${lane_counts[@]}"; do
  dir=$work/lanes$lanes
  [[ $lanes =~ ^[0-9]+$ ]] || fail "LANES '$lanes' is not a number"
  for file in cur ref prev out table frames counts status; do
    [ -f "$case_root/tests/cases/lanes$lanes/$file.hex" ] \
      || fail "no case $case_root/tests/cases/lanes$lanes ($file.hex missing)"
  done

  # SOURCES AT THIS LANE COUNT
  # The top and the bench are copied with their LANES default changed, so that the bench's CONFIG
  # check expects the same count; a copy that did not change exactly one line is refused.
  mkdir -p "$dir" || fail "cannot create $dir"
  sed "s/^\(  parameter int LANES = \)[0-9]*$/\1$lanes/" rtl/spf.sv > "$dir/spf.sv"
  [ "$(diff rtl/spf.sv "$dir/spf.sv" | grep -c '^>')" -eq 1 ] || [ "$lanes" -eq "$default_lanes" ] \
    || fail "LANES default not found once in rtl/spf.sv"
  sed "s/^\(  localparam int  LANES = \)[0-9]*;/\1$lanes;/" tb/spf_tb.sv > "$dir/spf_tb.sv"
  [ "$(diff tb/spf_tb.sv "$dir/spf_tb.sv" | grep -c '^>')" -eq 1 ] || [ "$lanes" -eq "$default_lanes" ] \
    || fail "LANES localparam not found once in tb/spf_tb.sv"
  files=$(echo "$rtl" | sed "s|rtl/spf\.sv|$dir/spf.sv|")

  # BUILD
  start=$(date +%s)
  rm -rf "$dir/obj"
  timeout "$build_seconds" verilator --binary --timing -O3 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module spf_tb -Mdir "$dir/obj" -o spf_tb +define+FUNCTIONAL \
    "${models[@]}" $files tb/spf_tb_source.sv "$dir/spf_tb.sv" > "$dir/build.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "LANES $lanes: verilator timed out after $build_seconds s"
  if [ $status -ne 0 ] || [ ! -x "$dir/obj/spf_tb" ]; then
    grep -E "%Error" "$dir/build.log" | head -10 >&2
    fail "LANES $lanes: verilator exited with $status, see $dir/build.log"
  fi
  echo "LANES $lanes: built in $(( $(date +%s) - start )) s"

  # RUNS
  # The workload run checks the output bit-exact, the csr run also reads CONFIG.
  start=$(date +%s)
  run_test "$lanes" workload "$dir/workload.log"
  run_test "$lanes" csr "$dir/csr.log"
  grep -q "^csr checks done" "$dir/csr.log" || fail "LANES $lanes csr: register checks did not finish"
  echo "LANES $lanes: runs took $(( $(date +%s) - start )) s"
done

echo "lanes_check: PASS for LANES ${lane_counts[*]}"
