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

# LEF ANTENNA DATA
# Every line of the abstract is parsed. Each signal pin must give exactly one gate area and one
# diffusion area on its own layer, and the supplies none. Each figure must equal the sum over the
# cell pins on the pin's net in spf.v, with the areas that odb reads from the kit's LEFs, which the
# writer does not use.
if present lef_antenna spf.lef spf.v; then
  cat > "$work/lef_antenna.py" << 'PYTHON'
import os
import re
import sys

from openroad import Design, Tech

views = os.environ["VIEWS"]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
faults = []

number = r"-?[0-9]+(?:\.[0-9]+)?"
statements = {
    "top": [r"VERSION 5\.8 ;", r'BUSBITCHARS "\[\]" ;', r'DIVIDERCHAR "/" ;', r"UNITS",
            r"DATABASE MICRONS [0-9]+ ;", r"END UNITS", r"", r"END LIBRARY"],
    "macro": [r"FOREIGN spf %s %s ;" % (number, number), r"CLASS BLOCK ;",
              r"SIZE %s BY %s ;" % (number, number)],
    "pin": [r"DIRECTION (INPUT|OUTPUT|INOUT) ;", r"USE (SIGNAL|CLOCK|POWER|GROUND) ;",
            r"ANTENNAMODEL OXIDE1 ;"],
    "port": [r"RECT %s %s %s %s ;" % (number, number, number, number)],
    "obs": [r"LAYER \S+ ;", r"RECT %s %s %s %s ;" % (number, number, number, number)],
}

# EXACT PARSE
pins = {}
state = "top"
pin = None
for count, line in enumerate(open(views + "/spf.lef").read().split("\n"), 1):
    text = " ".join(line.split())
    known = any(re.fullmatch(form, text) for form in statements[state])
    if state == "top" and text == "MACRO spf":
        state = "macro"
    elif state == "macro" and re.fullmatch(r"PIN \S+", text):
        name = text.split()[1]
        if name in pins:
            faults.append("pin %s is given twice" % name)
        pin = pins[name] = {"use": None, "layers": set(), "GATE": [], "DIFF": [], "model": False}
        state = "pin"
    elif state == "macro" and text == "OBS":
        state = "obs"
    elif state == "macro" and text == "END spf":
        state = "top"
    elif state == "pin" and text == "PORT":
        state = "port"
    elif state == "pin" and text == "END " + name:
        state = "macro"
    elif state == "pin" and re.fullmatch(r"ANTENNA(GATE|DIFF)AREA %s LAYER \S+ ;" % number, text):
        kind, value, _, layer, _ = text.split()
        kind = kind[7:11]
        if kind == "GATE" and not pin["model"]:
            faults.append("pin %s: ANTENNAGATEAREA ahead of ANTENNAMODEL OXIDE1 (line %d)" % (name, count))
        pin[kind].append((float(value), layer))
    elif state == "pin" and known:
        if text.startswith("USE "):
            pin["use"] = text.split()[1]
        if text.startswith("ANTENNAMODEL "):
            pin["model"] = True
    elif state == "port" and re.fullmatch(r"LAYER \S+ ;", text):
        pin["layers"].add(text.split()[1])
    elif state == "port" and text == "END":
        state = "pin"
    elif state == "obs" and text == "END":
        state = "macro"
    elif not known:
        faults.append("line %d not understood in %s: %s" % (count, state, text[:60]))
if state != "top" or not pins:
    faults.append("the abstract ends inside %s, or holds no pin" % state)

signal = {}
for name, pin in sorted(pins.items()):
    if pin["use"] in ("POWER", "GROUND"):
        if pin["GATE"] or pin["DIFF"]:
            faults.append("supply pin %s has antenna data" % name)
        continue
    if len(pin["layers"]) != 1:
        faults.append("signal pin %s has shapes on %s, not on one layer" % (name, sorted(pin["layers"])))
        continue
    for kind in ("GATE", "DIFF"):
        if len(pin[kind]) != 1:
            faults.append("signal pin %s has %d ANTENNA%sAREA lines, not one" % (name, len(pin[kind]), kind))
        elif pin[kind][0][1] not in pin["layers"]:
            faults.append("signal pin %s gives its ANTENNA%sAREA on %s, not on its layer %s"
                          % (name, kind, pin[kind][0][1], min(pin["layers"])))
    if len(pin["GATE"]) == 1 and len(pin["DIFF"]) == 1:
        signal[name] = (pin["GATE"][0][0], pin["DIFF"][0][0])

