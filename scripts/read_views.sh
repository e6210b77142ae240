#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$(realpath -m "${1:-$root/build/flow/handoff}")
work=$(realpath -m "${READ_VIEWS_WORK:-${views}_read}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export VIEWS=$views WORK=$work
python=${PYTHON_EXE:-python3}
failed=0
start=$(date +%s)

rm -rf "$work"
mkdir -p "$work" || { echo "READ VIEWS FAILED: cannot create $work"; exit 2; }

fail() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

# Fails a view whose files are missing or empty.
present() {
  local name=$1 file
  shift
  for file in "$@"; do
    if [ ! -s "$views/$file" ]; then
      fail "$name" "$file is missing or empty"
      return 1
    fi
  done
}

# Runs one read-back session. It passes only when it exits 0 within its time, prints its PASS line
# and logs no warning or error beyond those that the pattern allows.
session() {
  local name=$1 seconds=$2 allowed=$3 log=$work/$1.log status unexpected
  shift 3
  timeout "$seconds" "$@" > "$log" 2>&1
  status=$?
  unexpected=$(grep -E '^(\[(WARNING|ERROR)|Warning|Error)' "$log" | grep -v -E "$allowed" | head -n 3)
  if [ $status -eq 124 ]; then
    fail "$name" "timed out after $seconds s, see $log"
  elif [ $status -ne 0 ]; then
    fail "$name" "exit $status, $(grep -m1 -E '^(FAIL|\[ERROR|Error)' "$log" || tail -n 1 "$log"), see $log"
  elif [ -n "$unexpected" ]; then
    fail "$name" "$(echo "$unexpected" | head -n 1), see $log"
  elif ! grep -q "^PASS $name:" "$log"; then
    fail "$name" "no PASS line, see $log"
  else
    grep "^PASS $name:" "$log"
  fi
}

openroad_session() {
  local name=$1 view=$2
  shift 2
  session "$name" 600 '^$' env VIEW="$view" "$@" openroad -exit -no_init -no_splash "$root/scripts/read_views.tcl"
}

sta_session() {
  local name=$1 view=$2 allowed=$3
  shift 3
  session "$name" 600 "$allowed" env VIEW="$view" "$@" sta -no_splash -exit "$root/scripts/read_views.tcl"
}

# GDS
# The layout must read, with top cell spf holding the seven SRAMs as the kit's cell with its shapes.
if present gds spf.gds; then
  session gds 600 '^$' "$python" - "$views/spf.gds" << 'PYTHON'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
faults = []
top = layout.top_cells()
if len(top) != 1 or top[0].name != "spf":
    sys.exit("FAIL gds: top cells %s, not spf alone" % [cell.name for cell in top])
top = top[0]
sram = layout.cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
if sram is None:
    sys.exit("FAIL gds: no cell RM_IHPSG13_1P_512x64_c2_bm_bist")
placed = sum(1 for instance in top.each_inst() if instance.cell_index == sram.cell_index())
shapes = sum(sram.shapes(layer).size() for layer in layout.layer_indexes())
if placed != 7:
    faults.append("%d SRAMs placed in spf, not 7" % placed)
if shapes == 0:
    faults.append("the SRAM cell is empty")
box = top.dbbox()
if faults:
    print("\n".join("  " + fault for fault in faults))
    sys.exit("FAIL gds: %d faults" % len(faults))
print("PASS gds: top cell spf of %.2f x %.2f um, %d SRAMs of %d shapes each, %d cells"
      % (box.width(), box.height(), placed, shapes, layout.cells()))
PYTHON
fi

# LEF
if present lef spf.lef; then
  openroad_session lef lef
fi

# LIBERTY
for corner in slow fast; do
  case $corner in
    slow) file=spf_slow_1p08V_125C.lib ;;
    fast) file=spf_fast_1p32V_m40C.lib ;;
  esac
  if present "liberty_$corner" "$file"; then
    sta_session "liberty_$corner" liberty '^$' CORNER=$corner
  fi
done

# NETLISTS, PARASITICS AND CONSTRAINTS
# The slow corner reads the functional constraints and the fast one those of scan shift.
if present netlist_slow spf.v spf_slow_1p08V_125C.spef spf_func.sdc; then
  sta_session netlist_slow netlist '^$' CORNER=slow
fi
if present netlist_fast spf.v spf_fast_1p32V_m40C.spef spf_shift.sdc; then
  sta_session netlist_fast netlist '^$' CORNER=fast
fi

# The kit's Liberty has no supply pins, so every supply connection of a cell or an SRAM is reported.
if present power spf_power.v; then
  sta_session power power '^Warning 201: .* port (VDD|VSS|VDD!|VSS!|VDDARRAY!) not found\.$'
fi

# SLICE SCRIPT
if present slices slices/slices.tcl slices/check_slices.tcl spf.v; then
  openroad_session slices slices
fi

# PORTS ACROSS THE VIEWS
# The LEF, both Liberty models and the netlist must name the same signal ports, and the netlist
# with supplies adds VDD and VSS.
if [ -s "$work/ports.netlist" ]; then
  for other in lef liberty_slow liberty_fast; do
    if [ -s "$work/ports.$other" ] && ! cmp -s "$work/ports.netlist" "$work/ports.$other"; then
      fail "ports" "$other differs from spf.v: $(diff "$work/ports.netlist" "$work/ports.$other" | grep -m1 '^[<>]')"
    fi
  done
  if [ -s "$work/ports.power" ] &&
     ! diff -q <(sort "$work/ports.netlist" - <<< $'VDD\nVSS') <(sort "$work/ports.power") > /dev/null; then
    fail "ports" "spf_power.v has other ports than spf.v with VDD and VSS"
  fi
else
  fail "ports" "no port list of spf.v to compare"
fi

seconds=$(( $(date +%s) - start ))
if [ $failed -ne 0 ]; then
  echo "READ VIEWS FAILED: $failed failed on $views, in $seconds s"
  exit 1
fi
echo "READ VIEWS PASSED: every view in $views read back, in $seconds s"
