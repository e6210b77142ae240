#!/usr/bin/env bash
set -u -o pipefail

work=${1:?usage: check_flow_log.sh WORK_HOME [SDC]}
sdc=${2:-constraints/func.sdc}
logs=$work/logs/ihp-sg13g2/spf/base
results=$work/results/ihp-sg13g2/spf/base
odb=$results/3_place.odb
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

for needed in "$logs/2_1_floorplan.log" "$logs/3_5_place_dp.log" "$odb" "$sdc"; do
  if [ ! -s "$needed" ]; then
    echo "ERROR $needed is missing: the flow did not reach detailed placement"
    exit 2
  fi
done
if ! command -v openroad > /dev/null; then
  echo "ERROR openroad is not on the path"
  exit 2
fi

# FLOW LOGS
# A constraint that matches nothing shows as an STA warning when a stage reads the SDC.
unmatched=$(grep -h "\[WARNING STA-" "$logs"/*.log | sort -u)
if [ -n "$unmatched" ]; then
  fail "constraints that match nothing or are ignored:"
  echo "$unmatched" | head -20
fi
errors=$(grep -h "\[ERROR" "$logs"/*.log | sort -u)
if [ -n "$errors" ]; then
  fail "errors in the flow logs:"
  echo "$errors" | head -20
fi

# PLACED DATABASE
report=$(mktemp)
trap 'rm -f "$report"' EXIT
ODB=$odb SDC=$sdc timeout 900 openroad -no_init -no_splash -exit /dev/stdin > "$report" 2>&1 << 'TCL'
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
set block [ord::get_db_block]

puts "=== SETUP"
check_setup -verbose

puts "=== BOUNDED"
foreach port {rst_n axil_rst_n} {
  report_checks -from [get_ports $port] -path_delay max -group_path_count 10000 -endpoint_path_count 1 -format end
}

puts "=== PLACEMENT"
if {[catch {check_placement -verbose} message]} {
  puts "placement violations: $message"
} else {
  puts "placement violations 0"
}

puts "=== MACROS"
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "illegal macro [$inst getName] outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "illegal macro [$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "illegal macro [$inst getName] not fixed"
  }
}

puts "=== SUPPLY"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "grid fault on $net: $message"
  }
}
puts "=== END"
TCL
status=$?
if [ $status -ne 0 ] || ! grep -q "^=== END" "$report"; then
  tail -20 "$report"
  echo "ERROR the OpenROAD session on $odb stopped (status $status)"
  exit 2
fi

# UNCONSTRAINED ENDPOINTS
# Until the chains are stitched the scan data inputs (SCD) are open and drive nothing. The reset pins
# are bounded by set_max_delay alone, which check_setup does not count, so the endpoints that they
# reach are taken from their own report. The test ports are held by case analysis, so they need no
# input delay.
setup=$(sed -n '/^=== SETUP/,/^=== BOUNDED/p' "$report")
bounded=$(sed -n '/^=== BOUNDED/,/^=== PLACEMENT/p' "$report" | awk '$2 ~ /^\(/ {print $1}' | sort -u)
endpoints=$(echo "$setup" | awk '/unconstrained endpoints/ {on = 1; next} /^Warning/ {on = 0} on && /^  / {print $1}' \
  | grep -v '/SCD$' | grep -v -x -F "${bounded:-none}")
if [ -n "$endpoints" ]; then
  fail "$(echo "$endpoints" | wc -l) unconstrained endpoints, such as:"
  echo "$endpoints" | head -10
fi
inputs=$(echo "$setup" | awk '/missing set_input_delay/ {on = 1; next} /^Warning/ {on = 0} on && /^  / {print $1}' \
  | grep -v -x -e rst_n -e axil_rst_n -e scan_en -e test_mode)
if [ -n "$inputs" ]; then
  fail "inputs without a delay: $(echo $inputs)"
fi
others=$(echo "$setup" | grep "^Warning" | grep -v -e "unconstrained endpoints" -e "missing set_input_delay")
if [ -n "$others" ]; then
  fail "check_setup: $others"
fi

sta_warnings=$(grep "\[WARNING STA-" "$report")
if [ -n "$sta_warnings" ]; then
  fail "constraints that match nothing in the placed design:"
  echo "$sta_warnings" | head -10
fi

# PLACEMENT, MACROS AND SUPPLY
if ! grep -q "^placement violations 0$" "$report"; then
  fail "check_placement: $(grep -m1 "^placement violations" "$report")"
fi
if grep -q "^illegal macro" "$report"; then
  fail "$(grep "^illegal macro" "$report")"
fi
if grep -q "^unconnected supply pin" "$report"; then
  fail "$(grep -c "^unconnected supply pin" "$report") unconnected supply pins, such as $(grep -m1 "^unconnected supply pin" "$report")"
fi
if grep -q "^grid fault\|PSM-00[0-9][0-9].*\(unconnected\|not connected\)" "$report"; then
  fail "$(grep -m3 "^grid fault\|PSM-" "$report")"
fi

if [ $failures -ne 0 ]; then
  echo "FLOW CHECK FAILED: $failures"
  exit 1
fi
echo "FLOW CHECK PASSED"
