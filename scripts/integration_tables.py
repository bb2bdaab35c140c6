#!/usr/bin/env python3
"""Pin, clock and port timing tables of the integration notes, from the figure scripts' output.

usage: integration_tables.py VIEW_DIR SCAN_CHAINS
Reads pins_raw.txt, port_timing_slow.txt, port_timing_fast.txt and the two
Liberty models, and writes pins.txt, clock.txt, port_timing.txt and
chains.txt there.
"""

import bisect
import os
import re
import subprocess
import sys
import time

TOP = "kaweah_rbn"
CORNERS = ["slow", "fast"]

# Interfaces, in the order of the integration notes
GROUPS = [
    ("vf_data", "View-fetch data"), ("vf_valid", "View-fetch valid"), ("vf_tag", "View-fetch tag"),
    ("rst_n", "Reset"), ("clk", "Clock"), ("scan_en", "Scan enable"), ("scan_in", "Scan in"),
    ("bp_sample", "Plane samples"), ("bp_valid", "Sample valid"), ("bp_first", "First sample"),
    ("scan_out", "Scan out"), ("st_error", "Error flags"), ("st_ring_count", "Ring count"),
    ("VDD", "Supply"), ("VSS", "Ground"),
]


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def label(group, names):
    bits = [bit(name) for name in names if bit(name) is not None]
    return f"``{group}[{max(bits)}:{min(bits)}]``" if bits else f"``{group}``"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def source_line(view_dir, database):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True).stdout.strip()
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(database))) if os.path.exists(database) else "missing"
    return f"Database {database} (written {stamp}), scripts at commit {commit or 'unknown'}" + \
        (" with local changes" if dirty else "")


def read_lines(path):
    if not os.path.isfile(path):
        sys.exit(f"integration_tables: {path} missing; run the figure scripts first")
    return [line.split() for line in open(path) if line.strip()]


# Pins
def pin_table(view_dir):
    lines = read_lines(os.path.join(view_dir, "pins_raw.txt"))
    database = next(words[1] for words in lines if words[0] == "database")
    pins = {}
    for words in lines:
        if words[0] == "pin":
            name, direction, _, side, layer = words[1:6]
            x0, y0, x1, y1 = map(float, words[6:10])
            pins.setdefault(base(name), []).append((name, direction, side, layer, x0, y0, x1, y1))
    rows, supplies = [], []
    for group, _ in GROUPS:
        shapes = pins.pop(group, [])
        if not shapes:
            continue
        names = sorted({shape[0] for shape in shapes}, key=lambda name: bit(name) or 0)
        sides = sorted({shape[2] for shape in shapes})
        layers = sorted({shape[3] for shape in shapes})
        if group in ("VDD", "VSS"):
            xs = sorted(shape[4] for shape in shapes)
            step = (xs[-1] - xs[0]) / (len(xs) - 1) if len(xs) > 1 else 0
            supplies.append([group, "/".join(layers), str(len(xs)), f"{shapes[0][6] - shapes[0][4]:.2f}",
                             f"x = {xs[0]:,.2f} to {xs[-1]:,.2f}, every {step:.2f}",
                             f"y = {min(shape[5] for shape in shapes):,.2f} to {max(shape[7] for shape in shapes):,.2f}"])
            continue
        along = [(shape[5] + shape[7]) / 2 if shape[2] in ("west", "east") else (shape[4] + shape[6]) / 2
                 for shape in shapes]
        axis = "y" if shapes[0][2] in ("west", "east") else "x"
        if len(along) == 1:
            position = f"{axis} = {along[0]:.2f}"
        else:
            steps = sorted({round(b - a, 2) for a, b in zip(sorted(along), sorted(along)[1:])})
            pitch = f", pitch {steps[0]:.2f}" if len(steps) == 1 else f", pitch {steps[0]:.2f} to {steps[-1]:.2f}"
            position = f"{axis} = {min(along):.2f} to {max(along):.2f}{pitch}"
        rows.append([label(group, names), shapes[0][1].lower(), "/".join(sides), "/".join(layers), position])
    for group, shapes in pins.items():
        rows.append([label(group, [shape[0] for shape in shapes]), shapes[0][1].lower(), "?", "?", "not in the table's list"])
    die = next(words[1:3] for words in lines if words[0] == "die")
    return [source_line(view_dir, database), f"Die {float(die[0]):,.2f} x {float(die[1]):,.2f} um", ""] \
        + table(["Port", "Direction", "Side", "Layer", "Position (um)"], rows) \
        + [""] + table(["Rail", "Layer", "Straps", "Width", "West edges (um)", "Extent (um)"], supplies)


