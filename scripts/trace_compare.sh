#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${TRACE_COMPARE_WORK:-$root/build/trace_compare}")
reference=${REF:-d9a4520}
new_source=${NEW_SRC:-build/motion_src}
jobs=${JOBS:-4}
build_seconds=${BUILD_SECONDS:-900}
run_seconds=${RUN_SECONDS:-300}
selftest=${SELFTEST:-}

fail() {
  echo "trace_compare: $*" >&2
  echo "TRACE COMPARE FAIL"
  exit 1
}

# TOOLS AND FILES
for tool in verilator python3 git timeout tar; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ "$jobs" -ge 1 ] 2> /dev/null || fail "JOBS must be a positive number"
[ "$jobs" -le 4 ] || jobs=4
case "$selftest" in
  "" | 0) selftest="" ;;
  delay | config) ;;
  *) fail "unknown SELFTEST=$selftest, the self tests are delay and config" ;;
esac

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/models/sg13g2_slgcp_1.v"
)
compare=$root/scripts/trace_compare.py

cd "$root" || fail "cannot enter $root"
read -r bench_top period clock < <(python3 -c 'import json; d = json.load(open("design.json")); \
  print(d["bench"]["top"], d["clocks"][0]["period_ns"], d["clocks"][0]["port"])') \
  || fail "cannot read the bench from design.json"
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t plusargs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#plusargs[@]} -gt 0 ] && [ -n "${plusargs[0]}" ] || fail "design.json lists no bench runs"
for file in "${models[@]}" "${bench_files[@]}" "$compare"; do
  [ -f "$file" ] || fail "missing $file"
done
git rev-parse -q --verify "$reference^{commit}" > /dev/null || fail "no commit $reference"
[ -f "$new_source/design.json" ] || fail "no patched copy in $new_source (make motion-src)"

rm -rf "$work"
mkdir -p "$work/ref" "$work/new" || fail "cannot create $work"
start_all=$(date +%s)

# SOURCES
# The reference RTL comes out of git whole, with its own file list. The patched copy's RTL is copied
# again, so a self-test patch never reaches it. Both sides run the working tree's bench and cases.
git archive "$reference" rtl design.json | tar -x -C "$work/ref" || fail "cannot extract $reference"
python3 - "$new_source" "$work/new" << 'PYTHON' || fail "cannot copy the RTL of $new_source"
import json
import os
import shutil
import sys

source = os.path.normpath(sys.argv[1])
destination = sys.argv[2]
design = json.load(open(os.path.join(source, "design.json")))
files = []
for name in design["files"]:
    relative = os.path.relpath(os.path.normpath(name), source)
    if relative.startswith(".."):
        sys.exit(f"trace_compare: {name} lies outside {source}")
    os.makedirs(os.path.join(destination, os.path.dirname(relative)), exist_ok=True)
    shutil.copyfile(name, os.path.join(destination, relative))
    files.append(relative)
if not files:
    sys.exit(f"trace_compare: {source}/design.json lists no RTL")
with open(os.path.join(destination, "design.json"), "w") as handle:
    json.dump({"top": design["top"], "files": files}, handle, indent=2)
PYTHON

case "$selftest" in
  delay)
    echo "trace_compare: self test, out_tvalid of the patched copy delayed by one clk cycle"
    python3 "$compare" delay "$work/new/rtl/spf.sv" --port out_tvalid --clock "$clock" \
      || fail "cannot apply the self-test patch"
    ;;
  config)
    echo "trace_compare: self test, bit 16 of CONFIG set in the patched copy"
    python3 "$compare" config "$work/new/rtl/spf.sv" --bit 16 || fail "cannot apply the self-test patch"
    ;;
esac

# Tracing is on for the bound probe alone, whose inputs are the dut's output ports and its read
# address, read valid and axil_clk.
cat > "$work/trace.vlt" << 'EOF'
`verilator_config
tracing_off -scope "*"
tracing_on -scope "spf_tb.dut.trace_ports"
EOF

# BUILD
build() {
  local side=$1 dir=$work/$1
  local rtl
  mapfile -t rtl < <(cd "$dir" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ ${#rtl[@]} -gt 0 ] && [ -n "${rtl[0]}" ] || return 1
  python3 "$compare" probe "$dir/rtl/spf.sv" "$dir/probe.sv" --clock "$clock" > "$dir/ports.txt" || return 1
  timeout "$build_seconds" verilator --binary --timing --timescale 1ns/1ps --trace \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "$bench_top" --Mdir "$dir/obj" -o bench -j "$(( (jobs + 1) / 2 ))" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I"$root/tb" -I"$dir/rtl" \
    "$work/trace.vlt" "${models[@]}" "${rtl[@]/#/$dir/}" \
    "${bench_files[@]/#/$root/}" "$dir/probe.sv" > "$dir/build.log" 2>&1
  local status=$?
  [ $status -eq 0 ] && [ -x "$dir/obj/bench" ] || return $(( status ? status : 1 ))
}

start=$(date +%s)
build ref & ref_pid=$!
build new & new_pid=$!
wait $ref_pid; ref_status=$?
wait $new_pid; new_status=$?
for side in ref new; do
  status_name=${side}_status
  if [ "${!status_name}" -ne 0 ]; then
    grep -E "%Error" "$work/$side/build.log" | head -10 >&2
    [ "${!status_name}" -eq 124 ] && fail "$side build timed out after $build_seconds s"
    fail "$side build failed (exit ${!status_name}), see $work/$side/build.log"
  fi
done
cmp -s "$work/ref/ports.txt" "$work/new/ports.txt" \
  || fail "probed ports differ: $(cat "$work/ref/ports.txt") against $(cat "$work/new/ports.txt")"
echo "trace_compare: built $reference and $new_source in $(( $(date +%s) - start )) s"

# RUNS
run() {
  local side=$1 arguments=$2 name
  name=$(echo "$arguments" | sed -E 's/^\+//; s/ +\+/,/g')
  local runs=$work/$side/runs
  timeout "$run_seconds" "$work/$side/obj/bench" +verilator+seed+1 $arguments +period_ns="$period" \
    +trace_file="$runs/$name.vcd" > "$runs/$name.log" 2>&1
  echo $? > "$runs/$name.status"
}

start=$(date +%s)
mkdir -p "$work/ref/runs" "$work/new/runs"
for side in ref new; do
  for arguments in "${plusargs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "$side" "$arguments" &
  done
done
wait
echo "trace_compare: ran ${#plusargs[@]} tests on both builds in $(( $(date +%s) - start )) s"

# COMPARE
start=$(date +%s)
python3 "$compare" compare "$work" --design design.json --jobs "$jobs"
status=$?
echo "trace_compare: compared in $(( $(date +%s) - start )) s, $(( $(date +%s) - start_all )) s in all"
[ $status -eq 0 ] || { echo "TRACE COMPARE FAIL"; exit 1; }
echo "TRACE COMPARE PASS"