# AREAS FROM THE NETLIST
tech = Tech()
tech.readLef(kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef")
tech.readLef(kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
tech.readLef(kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
tech.readLiberty(kit + "/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
tech.readLiberty(kit + "/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")
design = Design(tech)
design.readVerilog(views + "/spf.v")
design.link("spf")


# A cell pin that gives its area on several layers counts with its highest layer.
def highest(entries):
    if not entries:
        return 0.0
    return max(entries, key=lambda entry: entry[1].getNumber() if entry[1] else 1000)[0]


design_pins = set()
for bterm in design.getBlock().getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    design_pins.add(name)
    gate = diff = 0.0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += highest(mterm.getDefaultAntennaModel().getGateArea())
        diff += highest(mterm.getDiffArea())
    if name not in pins:
        faults.append("signal pin %s of spf.v is not in the abstract" % name)
    elif name in signal:
        for kind, written, expected in (("GATE", signal[name][0], gate), ("DIFF", signal[name][1], diff)):
            if abs(written - expected) > 5e-7:
                faults.append("signal pin %s: ANTENNA%sAREA %g, its net in spf.v gives %.6f"
                              % (name, kind, written, expected))
for name, pin in sorted(pins.items()):
    if pin["use"] not in ("POWER", "GROUND") and name not in design_pins:
        faults.append("pin %s of the abstract is not a signal port of spf.v" % name)

# AREAS AS ODB READS THE ABSTRACT
tech.readLef(views + "/spf.lef")
master = tech.getDB().findMaster("spf")
for mterm in master.getMTerms() if master else []:
    name = mterm.getName()
    if name not in signal:
        continue
    model = mterm.getDefaultAntennaModel() if mterm.hasDefaultAntennaModel() else None
    read = (highest(model.getGateArea()) if model else 0.0, highest(mterm.getDiffArea()))
    if any(abs(read[index] - signal[name][index]) > 5e-7 for index in (0, 1)):
        faults.append("signal pin %s: odb reads gate and diffusion area %g and %g from the abstract, not %g and %g"
                      % ((name,) + read + signal[name]))
if not master:
    faults.append("odb finds no macro spf in the abstract")

if faults:
    print("\n".join("  " + fault for fault in faults[:10]))
    more = ", and %d more" % (len(faults) - 1) if len(faults) > 1 else ""
    print("FAIL lef_antenna: %s%s" % (faults[0], more))
    sys.exit(1)
gates = sorted(value[0] for value in signal.values())
diffs = sorted(value[1] for value in signal.values())
print("PASS lef_antenna: %d signal pins, each with one gate area (%g to %g um2) and one diffusion area"
      " (%g to %g um2) on its layer, equal to its net in spf.v" % (len(signal), gates[0], gates[-1], diffs[0], diffs[-1]))
PYTHON
  session lef_antenna 600 '^$' openroad -python -exit -no_init -no_splash "$work/lef_antenna.py"
fi

# LIBERTY
# Each mode and corner is read in a session of its own. Every output's clock-to-output delay at
# 20 fF is written down, and the fast model's must be below the slow one's on every pin.
for mode in func shift; do
  for corner in slow fast; do
    case $mode,$corner in
      func,slow) file=spf_slow_1p08V_125C.lib ;;
      func,fast) file=spf_fast_1p32V_m40C.lib ;;
      shift,slow) file=spf_shift_slow_1p08V_125C.lib ;;
      shift,fast) file=spf_shift_fast_1p32V_m40C.lib ;;
    esac
    if present "liberty_${mode}_$corner" "$file"; then
      sta_session "liberty_${mode}_$corner" liberty '^$' MODE=$mode CORNER=$corner
    fi
  done
  slow=$work/clock_to_output.${mode}_slow
  fast=$work/clock_to_output.${mode}_fast
  if [ -s "$slow" ] && [ -s "$fast" ]; then
    slower=$(LC_ALL=C join "$slow" "$fast" | awk '$2 <= $3 { print $1 ", " $3 " ns fast against " $2 " ns slow" }' | head -n 1)
    if ! cmp -s <(cut -d " " -f 1 "$slow") <(cut -d " " -f 1 "$fast"); then
      fail "liberty_$mode" "the slow and fast models have clock-to-output arcs on different pins"
    elif [ -n "$slower" ]; then
      fail "liberty_$mode" "clock-to-output of the fast model is not below the slow one's on $slower"
    else
      echo "PASS liberty_$mode: clock-to-output of the fast model below the slow one's on $(wc -l < "$fast") outputs"
    fi
  else
    fail "liberty_$mode" "no clock-to-output figures of both corners to compare"
  fi