# Liberty models
def liberty_pins(path):
    if not os.path.isfile(path):
        sys.exit(f"integration_tables: {path} missing; make views first")
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[match.end():position]
        arcs = {}
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1)).group(1)
            tables = {}
            for table_match in re.finditer(r"(\w+)\s*\(\s*\w+\s*\)\s*\{\s*(?:index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*)?"
                                           r"values\s*\(\s*\"([^\"]+)\"", timing.group(1)):
                index = [float(value) for value in table_match.group(2).split(",")] if table_match.group(2) else None
                tables[table_match.group(1)] = (index, [float(value) for value in table_match.group(3).split(",")])
            arcs[kind] = tables
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)", body, re.M)
        arcs["capacitance"] = float(capacitance.group(1)) if capacitance else None
        pins[match.group(1)] = arcs
    return pins


def lookup(table_value, load):
    index, values = table_value
    if index is None:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def read_timing(view_dir, corner):
    lines = read_lines(os.path.join(view_dir, f"port_timing_{corner}.txt"))
    figures = {"database": next(words[1] for words in lines if words[0] == "database"), "inputs": {}, "outputs": {},
               "registers": [], "untimed": []}
    for words in lines:
        if words[0] == "input":
            figures["inputs"].setdefault(words[2], {})[words[1]] = tuple(map(float, words[3:5]))
        elif words[0] == "output":
            figures["outputs"].setdefault(words[2], {})[words[1]] = tuple(map(float, words[3:6]))
        elif words[0] == "register":
            figures["registers"].append((words[1], words[2], float(words[3]), float(words[4])))
        elif words[0] == "untimed":
            figures["untimed"].append(words[2])
    return figures


def ns(value):
    return f"{value:.3f}"


def port_tables(view_dir, figures, models):
    inputs, outputs = [], []
    margins = {corner: {"setup": 0.0, "hold": 0.0, "latest": 0.0, "earliest": 0.0} for corner in CORNERS}
    for group, _ in GROUPS:
        for corner in CORNERS:
            block = figures[corner]
            model = models[corner]
            names = [name for name in block["inputs"] if base(name) == group]
            if names and group != "clk":
                setup_model = max(max(model[name]["setup_rising"][edge][1][0] for edge in ("rise_constraint", "fall_constraint"))
                                  for name in names)
                hold_model = max(max(model[name]["hold_rising"][edge][1][0] for edge in ("rise_constraint", "fall_constraint"))
                                 for name in names)
                margins[corner]["setup"] = max(margins[corner]["setup"],
                                               max(block["inputs"][name]["derated"][0] for name in names) - setup_model)
                margins[corner]["hold"] = max(margins[corner]["hold"],
                                              max(block["inputs"][name]["derated"][1] for name in names) - hold_model)
                inputs.append([label(group, names), corner, ns(setup_model),
                               ns(max(block["inputs"][name]["nominal"][0] for name in names)),
                               ns(max(block["inputs"][name]["derated"][0] for name in names)), ns(hold_model),
                               ns(max(block["inputs"][name]["nominal"][1] for name in names)),
                               ns(max(block["inputs"][name]["derated"][1] for name in names))])
            names = [name for name in block["outputs"] if base(name) == group]
            if names:
                delays = [lookup(model[name]["rising_edge"][edge], block["outputs"][name]["nominal"][2])
                          for name in names for edge in ("cell_rise", "cell_fall")]
                loads = sorted({block["outputs"][name]["nominal"][2] for name in names})
                margins[corner]["latest"] = max(margins[corner]["latest"],
                                                max(block["outputs"][name]["derated"][0] for name in names) - max(delays))
                margins[corner]["earliest"] = max(margins[corner]["earliest"],
                                                  min(delays) - min(block["outputs"][name]["derated"][1] for name in names))
                outputs.append([label(group, names), corner, "/".join(f"{1000 * load:.0f}" for load in loads),
                                ns(max(delays)), ns(min(delays)),
                                ns(max(block["outputs"][name]["nominal"][0] for name in names)),
                                ns(min(block["outputs"][name]["nominal"][1] for name in names)),
                                ns(max(block["outputs"][name]["derated"][0] for name in names)),
                                ns(min(block["outputs"][name]["derated"][1] for name in names))])
    lines = [source_line(view_dir, figures["slow"]["database"]), ""]
    lines += ["Inputs, ns at the clk pin (worst port of each interface)", ""]
    lines += table(["Ports", "Corner", "Setup model", "Setup block", "Setup derated", "Hold model", "Hold block",
                    "Hold derated"], inputs)
    lines += ["", "Outputs, ns from the clk pin at the SDC load (fF)", ""]
    lines += table(["Ports", "Corner", "Load", "Model max", "Model min", "Block max", "Block min", "Derated max",
                    "Derated min"], outputs)
    lines += ["", "Derated block beyond the model, ns (worst interface)", ""]
    lines += table(["Corner", "Input setup", "Input hold", "Output latest", "Output earliest"],
                   [[corner] + [ns(margins[corner][kind]) for kind in ("setup", "hold", "latest", "earliest")]
                    for corner in CORNERS])
    untimed = sorted(set(figures["slow"]["untimed"] + figures["fast"]["untimed"]))
    if untimed:
        lines += ["", f"Untimed ports: {' '.join(untimed)}"]
    return lines


