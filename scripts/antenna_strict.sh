#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${WORK:-$root/build/scripts/antenna_strict}")
topcell=${TOPCELL:-spf}
seconds=${TIMEOUT:-10800}

fail() {
  echo "ANTENNA STRICT FAIL: $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: antenna_strict.sh GDS"
gds=$(realpath -ms "$1")

# TOOLS AND FILES
for tool in klayout python3 timeout sed diff; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$rules/antenna.drc
for file in "$gds" "$kit_deck" "$rules/sg13g2_tech_default.json" "$root/scripts/antenna_report.py"; do
  [ -s "$file" ] || fail "missing $file"
done
if [ -n "${ODB:-}" ]; then
  command -v openroad > /dev/null || fail "openroad not found"
  for file in "$ODB" "$root/scripts/antenna_locate.tcl"; do
    [ -s "$file" ] || fail "missing $file"
  done
fi
mkdir -p "$work" || fail "cannot create $work"
deck=$work/strict.drc
report=$work/antenna.lyrdb
log=$work/klayout.log
rm -f "$deck" "$report" "$log" "$work/antenna_items.tsv" "$work/antenna_report.log"

# STRICT DECK
# The per-step ratios count only while no diffusion over 0.16 um2 is joined at that step, and the
# has-diode flag is held at 0, so Ant.b applies to every gate. The deck is read from the kit's
# folder so that it finds its rule table.
diode_flag='s/area(d) > 0.16 ? 1 : 0/0/'
net_diode='s/{ var =>/{ "d" => diode, var =>/'
step_ratio='s/area(#{var})/area(d) > 0.16 ? 0 : &/'
deck_folder="s|^ *script_dir = .*|script_dir = '$rules'|"
sed -e "$diode_flag; $net_diode; $step_ratio" -e "$deck_folder" "$kit_deck" > "$deck" \
  || fail "cannot write $deck"

# A changed kit deck must stop the check rather than run partly edited.
for edit in "$diode_flag" "$net_diode" "$step_ratio" "$deck_folder"; do
  changed=$(sed -e "$edit" "$kit_deck" | diff "$kit_deck" - | grep -c '^>')
  [ "$changed" -eq 1 ] || fail "the edit '$edit' changes $changed lines of $kit_deck, not one"
done
changed=$(diff "$kit_deck" "$deck" | grep -c '^>')
[ "$changed" -eq 4 ] || fail "$deck differs from the kit's deck in $changed lines, not 4"
echo "antenna_strict: $deck written from $kit_deck with 4 edited lines"

# KLAYOUT
# The deck runs in deep mode on one core. Its thread count applies to tiled runs only, and flat
# mode took 16 times as long on one SRAM macro.
start=$(date +%s)
echo "antenna_strict: klayout on $gds, top cell $topcell, time limit $seconds s"
timeout "$seconds" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd run_mode=deep \
  -rd report="$report" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
echo "antenna_strict: klayout exit $status after $elapsed s, log in $log"
[ $status -ne 124 ] || fail "klayout timed out after $seconds s, see $log"

# klayout exits 0 after some errors, for example when it cannot write the report.
error=$(grep -m1 '^ERROR' "$log")
[ $status -eq 0 ] || fail "klayout exit $status, '${error:-$(tail -n 1 "$log")}', see $log"
[ -z "$error" ] || fail "klayout reported '$error', see $log"
grep -q 'Executing rule Ant.i' "$log" || fail "the deck stopped before its last rule, see $log"
[ -s "$report" ] || fail "klayout wrote no report $report"

# REPORT
python3 "$root/scripts/antenna_report.py" "$report" "$work/antenna_items.tsv" 2>&1 \
  | tee "$work/antenna_report.log"
status=${PIPESTATUS[0]}
verdict=$(tail -n 1 "$work/antenna_report.log")
case $status:$verdict in
  0:ACCEPT:*)
    echo "ANTENNA STRICT PASS (${verdict#ACCEPT: }, klayout $elapsed s)"
    ;;
  *:REJECT:*)
    fail "${verdict#REJECT: }"
    ;;
  *)
    fail "antenna_report.py exit $status, last line '$verdict'"
    ;;
esac
