#!/usr/bin/env python3
import collections
import math
import os
import re
import subprocess
import sys
from xml.etree import ElementTree

RULE_LIMIT = 200.0
NOTE_LIMIT = 220.0
SHOWN = 40
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio property of each Ant.b step, as the kit's deck names it
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
EXPECTED = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
            + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])


def fail(text):
    print(f"REJECT: {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: antenna_report.py REPORT TABLE")
report, table = sys.argv[1:3]
if not os.path.isfile(report) or os.path.getsize(report) == 0:
    fail(f"no report {report}")
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"report {report} can't be parsed: {error}")
if root.tag != "report-database":
    fail(f"{report} is not a report database")
top = (root.findtext("top-cell") or "").strip()


def clean(text):
    return (text or "").strip().strip("'")


# CATEGORIES
# Every category of the deck must be in the report, since the report is also written when the
# deck stops early.
categories = {}
for category in root.iter("category"):
    name = clean(category.findtext("name"))
    if name:
        categories[name] = (category.findtext("description") or "").strip()
missing = [name for name in EXPECTED if name not in categories]
if missing:
    fail(f"{len(missing)} categories missing from the report, such as {missing[0]}")
for metal in METALS:
    description = categories[f"Ant.b_{metal}"]
    match = re.search(r"=\s*([0-9.]+)\.?$", description)
    if not match or float(match.group(1).rstrip(".")) != RULE_LIMIT:
        fail(f"Ant.b_{metal} limit can't be read as {RULE_LIMIT:g} from '{description}'")

# CELL PLACEMENTS
# An item of a deep run can lie in a child cell. The report gives one placement of each cell
# variant, which takes the item's location to the top cell.
placements = {}
for cell in root.iter("cell"):
    name = clean(cell.findtext("name"))
    variant = clean(cell.findtext("variant"))
    key = f"{name}:{variant}" if variant else name
    reference = cell.find("references/ref")
    if reference is not None:
        placements[key] = (clean(reference.findtext("parent")), clean(reference.findtext("trans")))


def transform(x, y, trans):
    """Applies a report transformation such as 'r90 *1 100,50' or 'm45 *1 0,0' to a point."""
    match = re.match(r"([rm])(-?[0-9.]+)\s+\*(-?[0-9.]+)\s+(-?[0-9.e+-]+),(-?[0-9.e+-]+)$",
                     trans.strip())
    if not match:
        return None
    kind, angle, scale, dx, dy = match.groups()
    angle = math.radians(float(angle))
    if kind == "m":
        # Mirror at the axis through the origin at the given angle
        x, y = (x * math.cos(2 * angle) + y * math.sin(2 * angle),
                x * math.sin(2 * angle) - y * math.cos(2 * angle))
    else:
        x, y = x * math.cos(angle) - y * math.sin(angle), x * math.sin(angle) + y * math.cos(angle)
    return x * float(scale) + float(dx), y * float(scale) + float(dy)


def to_top(cell, x, y):
    seen = set()
    while cell and cell != top and cell in placements and cell not in seen:
        seen.add(cell)
        parent, trans = placements[cell]
        point = transform(x, y, trans)
        if point is None:
            return None
        x, y = point
        cell = parent
    return (x, y) if cell == top else None


