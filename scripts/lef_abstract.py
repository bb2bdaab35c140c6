#!/usr/bin/env python3
"""Completes OpenROAD's LEF abstract with antenna values and the block's obstructions.

usage: lef_abstract.py ABSTRACT PORTS TECH_LEF CELL_LEF... -o OUT
"""

import argparse
import re
import sys

# Clearance of the TopMetal1 obstruction from the supply pins, narrower than
# a chip wire with its spacing on both sides.
TOPMETAL1_CLEARANCE = 3.0
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def lef_blocks(text, keyword):
    """Yields (name, body) for every 'KEYWORD name ... END name' block."""
    for match in re.finditer(rf"^\s*{keyword}\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        yield match.group(1), match.group(2)


def read_tech(path):
    """Layer kinds in stack order, and the plain spacing of each routing layer."""
    text = re.sub(r"#.*", "", open(path).read())
    kinds, spacing = {}, {}
    for name, body in lef_blocks(text, "LAYER"):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind:
            continue
        kinds[name] = kind.group(1)
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
        if plain or table:
            spacing[name] = float((plain or table).group(1))
    return kinds, spacing


def read_cell_antennas(paths):
    """{(macro, pin): (gate area, diff area)} from the cells' LEF, largest entry of each."""
    found = {}
    for path in paths:
        text = re.sub(r"#.*", "", open(path).read())
        for macro, body in lef_blocks(text, "MACRO"):
            for pin, pin_body in lef_blocks(body, "PIN"):
                gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.eE+-]+)", pin_body)]
                diff = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.eE+-]+)", pin_body)]
                found[(macro, pin)] = (max(gate, default=0.0), max(diff, default=0.0))
    return found


def read_ports(path):
    ports, units = {}, None
    port = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "port":
            port = ports.setdefault(words[1], {"direction": words[2], "pins": [], "rects": {}})
        elif words[0] == "pin":
            port["pins"].append((words[1], words[2], words[3]))
        elif words[0] == "rect":
            port["rects"].setdefault(words[1], []).append(tuple(int(value) for value in words[2:6]))
    if units is None or not ports:
        sys.exit(f"lef_abstract: {path} holds no ports")
    return ports, units


def union_area(rects):
    """Area covered by a set of (x0, y0, x1, y1) rectangles."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


def subtract(outline, holes):
    """The outline less the holes, as rectangles: slabs between hole edges, merged upwards."""
    x0, y0, x1, y1 = outline
    ys = sorted({y0, y1} | {min(max(y, y0), y1) for hole in holes for y in (hole[1], hole[3])})
    slabs = []
    for low, high in zip(ys, ys[1:]):
        cuts = sorted((max(hole[0], x0), min(hole[2], x1)) for hole in holes
                      if hole[1] <= low and hole[3] >= high and hole[0] < x1 and hole[2] > x0)
        free, left = [], x0
        for start, end in cuts:
            if start > left:
                free.append((left, start))
            left = max(left, end)
        if left < x1:
            free.append((left, x1))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == low:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, free])
    return [(left, low, right, high) for low, high, free in slabs for left, right in free]


def micron(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("ports")
    parser.add_argument("tech")
    parser.add_argument("cells", nargs="+")
    parser.add_argument("-o", "--out", required=True)
    options = parser.parse_args()

    kinds, spacing = read_tech(options.tech)
    antennas = read_cell_antennas(options.cells)
    ports, units = read_ports(options.ports)
    text = open(options.abstract).read()

    # Antenna values of each signal pin
    missing = []
    for name, port in ports.items():
        gate = diff = 0.0
        for master, pin, direction in port["pins"]:
            if (master, pin) not in antennas:
                missing.append(f"{master}/{pin}")
                continue
            pin_gate, pin_diff = antennas[(master, pin)]
            gate += pin_gate if direction == "INPUT" else 0.0
            diff += pin_diff
        lines = []
        for layer, rects in sorted(port["rects"].items(), key=lambda item: list(kinds).index(item[0])):
            keyword = "ANTENNAPARTIALCUTAREA" if kinds.get(layer) == "CUT" else "ANTENNAPARTIALMETALAREA"
            lines.append(f"    {keyword} {union_area(rects) / units ** 2:.4f} LAYER {layer} ;")
        if diff > 0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
        if gate > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        pattern = rf"(^\s*PIN\s+{re.escape(name)}\s*\n(?:(?!\s*PORT).*\n)*?\s*USE\s+SIGNAL\s*;\s*\n)"
        text, count = re.subn(pattern, lambda match: match.group(1) + "\n".join(lines) + "\n", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"lef_abstract: no signal PIN {name} in {options.abstract}")
    if missing:
        sys.exit(f"lef_abstract: no antenna data for {len(missing)} cell pins, first {missing[0]}")

    # Obstructions
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    outline = (0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    pins = {}
    for name, body in lef_blocks(text, "PIN"):
        supply = re.search(r"USE\s+(POWER|GROUND)", body) is not None
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT\s+([\d.\s-]+);", rects):
                box = tuple(round(float(value) * units) for value in rect.split())
                pins.setdefault(layer, []).append((box, supply))
    blocks = []
    for layer in OBSTRUCTED:
        holes = []
        for (x0, y0, x1, y1), supply in pins.get(layer, []):
            clearance = round((TOPMETAL1_CLEARANCE if supply else spacing[layer]) * units)
            holes.append((x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance))
        rects = subtract(outline, holes)
        blocks.append(f"    LAYER {layer} ;")
        blocks += [f"      RECT {' '.join(micron(value, units) for value in rect)} ;" for rect in rects]
    text, count = re.subn(r"^\s*OBS\s*\n.*?^\s*END\s*\n", "  OBS\n" + "\n".join(blocks) + "\n  END\n", text,
                          count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"lef_abstract: no OBS section in {options.abstract}")

    open(options.out, "w").write(text)
    print(f"lef_abstract: {len(ports)} signal pins with antenna values, obstructions on "
          f"{', '.join(OBSTRUCTED)}, in {options.out}")


if __name__ == "__main__":
    main()
