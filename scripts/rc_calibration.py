#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extracted SPEF over the routed DEF.

usage: rc_calibration.py DESIGN.def DESIGN.spef
Prints ohm/um and fF/um per routing layer, fitted by least squares over every routed signal net, next
to the platform's estimates, and the cut count per via layer.
"""
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIA_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0}


def routed_lengths(def_path):
    """{net: ([um per layer], {via layer: cuts})} from the DEF's NETS section."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", text[text.index("\nVIAS"):text.index("END VIAS")], re.S | re.M):
        layers = re.search(r"LAYERS \S+ (\S+) \S+", body)
        rows = re.search(r"ROWCOL (\d+) (\d+)", body)
        vias[name] = (layers.group(1), int(rows.group(1)) * int(rows.group(2)) if rows else 1)
    section = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0]
        if "+ USE SIGNAL" not in block and "+ USE CLOCK" not in block:
            continue
        lengths = [0.0] * len(LAYERS)
        cuts = {}
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    end = tokens.index(")", index)
                    points.append(tokens[index + 1:end])
                    index = end + 1
                elif tokens[index] == "RECT":
                    break
                else:
                    via = tokens[index]
                    generated = re.match(r"[Vv]ia(\d)", via)
                    if via in vias:
                        cut, count = vias[via]
                        cuts[cut] = cuts.get(cut, 0) + count
                    elif generated:
                        cut = "Via" + generated.group(1)
                        cuts[cut] = cuts.get(cut, 0) + 1
                    elif via not in ("MASK", "VIRTUAL", "STYLE", "TAPER", "SHAPE", ";", "+") and not via.isdigit():
                        sys.exit(f"unknown routing word {via} in net {name}")
                    index += 1
            if layer not in LAYERS:
                continue
            previous = None
            for point in points:
                x, y = point[0], point[1]
                if previous is not None:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    lengths[LAYERS.index(layer)] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                else:
                    x, y = float(x), float(y)
                previous = (x, y)
        nets[name.replace("\\", "")] = (lengths, cuts)
    return nets


def extracted(spef_path):
    """{net: (total capacitance fF, total resistance ohm)} from the SPEF."""
    names = {}
    found = {}
    net = None
    section = None
    cap_unit = 1.0
    for line in open(spef_path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            cap_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif section == "names" and line.startswith("*") and " " in line and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
            key, value = line.split(None, 1)
            names[key] = value.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            section = "net"
            _, key, total = line.split()
            net = names.get(key, key)
            found[net] = [float(total) * cap_unit, 0.0]
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = "net"
        elif section == "res" and line.strip() and line[0].isdigit():
            found[net][1] += float(line.split()[3])
    return found


def main():
    nets = routed_lengths(sys.argv[1])
    parasitics = extracted(sys.argv[2])
    rows_c, rows_r, caps, ohms = [], [], [], []
    for name, (lengths, cuts) in nets.items():
        if name not in parasitics or sum(lengths) < 5.0:
            continue
        cap, res = parasitics[name]
        rows_c.append(lengths)
        caps.append(cap)
        rows_r.append(lengths)
        ohms.append(res - sum(VIA_OHMS.get(layer, 0.0) * count for layer, count in cuts.items()))
    if len(caps) < 1000:
        sys.exit(f"only {len(caps)} nets matched between the DEF and the SPEF")
    c_fit = numpy.linalg.lstsq(numpy.array(rows_c), numpy.array(caps), rcond=None)[0]
    r_fit = numpy.linalg.lstsq(numpy.array(rows_r), numpy.array(ohms), rcond=None)[0]
    totals = numpy.array(rows_c).sum(axis=0)
    print(f"{len(caps)} nets fitted")
    print("layer    routed um    ohm/um   fF/um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {totals[index]:11.0f} {r_fit[index]:9.4f} {c_fit[index]:7.4f}")


if __name__ == "__main__":
    main()
