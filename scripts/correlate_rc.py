#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of a routed DEF against its SPEF.

Usage: correlate_rc.py ROUTED.def EXTRACTED.spef [--min-length UM]
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def via_layer(name):
    match = re.match(r"(Via[1-4]|TopVia1|TopVia2)", name, re.IGNORECASE)
    if not match:
        return None
    for cut in CUTS:
        if cut.lower() == match.group(1).lower():
            return cut
    return None


def read_def(path):
    """Routed length per layer (um) and via count per cut layer of each net."""
    nets = {}
    units = 1000.0
    with open(path) as handle:
        text = handle.read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units_match:
        units = float(units_match.group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    # Via names defined in the DEF take the cut layer of their own layers
    def_vias = {}
    vias_start = text.find("\nVIAS ")
    if vias_start >= 0:
        vias_end = text.index("\nEND VIAS", vias_start)
        for block in text[vias_start:vias_end].split(";"):
            name_match = re.search(r"-\s+(\S+)", block)
            cut_match = re.search(r"\+ LAYERS \S+ (\S+) \S+", block)
            if name_match and cut_match:
                def_vias[name_match.group(1)] = cut_match.group(1)
    for statement in text[start:end].split(";")[1:]:
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        layer = None
        last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", index)
                x_text, y_text = tokens[index + 1], tokens[index + 2]
                x = last[0] if x_text == "*" else float(x_text) / units
                y = last[1] if y_text == "*" else float(y_text) / units
                if last is not None and layer in lengths:
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = close + 1
                continue
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if layer is not None and last is not None and token not in ("+", "SHAPE", "VIRTUAL"):
                cut = def_vias.get(token) or via_layer(token)
                if cut in vias:
                    vias[cut] += 1
            index += 1
        nets[name] = (lengths, vias)
    return nets


def read_spef(path):
    """Total capacitance (fF, C_UNIT applied) and summed resistance (ohm) of each net."""
    names = {}
    result = {}
    scale_c = 1.0
    scale_r = 1.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                current = names.get(key.lstrip("*"), key)
                result[current] = [float(total) * scale_c, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and len(line.split()) == 2:
                key, name = line.split()
                names[key.lstrip("*")] = name.replace("\\", "")
            elif section == "res" and line.strip():
                result[current][1] += float(line.split()[3]) * scale_r
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_def")
    parser.add_argument("spef")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--via-ohms", type=float, default=20.0)
    parser.add_argument("--tcl", help="write the fitted figures as set_layer_rc and set_wire_rc lines")
    parser.add_argument("--corners", default="slow:1.0,fast:0.7857",
                        help="corner:scale of the fitted capacitance for each corner in --tcl")
    args = parser.parse_args()

    routes = read_def(args.routed_def)
    extracted = read_spef(args.spef)
    rows = []
    for name, (lengths, vias) in routes.items():
        key = name.replace("\\", "")
        if key not in extracted:
            continue
        total = sum(lengths.values())
        if total < args.min_length or lengths["TopMetal1"] > 0:
            continue
        rows.append((name, lengths, vias, extracted[key]))
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets matched between DEF and SPEF")

    layers = LAYERS[1:5]
    length_matrix = numpy.array([[row[1][layer] for layer in layers] for row in rows])
    via_counts = numpy.array([sum(row[2].values()) for row in rows])
    capacitance = numpy.array([row[3][0] for row in rows])
    resistance = numpy.array([row[3][1] for row in rows])

    # Capacitance per um of each layer, with a constant per net for pins and vias
    design = numpy.column_stack([length_matrix, numpy.ones(len(rows))])
    c_fit, *_ = numpy.linalg.lstsq(design, capacitance, rcond=None)
    # Resistance per um of each layer, with the vias at their own resistance
    r_fit, *_ = numpy.linalg.lstsq(length_matrix, resistance - args.via_ohms * via_counts, rcond=None)

    print(f"nets {len(rows)} (routed length at least {args.min_length} um, no TopMetal1)")
    print(f"{'layer':8} {'length um':>12} {'C fF/um':>9} {'R ohm/um':>9}")
    for index, layer in enumerate(layers):
        print(f"{layer:8} {length_matrix[:, index].sum():12.0f} {c_fit[index]:9.4f} {r_fit[index]:9.4f}")
    print(f"per-net constant {c_fit[-1]:.3f} fF, vias {via_counts.sum()}")

    predicted_c = design @ c_fit
    predicted_r = length_matrix @ r_fit + args.via_ohms * via_counts
    for label, actual, predicted in (("C", capacitance, predicted_c), ("R", resistance, predicted_r)):
        long_nets = length_matrix.sum(axis=1) > 200
        error = (predicted[long_nets] - actual[long_nets]) / actual[long_nets]
        print(f"{label} fit on nets over 200 um ({long_nets.sum()}): mean error {100 * error.mean():+.1f}%, "
              f"spread {100 * error.std():.1f}%")

    # Placement has no layers, so one figure per um, with vias, stands for
    # the long nets that matter there.
    long_nets = length_matrix.sum(axis=1) > 200
    wire_c = capacitance[long_nets].sum() / length_matrix[long_nets].sum()
    wire_r = resistance[long_nets].sum() / length_matrix[long_nets].sum()
    print(f"nets over 200 um: {wire_c:.4f} fF/um and {wire_r:.4f} ohm/um with their vias")

    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write(f"# Generated by scripts/correlate_rc.py from {args.routed_def.split('/')[-1]} and "
                         f"{args.spef.split('/')[-1]}\n")
            handle.write(f"# {len(rows)} nets; units kohm and pF per um\n")
            for corner_scale in args.corners.split(","):
                corner, scale = corner_scale.split(":")
                scale = float(scale)
                handle.write(f"\n# {corner}\n")
                for index, layer in enumerate(layers):
                    handle.write(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r_fit[index] / 1000:.4e}"
                                 f" -capacitance {scale * c_fit[index] / 1000:.4e}\n")
                for cut in CUTS[:4]:
                    handle.write(f"set_layer_rc -corner {corner} -via {cut} -resistance {args.via_ohms / 1000:.4e}\n")
                for kind in ("signal", "clock"):
                    handle.write(f"set_wire_rc -corner {corner} -{kind} -resistance {wire_r / 1000:.4e}"
                                 f" -capacitance {scale * wire_c / 1000:.4e}\n")


if __name__ == "__main__":
    main()