def clock_table(view_dir, figures, models):
    rows = []
    sets = [("All registers and macros", lambda port: True),
            ("West input registers", lambda port: base(port) in ("vf_data", "vf_valid", "vf_tag", "rst_n", "scan_in")),
            ("East output registers", lambda port: base(port) in ("bp_sample", "bp_valid", "bp_first", "scan_out")),
            ("North output registers", lambda port: base(port) in ("st_error", "st_ring_count"))]
    for corner in CORNERS:
        registers = figures[corner]["registers"]
        for name, test in sets:
            chosen = [(early, late) for _, port, early, late in registers if test(port)]
            if not chosen:
                continue
            middles = [(early + late) / 2 for early, late in chosen]
            rows.append([name, corner, str(len(chosen)), ns(min(early for early, _ in chosen)),
                         ns(max(late for _, late in chosen)), ns(sum(middles) / len(middles)),
                         ns(max(middles) - min(middles))])
        clock = models[corner]["clk"]
        rows.append(["Model's clock tree arcs", corner, "", ns(min(clock["min_clock_tree_path"][edge][1][0]
                                                                   for edge in ("cell_rise", "cell_fall"))),
                     ns(max(clock["max_clock_tree_path"][edge][1][0] for edge in ("cell_rise", "cell_fall"))), "", ""])
    lines = [source_line(view_dir, figures["slow"]["database"]), ""]
    lines += table(["Registers", "Corner", "Count", "Earliest", "Latest", "Mean", "Skew"], rows)
    lines += ["", "clk pin capacitance in the models: " + ", ".join(
        f"{1000 * models[corner]['clk']['capacitance']:.0f} fF at {corner}" for corner in CORNERS)]
    return lines


def chain_table(view_dir, chain_file):
    chains = {}
    for words in read_lines(chain_file):
        chains.setdefault(int(words[0]), []).append(words[2])
    rows = [[str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", str(len(flops))]
            for chain, flops in sorted(chains.items())]
    rows.append(["All", "", "", str(sum(len(flops) for flops in chains.values()))])
    return [f"Chains {chain_file}", ""] + table(["Chain", "Input", "Output", "Flops"], rows)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    view_dir = sys.argv[1]
    outputs = {"pins.txt": pin_table(view_dir)}
    figures = {corner: read_timing(view_dir, corner) for corner in CORNERS}
    models = {corner: liberty_pins(os.path.join(view_dir, f"{TOP}_{corner}.lib")) for corner in CORNERS}
    outputs["port_timing.txt"] = port_tables(view_dir, figures, models)
    outputs["clock.txt"] = clock_table(view_dir, figures, models)
    outputs["chains.txt"] = chain_table(view_dir, sys.argv[2])
    for name, lines in outputs.items():
        open(os.path.join(view_dir, name), "w").write("\n".join(lines) + "\n")
        print(f"== {name}")
        print("\n".join(lines))


if __name__ == "__main__":
    main()
