#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${WORK:-$root/build/scripts/fourstate}")
run_seconds=${RUN_SECONDS:-300}

fail() {
  echo "fourstate: FAIL $*" >&2
  exit 1
}

# TOOLS AND FILES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/models/sg13g2_slgcp_1.v"
)
sources=${SOURCES:-.}    # a folder with design.json and tests/, such as an ECO's copy

cd "$root" || fail "cannot enter $root"
bench=$sources/tests/spf_fourstate_tb.sv
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$sources/design.json") \
  || fail "cannot read the RTL file list from $sources/design.json"
for file in "${models[@]}" "$bench" $rtl; do
  [ -f "$file" ] || fail "missing $file"
done

# COMPILE
# SELFTEST=1 builds the bench with csr_bresp forced unknown for a few cycles after reset, so the
# run must fail.
defines=(-DFUNCTIONAL)
if [ -n "${SELFTEST:-}" ] && [ "$SELFTEST" != 0 ]; then
  defines+=(-DFOURSTATE_SELFTEST)
  echo "fourstate: self test, csr_bresp forced unknown after reset"
fi
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/spf_fourstate.vvp" "$work/compile.log" "$work/run.log"
iverilog -g2012 -gsupported-assertions "${defines[@]}" -s spf_fourstate_tb -o "$work/spf_fourstate.vvp" \
  "$bench" "${models[@]}" $rtl > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$work/spf_fourstate.vvp" ]; then
  grep -v "constant selects" "$work/compile.log" | head -20 >&2
  fail "iverilog exited with $status, see $work/compile.log"
fi

# SIMULATE
start=$(date +%s)
timeout "$run_seconds" vvp -n "$work/spf_fourstate.vvp" > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "vvp timed out after $run_seconds s, see $work/run.log"

# RESULT
grep -E "^ERROR|^FATAL|FOURSTATE FAIL" "$work/run.log" | head -12
summary=$(grep -E "^fourstate: [0-9]+ samples" "$work/run.log")
[ -n "$summary" ] || fail "no summary line in $work/run.log (vvp exit $status)"
echo "$summary"

# vvp adds a note of its own after the bench's last line
last=$(grep -vE '^\s*$|\$finish called at' "$work/run.log" | tail -n 1)
[ $status -eq 0 ] || fail "vvp exited with $status after $seconds s, see $work/run.log"
[ "$last" = "FOURSTATE PASS" ] || fail "last line is '$last', see $work/run.log"
grep -qE "^ERROR|^FATAL|FOURSTATE FAIL" "$work/run.log" && fail "errors in $work/run.log"
echo "fourstate: PASS in $seconds s"