# ITEMS
number = r"-?[0-9.]+(?:e[-+]?[0-9]+)?"
items = []
for item in root.iter("item"):
    category = clean(item.findtext("category"))
    cell = clean(item.findtext("cell"))
    values = {}
    center = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = re.match(r"\[#?([^\]]+)\]\s*\w+:\s*(\S+)$", text)
        if match:
            values[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(polygon|box|edge|edge-pair|path|text):\s*(.*)$", text)
        if match and center is None:
            points = [(float(x), float(y)) for x, y in re.findall(rf"({number}),({number})", match.group(2))]
            if points:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                center = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    location = to_top(cell, *center) if center else None

    # Acceptance
    ratio = None
    step = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
    if category not in categories:
        verdict, reason = "FAIL", "category not in the report's list"
    elif step in RATIO:
        try:
            ratio = float(values[RATIO[step]])
        except (KeyError, ValueError):
            verdict, reason = "FAIL", f"ratio {RATIO[step]} can't be read"
        else:
            if ratio <= NOTE_LIMIT:
                verdict, reason = "NOTE", f"above {RULE_LIMIT:g}, inside {NOTE_LIMIT:g}"
            else:
                verdict, reason = "FAIL", f"above {NOTE_LIMIT:g}"
    else:
        verdict, reason = "FAIL", "every item of this category fails"
    items.append({"category": category, "verdict": verdict, "reason": reason, "ratio": ratio,
                  "cell": cell, "center": center, "location": location, "instance": "", "master": ""})

# INSTANCES
# With ODB set, openroad names the instance whose box holds each item.
odb = os.environ.get("ODB", "")
if odb and items:
    if not os.path.isfile(odb):
        fail(f"no database {odb}")
    folder = os.path.dirname(os.path.abspath(table))
    points = os.path.join(folder, "antenna_points.txt")
    found = os.path.join(folder, "antenna_instances.txt")
    with open(points, "w") as file:
        for index, item in enumerate(items):
            if item["location"]:
                file.write("%d %.4f %.4f\n" % (index, *item["location"]))
    if os.path.exists(found):
        os.remove(found)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_locate.tcl")
    environment = dict(os.environ, ODB=odb, POINTS=points, OUT=found)
    try:
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not place the items in {odb}: {error}")
    if run.returncode != 0 or not os.path.isfile(found):
        tail = run.stdout.strip().splitlines()[-1:] or [""]
        fail(f"openroad could not place the items in {odb}, exit {run.returncode}: {tail[0]}")
    for line in open(found):
        words = line.split()
        if len(words) == 3:
            items[int(words[0])]["instance"] = words[1]
            items[int(words[0])]["master"] = words[2]

# TABLE
with open(table, "w") as file:
    file.write("category\tverdict\tratio\tx_um\ty_um\tcell\tinstance\tmaster\treason\n")
    for item in items:
        x, y = item["location"] or ("", "")
        ratio = "" if item["ratio"] is None else "%.2f" % item["ratio"]
        location = ("%.3f\t%.3f" % (x, y)) if item["location"] else "\t"
        file.write(f"{item['category']}\t{item['verdict']}\t{ratio}\t{location}\t{item['cell']}\t"
                   f"{item['instance'] or '-'}\t{item['master'] or '-'}\t{item['reason']}\n")


def line(item):
    ratio = "" if item["ratio"] is None else " ratio %.2f" % item["ratio"]
    if item["location"]:
        place = " at %.3f %.3f um" % item["location"]
    elif item["center"]:
        place = " at %.3f %.3f um of cell %s" % (*item["center"], item["cell"])
    else:
        place = " without a location"
    if item["location"] and item["cell"] != top:
        place += f" (in cell {item['cell']}, one of its placements)"
    instance = f" in {item['instance']} ({item['master']})" if item["instance"] else ""
    return f"{item['verdict']} {item['category']}{ratio}{place}{instance}, {item['reason']}"


# Every note is shown. Failures are cut at SHOWN lines, and the table holds them all.
failed = [item for item in items if item["verdict"] == "FAIL"]
notes = [item for item in items if item["verdict"] == "NOTE"]
for item in failed[:SHOWN]:
    print(line(item))
if len(failed) > SHOWN:
    print(f"... {len(failed) - SHOWN} more failed items in {table}")
for item in notes:
    print(line(item))

# SUMMARY
counts = collections.OrderedDict()
for item in items:
    entry = counts.setdefault(item["category"], {"FAIL": 0, "NOTE": 0, "largest": None})
    entry[item["verdict"]] += 1
    if item["ratio"] is not None:
        entry["largest"] = max(entry["largest"] or 0.0, item["ratio"])
print("%-18s %6s %6s %10s" % ("category", "fail", "note", "largest"))
for category, entry in counts.items():
    largest = "-" if entry["largest"] is None else "%.2f" % entry["largest"]
    print("%-18s %6d %6d %10s" % (category, entry["FAIL"], entry["NOTE"], largest))
print(f"antenna_report: {len(items)} items in {len(counts)} of {len(categories)} categories, "
      f"table in {table}")

if failed:
    names = sorted({item["category"] for item in failed})
    fail(f"{len(failed)} items fail in {', '.join(names)}, {len(notes)} notes")
print(f"ACCEPT: no item above the cumulative ratio of {NOTE_LIMIT:g}, {len(notes)} notes")
