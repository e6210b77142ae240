#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$root/build/scripts/scan_shift}
odb=${ODB:-$root/build/flow/results/ihp-sg13g2/spf/base/6_final.odb}
jobs=${JOBS:-4}
trace_seconds=${TRACE_SECONDS:-300}
build_seconds=${BUILD_SECONDS:-900}
run_seconds=${RUN_SECONDS:-600}
simulator=verilator
broken=

fail() {
  echo "scan_shift: FAIL $*" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --break)
      [[ ${2:-} =~ ^[0-7]$ ]] || fail "--break takes a chain number from 0 to 7"
      broken=$2
      shift 2
      ;;
    --icarus)
      simulator=icarus
      shift
      ;;
    -*)
      fail "unknown option $1 (use [--break CHAIN] [--icarus] [DATABASE])"
      ;;
    *)
      odb=$1
      shift
      ;;
  esac
done
odb=$(realpath -ms "$odb")

# TOOLS AND FILES
tools=(openroad yosys python3 timeout)
if [ $simulator = verilator ]; then
  tools+=(verilator)
else
  tools+=(iverilog vvp)
fi
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/models/sg13g2_slgcp_1.v"
)
for file in "$odb" "$liberty" "${models[@]}" "$root/scripts/scan_shift_trace.tcl" "$root/scripts/scan_shift_bench.py"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj" "$work"/*.{v,sv,tsv,log,vvp}
start=$(date +%s)

# TRACE
# The database is read, traced and written out as a netlist. A deliberate break changes only
# the netlist, after the trace.
ODB=$odb NETLIST=$work/spf_scan.v CHAINS=$work/chains.tsv SUMMARY=$work/summary.tsv BREAK=$broken \
  timeout "$trace_seconds" openroad -threads 1 -exit -no_init -no_splash "$root/scripts/scan_shift_trace.tcl" \
  > "$work/trace.log" 2>&1
status=$?
grep -E "^(FAIL|ERROR|BREAK)" "$work/trace.log" | head -30
[ $status -eq 124 ] && fail "the trace timed out after $trace_seconds s, see $work/trace.log"
[ $status -eq 0 ] || fail "the trace exited with $status, see $work/trace.log"
[ "$(tail -n 1 "$work/trace.log")" = "TRACE PASS" ] || fail "the trace did not finish, see $work/trace.log"
[ -s "$work/spf_scan.v" ] || fail "no netlist was written"
traced=$(awk -F'\t' 'NR > 1 {flops += $2; latches += $5; buffers += $6}
  END {printf "%d flops, %d lockup latches and %d buffers or inverters", flops, latches, buffers}' "$work/summary.tsv")
echo "scan_shift: traced 8 chains with $traced in $odb"

# CELL MODELS
# Functional models come from the kit's Liberty, which leaves out the clock gate, so the
# testbench's own clock gate model is added.
timeout 120 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "yosys could not write the cell models, see $work/cells.log"
grep -q "^module sg13g2_sdfrbpq_1" "$work/cells.v" || fail "no scan flop model in $work/cells.v"

# TESTBENCH
python3 "$root/scripts/scan_shift_bench.py" "$work/spf_scan.v" "$work/summary.tsv" "$work/scan_shift_tb.sv" \
  || fail "cannot write the testbench"
sources=("$work/scan_shift_tb.sv" "$work/spf_scan.v" "$work/cells.v" "${models[@]}")

# A run passes only on exit 0 with the bench's PASS verdict and eight passing chains.
check_run() {
  local status=$1 log=$2 label=$3 last
  [ $status -eq 124 ] && fail "$label timed out after $run_seconds s, see $log"
  last=$(grep -E "^SCAN SHIFT" "$log" | tail -n 1)
  [ -n "$last" ] || fail "$label ended without a verdict (exit $status), see $log"
  if [ "$last" != "SCAN SHIFT PASS" ]; then
    grep -E "^chain [0-7]:" "$log"
    fail "$label, see $log"
  fi
  [ $status -eq 0 ] || fail "$label exited with $status, see $log"
  [ "$(grep -cE "^chain [0-7]: .*PASS$" "$log")" -eq 8 ] || fail "$label reported fewer than 8 chains, see $log"
}

# SIMULATE
if [ $simulator = verilator ]; then
  timeout "$build_seconds" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -DFUNCTIONAL --top-module scan_shift_tb -Mdir "$work/obj" \
    -o scan_shift_tb "${sources[@]}" > "$work/build.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "verilator timed out after $build_seconds s, see $work/build.log"
  [ $status -eq 0 ] && [ -x "$work/obj/scan_shift_tb" ] || fail "verilator exited with $status, see $work/build.log"

  # Verilator has no unknown value, so every flop starts at 0, then at 1, then at random. A scan
  # output that depends on a state the chain does not set then fails in at least one run.
  start_states=(zero one random)
  for reset in 0 1 2; do
    log=$work/run_${start_states[$reset]}.log
    timeout "$run_seconds" "$work/obj/scan_shift_tb" +verilator+rand+reset+$reset +verilator+seed+7 > "$log" 2>&1
    check_run $? "$log" "the run with flops starting at ${start_states[$reset]}"
  done
  report=$work/run_random.log
  starts="flops starting at 0, at 1 and at random"
else
  timeout "$build_seconds" iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift_tb.vvp" \
    "${sources[@]}" > "$work/build.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "iverilog timed out after $build_seconds s, see $work/build.log"
  [ $status -eq 0 ] && [ -f "$work/scan_shift_tb.vvp" ] || fail "iverilog exited with $status, see $work/build.log"
  report=$work/run.log
  timeout "$run_seconds" vvp -n "$work/scan_shift_tb.vvp" > "$report" 2>&1
  check_run $? "$report" "the four-state run"
  starts="four-state values"
fi

# RESULT
grep -E "^chain [0-7]:" "$report"
echo "scan_shift: PASS, $simulator with $starts, in $(( $(date +%s) - start )) s"
