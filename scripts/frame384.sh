#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${WORK:-$root/build/scripts/frame384}")
jobs=${JOBS:-4}
build_seconds=${BUILD_SECONDS:-1200}
run_seconds=${RUN_SECONDS:-1800}
period_limit=${PERIOD_LIMIT:-1728000}    # 24 block rows of 72,000 cycles
sources=${SOURCES:-.}                     # a folder with design.json, tb/ and model/, such as an ECO's copy

fail() {
  echo "frame384: FAIL $*" >&2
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
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$sources/design.json") \
  || fail "cannot read the RTL file list from $sources/design.json"
bench=("$sources/tb/spf_tb_source.sv" "$sources/tb/spf_tb.sv")
for file in "${models[@]}" $rtl "${bench[@]}" "$sources/model/gen_cases.py"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"

# CASE
# The bench reads tests/cases/NAME from its working folder, so the case is written under the
# scratch folder and the bench runs there.
rm -rf "$work/tests"
timeout 600 python3 "$sources/model/gen_cases.py" --out "$work/tests/cases" frame384 > "$work/gen_cases.log" 2>&1 \
  || { tail -5 "$work/gen_cases.log" >&2; fail "gen_cases.py failed, see $work/gen_cases.log"; }
for file in cur ref prev out table frames counts status; do
  [ -f "$work/tests/cases/frame384/$file.hex" ] || fail "gen_cases.py wrote no $file.hex"
done

# BUILD
start=$(date +%s)
rm -rf "$work/obj"
timeout "$build_seconds" verilator --binary --timing -O3 -j "$jobs" -Wno-fatal \
  -Wno-lint -Wno-style --top-module spf_tb -Mdir "$work/obj" -o spf_tb +define+FUNCTIONAL \
  "${models[@]}" $rtl "${bench[@]}" > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after $build_seconds s"
if [ $status -ne 0 ] || [ ! -x "$work/obj/spf_tb" ]; then
  grep -E "%Error" "$work/build.log" | head -10 >&2
  fail "verilator exited with $status, see $work/build.log"
fi
echo "frame384: built in $(( $(date +%s) - start )) s"

# RUN
log=$work/run.log
start=$(date +%s)
(cd "$work" && timeout "$run_seconds" ./obj/spf_tb +test=workload +case=frame384 +period_ns=8.695) > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation timed out after $run_seconds s, see $log"
echo "frame384: simulated in $seconds s"

# RESULT
grep -E "^MISMATCH|^ERROR|BENCH FAIL|%Error|%Fatal" "$log" | head -10
loaded=$(grep -E "^case frame384: [0-9]+ frames, [0-9]+ out beats" "$log")
done_line=$(grep -E "^case frame384 done at cycle [0-9]+: [0-9]+ out beats, [0-9]+ frames, [0-9]+ stalled cycles" "$log")
period_line=$(grep -E "^output frame period [0-9]+ cycles over [0-9]+ blocks" "$log")
[ -n "$loaded" ] || fail "the bench did not load the case, see $log (exit $status)"
[ -n "$done_line" ] || fail "no end-of-case line in $log (exit $status)"
[ -n "$period_line" ] || fail "no output frame period in $log (exit $status)"
echo "$done_line"

# Verilator appends its own report after the bench's last line, each line starting with "- "
last=$(grep -vE '^\s*$|^- ' "$log" | tail -n 1)
[ $status -eq 0 ] || fail "bench exited with $status, see $log"
[ "$last" = "BENCH PASS" ] || fail "last line is '$last', see $log"
grep -qE "^MISMATCH|^ERROR|BENCH FAIL|%Error|%Fatal" "$log" && fail "errors in $log"

frames=$(echo "$loaded" | sed -E 's/^case frame384: ([0-9]+) frames.*/\1/')
stalled=$(echo "$done_line" | sed -E 's/.* ([0-9]+) stalled cycles.*/\1/')
[ "$frames" -ge 3 ] || fail "the case has $frames frames, the period needs two tracked ones"
[ "$stalled" -eq 0 ] || fail "out_tready was low in $stalled cycles"

# FRAME PERIOD
# The bench measures the last frame start to frame start. The intervals between frame ends are
# checked as well, because they also cover the earlier tracked frames.
period=$(echo "$period_line" | sed -E 's/^output frame period ([0-9]+) cycles.*/\1/')
echo "frame384: output frame period $period cycles, out_tuser to out_tuser (limit $period_limit)"
ends=($(sed -nE 's/^out frame ([0-9]+) complete at cycle ([0-9]+)$/\2/p' "$log"))
[ ${#ends[@]} -eq "$frames" ] || fail "${#ends[@]} frame ends in $log, expected $frames"
worst=$period
for (( frame = 2; frame < frames; frame++ )); do
  interval=$(( ends[frame] - ends[frame - 1] ))
  echo "frame384: frame $(( frame - 1 )) end to frame $frame end $interval cycles"
  [ "$interval" -gt "$worst" ] && worst=$interval
done
[ "$worst" -le "$period_limit" ] || fail "frame period $worst cycles exceeds $period_limit"
echo "frame384: PASS, worst frame period $worst cycles of $period_limit, output bit-exact"