done

# SIGN-OFF FIGURES
# The worst setup and hold of each mode at the slow and fast corners come from the report of signoff
# run signoff/spf.toml on the same database, which make signoff writes to build/signoff/spf. Its own
# extraction must equal the hand-off SPEF but for the date line, so that both time the same wires.
# The typical corner has no hand-off SPEF and is not compared.
signoff_out=$(realpath -m "${SIGNOFF_OUT:-$root/build/signoff/spf}")
session signoff_figures 600 '^$' "$python" - "$signoff_out" "$views" "$work/signoff_figures" << 'PYTHON'
import json
import math
import sys

out, views, figures = sys.argv[1:]
corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
try:
    report = json.load(open(out + "/report.json"))
except (OSError, ValueError) as error:
    sys.exit("FAIL signoff_figures: no readable sign-off report in %s: %s" % (out, error))
if report.get("name") != "spf" or report.get("top") != "spf":
    sys.exit("FAIL signoff_figures: %s/report.json is of %s, not of signoff/spf.toml" % (out, report.get("name")))
rows = []
for mode in ("func", "shift"):
    for corner, name in corners.items():
        values = []
        for check in ("setup", "hold"):
            key = "%s_slack_%s_%s_ns" % (check, mode, name)
            value = report.get("figures", {}).get(key)
            if not isinstance(value, (int, float)) or not math.isfinite(value):
                sys.exit("FAIL signoff_figures: %s/report.json gives no figure %s (%r)" % (out, key, value))
            values.append(repr(float(value)))
        rows.append(" ".join([mode, corner] + values))


def body(path):
    with open(path, "rb") as file:
        for line in file:
            if not line.startswith(b"*DATE "):
                yield line


for corner, name in corners.items():
    own, theirs = views + "/spf_%s.spef" % name, out + "/parasitics/%s.spef" % name
    try:
        same = all(mine == other for mine, other in zip(body(own), body(theirs), strict=True))
    except ValueError:
        same = False
    except OSError as error:
        sys.exit("FAIL signoff_figures: %s" % error)
    if not same:
        sys.exit("FAIL signoff_figures: spf_%s.spef is not sign-off's extraction %s" % (name, theirs))
open(figures, "w").write("\n".join(rows) + "\n")
print("PASS signoff_figures: %d figures from %s/report.json (verdict %s), both SPEFs equal sign-off's but for the date"
      % (2 * len(rows), out, report.get("verdict")))
PYTHON

# NETLISTS, PARASITICS AND CONSTRAINTS
# Each mode is timed at each corner in a session of its own, since with both corners loaded the fast
# corner got the slow one's delays. Netlist, SPEF and timer settings are sign-off's, so paths inside
# the block agree to its six decimals. Port budgets, however, count from the one register that the
# hand-off SDC names for both corners, where sign-off takes the register nearest the mean arrival at
# each corner. On the layout of revision 1 their arrivals differed by up to 0.73 ps, so the worst
# slacks, and each endpoint's slack in sign-off's timing facts (timing/MODE/CORNER/sta.tsv), must
# agree within 0.005 ns. That is far below the 1.2 to 2.2 ns by which an ideal SRAM clock latency
# moves the SRAM paths.
for mode in func shift; do
  for corner in slow fast; do
    case $corner in
      slow) name=slow_1p08V_125C ;;
      fast) name=fast_1p32V_m40C ;;
    esac
    read -r setup hold < <(awk -v mode=$mode -v corner=$corner '$1 == mode && $2 == corner { print $3, $4 }' \
      "$work/signoff_figures" 2> /dev/null)
    if present "netlist_${mode}_$corner" spf.v "spf_$name.spef" "spf_$mode.sdc"; then
      sta_session "netlist_${mode}_$corner" netlist '^$' MODE=$mode CORNER=$corner \
        SIGNOFF_SETUP="${setup:-}" SIGNOFF_HOLD="${hold:-}" SIGNOFF_FACTS="$signoff_out/timing/$mode/$name/sta.tsv" \
        TOLERANCE=0.005
    fi
  done
done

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
  for other in lef liberty_func_slow liberty_func_fast liberty_shift_slow liberty_shift_fast; do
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
