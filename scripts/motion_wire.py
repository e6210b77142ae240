# Routed wire of the motion ECO against its start database, for the run record.
# Run by `make motion-wire` as: openroad -python -exit -no_init -no_splash scripts/motion_wire.py
# with BASE (release 1.2's final database) and ODB (the motion variant's final database).
# It prints the wire of nets in both, of the new nets by kind, the new registers' output nets with and
# without their scan data loads (half-perimeter), and the longest new nets. It fails when a database
# cannot be read or holds no routed wire.
import collections
import os
import sys

import odb


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"MOTION WIRE FAIL: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"MOTION WIRE FAIL: no block in {path}")
    return chip.getBlock()


def length(net):
    wire = net.getWire()
    return 0 if wire is None else wire.getLength()


def point(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return x, y


def half_perimeter(points):
    if len(points) < 2:
        return 0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def kind(net):
    name = net.getName()
    loads = [it for it in net.getITerms() if not it.isOutputSignal()]
    pins = collections.Counter(it.getMTerm().getName() for it in loads)
    drivers = [it for it in net.getITerms() if it.isOutputSignal()]
    master = drivers[0].getInst().getMaster().getName() if drivers else ""
    if "scan_enable" in name:
        return "scan enable"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if net.getSigType() == "CLOCK" or "CLK" in pins:
        return "clock"
    if name.startswith("motion_input"):
        return "input buffer"
    if list(pins) == ["SCD"]:
        return "scan data only"
    return "logic"


base = load(os.environ["BASE"])
motion = load(os.environ["ODB"])
dbu = motion.getDbUnitsPerMicron()
base_lengths = {net.getName(): length(net) for net in base.getNets()}
base_total = sum(base_lengths.values())
if base_total == 0:
    sys.exit("MOTION WIRE FAIL: the start database holds no routed wire")

total = 0
changed_count = 0
changed = 0
new = collections.defaultdict(lambda: [0, 0])
longest = []
for net in motion.getNets():
    value = length(net)
    total += value
    name = net.getName()
    if name in base_lengths:
        if value != base_lengths[name]:
            changed_count += 1
            changed += value - base_lengths[name]
        continue
    group = new[kind(net)]
    group[0] += 1
    group[1] += value
    longest.append((value, name, kind(net)))
if total == 0:
    sys.exit("MOTION WIRE FAIL: the motion database holds no routed wire")
removed = [name for name in base_lengths if motion.findNet(name) is None]

print(f"start: {len(base_lengths)} nets, {base_total / dbu:.0f} um")
print(f"motion: {len(motion.getNets())} nets, {total / dbu:.0f} um, {(total - base_total) / dbu:+.0f} um")
print(f"nets of the start with other wires: {changed_count}, {changed / dbu:+.0f} um; removed: {len(removed)}")
count = sum(group[0] for group in new.values())
print(f"new nets: {count}, {sum(group[1] for group in new.values()) / dbu:.0f} um")
for name, (nets, value) in sorted(new.items()):
    print(f"  {name:15s} {nets:5d} nets {value / dbu:9.0f} um")

# The new registers' output nets: half-perimeter with and without the next scan flop's SCD.
with_scan = without_scan = routed = registers = 0
hops = []
for inst in motion.getInsts():
    if not inst.getName().startswith("u_motion.") or not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    output = inst.findITerm("Q")
    net = output.getNet()
    if net is None:
        continue
    registers += 1
    driver = [point(output)]
    scan = []
    logic = []
    for iterm in net.getITerms():
        if iterm.getInst() == inst:
            continue
        (scan if iterm.getMTerm().getName() == "SCD" else logic).append(point(iterm))
    full = half_perimeter(driver + logic + scan)
    bare = half_perimeter(driver + logic)
    with_scan += full
    without_scan += bare
    routed += length(net)
    hops.append((full - bare, inst.getName(), length(net)))
if registers == 0:
    sys.exit("MOTION WIRE FAIL: no register of u_motion in the motion database")
print(f"u_motion registers: {registers}; output nets routed {routed / dbu:.0f} um, half-perimeter "
      f"{with_scan / dbu:.0f} um with the scan data loads and {without_scan / dbu:.0f} um without")
hops.sort(reverse=True)
for extra, name, value in hops[:5]:
    print(f"  {name}: scan data load adds {extra / dbu:.0f} um of half-perimeter, net routed {value / dbu:.0f} um")
longest.sort(reverse=True)
print("longest new nets:")
for value, name, group in longest[:10]:
    print(f"  {value / dbu:7.0f} um {name} ({group})")
print("MOTION WIRE DONE")
