#!/usr/bin/env python3
# usage: wire_fit.py NETS.csv ROUTED.spef [--lef TECH.lef] [--run NAME] [--corner NAME]
#                    [--database NAME] [--output wire_rc.tcl]
import argparse
import csv
import math
import os
import re
import statistics
import sys

NAME = "wire_fit"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
MIN_LENGTH_UM = 1000.0
MIN_LENGTH_SHARE = 0.01
MIN_VIAS = 1000
MIN_VIA_SHARE = 0.01
LEF_BOUND = (0.5, 2.0)
C_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# technology LEF
def read_lef(path):
    layers = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = layers.setdefault(words[1], {})
            elif words[0] == "END" and layer is not None and len(words) == 2 and words[1] in layers:
                layer = None
            elif layer is None:
                continue
            elif words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif words[:2] == ["RESISTANCE", "RPERSQ"]:
                layer["rpersq"] = float(words[2])
            elif words[0] == "RESISTANCE" and len(words) == 2:
                layer["resistance"] = float(words[1])
            elif words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                layer["cpersq"] = float(words[2])
            elif words[0] == "EDGECAPACITANCE":
                layer["edge"] = float(words[1])
    figures = {}
    for name in METALS:
        layer = layers.get(name, {})
        if not all(key in layer for key in ("width", "rpersq", "cpersq", "edge")):
            fail(f"{path} gives no width, sheet resistance and capacitance for {name}")
        figures[name] = (layer["rpersq"] / layer["width"],
                         layer["cpersq"] * layer["width"] + 2 * layer["edge"])
    for name in CUTS:
        if "resistance" not in layers.get(name, {}):
            fail(f"{path} gives no resistance for {name}")
        figures[name] = layers[name]["resistance"]
    return figures


# routed nets from scripts/wire_fit.tcl
def read_nets(path):
    columns = [f"{name}_um" for name in METALS] + ["TopMetal2_um"] + CUTS + ["TopVia2"]
    nets = {}
    ambiguous = set()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [c for c in ["net", "type"] + columns + ["multi_cut_vias", "wide_um", "virtual_paths", "pins"]
                   if c not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        for row in reader:
            try:
                net = {
                    "type": row["type"],
                    "length": [float(row[f"{name}_um"]) for name in METALS],
                    "vias": [int(row[name]) for name in CUTS],
                    "top": float(row["TopMetal2_um"]) + int(row["TopVia2"]),
                    "odd": float(row["wide_um"]) > 0 or int(row["multi_cut_vias"]) or int(row["virtual_paths"]),
                    "pins": int(row["pins"]),
                }
            except (TypeError, ValueError):
                fail(f"{path} line {reader.line_num} does not parse")
            if net["type"] not in ("CLOCK", "SIGNAL"):
                fail(f"{path} line {reader.line_num} has net type {net['type']}")
            key = plain(row["net"])
            if key in nets:
                ambiguous.add(key)
            nets[key] = net
    return nets, ambiguous


# extracted totals per net
def read_spef(path):
    units = {}
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                table = C_UNITS if head == "*C_UNIT" else R_UNITS
                try:
                    units[head] = float(words[1]) * table[words[2].upper()]
                except (IndexError, KeyError, ValueError):
                    fail(f"{path} line {number}: unit not understood: {line.strip()}")
            elif head == "*D_NET":
                if "*C_UNIT" not in units or "*R_UNIT" not in units:
                    fail(f"{path} has no *C_UNIT and *R_UNIT ahead of its first net")
                name = names.get(words[1], words[1])
                try:
                    net = [float(words[2]) * units["*C_UNIT"], 0.0]
                except (IndexError, ValueError):
                    fail(f"{path} line {number} does not parse")
                totals[plain(name)] = net
                section = None
            elif head == "*END":
                net = None
                section = None
            elif head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = head
            elif net is not None and section == "*RES":
                try:
                    net[1] += float(words[3]) * units["*R_UNIT"]
                except (IndexError, ValueError):
                    fail(f"{path} line {number} does not parse")
            elif head in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = head
            elif section == "*NAME_MAP" and len(words) == 2:
                names[head] = words[1]
    for head in ("*C_UNIT", "*R_UNIT"):
        if head not in units:
            fail(f"{path} has no {head} in its header")
    return totals, units


# Lawson-Hanson non-negative least squares on the normal equations
def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        if abs(rows[pivot][col]) < 1e-12:
            raise ZeroDivisionError
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def nnls(samples, targets):
    width = len(samples[0])
    scale = [math.sqrt(sum(s[j] ** 2 for s in samples)) or 1.0 for j in range(width)]
    scaled = [[s[j] / scale[j] for j in range(width)] for s in samples]
    gram = [[sum(s[i] * s[j] for s in scaled) for j in range(width)] for i in range(width)]
    moment = [sum(s[i] * t for s, t in zip(scaled, targets)) for i in range(width)]
    tolerance = 1e-10 * max(abs(m) for m in moment)

    def gradient(x):
        return [moment[i] - sum(gram[i][j] * x[j] for j in range(width)) for i in range(width)]

    x = [0.0] * width
    active = []
    for _ in range(3 * width + 3):
        w = gradient(x)
        free = [j for j in range(width) if j not in active and w[j] > tolerance]
        if not free:
            break
        active.append(max(free, key=lambda j: w[j]))
        while True:
            z = [0.0] * width
            sub = solve([[gram[i][j] for j in active] for i in active], [moment[i] for i in active])
            for i, value in zip(active, sub):
                z[i] = value
            if all(z[i] > 0 for i in active):
                x = z
                break
            alpha = min(x[i] / (x[i] - z[i]) for i in active if z[i] <= 0)
            x = [a + alpha * (b - a) for a, b in zip(x, z)]
            active = [i for i in active if x[i] > tolerance * 1e-3]
            if not active:
                break
    return [x[j] / scale[j] for j in range(width)]


def residuals(predicted, extracted):
    ratios = [p / e for p, e in zip(predicted, extracted) if e > 0]
    errors = [r - 1 for r in ratios]
    points = statistics.quantiles(ratios, n=20)
    return {
        "nets": len(ratios),
        "rms": math.sqrt(sum(e * e for e in errors) / len(errors)),
        "median": statistics.median(abs(e) for e in errors),
        "p5": points[0],
        "p95": points[-1],
    }


def residual_text(label, figures):
    return (f"{label:<22} {figures['nets']:>6} nets  rms {figures['rms'] * 100:6.1f}%  "
            f"median abs {figures['median'] * 100:5.1f}%  fitted/extracted p5 {figures['p5']:.3f} "
            f"p95 {figures['p95']:.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("spef")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--lef", default=f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--run", default="")
    parser.add_argument("--corner", default="")
    parser.add_argument("--database", default="")
    parser.add_argument("--output", default="")
    args = parser.parse_args()

    for path in (args.nets, args.spef, args.lef):
        if not os.path.isfile(path):
            fail(f"no file at {path}")
    corner = args.corner
    if not corner:
        parts = os.path.basename(args.spef).split(".")
        corner = parts[-2] if len(parts) > 2 else "nominal"
    run = args.run or os.path.splitext(os.path.basename(args.nets))[0]

    lef = read_lef(args.lef)
    nets, ambiguous = read_nets(args.nets)
    totals, units = read_spef(args.spef)
    c_scale = units["*C_UNIT"]

    # nets for the fit
    excluded = {"not in the SPEF": 0, "name not unique": 0, "no routed length": 0,
                "wide, multi-cut or virtual wiring": 0}
    used = []
    for name, net in nets.items():
        if net["top"]:
            fail(f"net {name} has wiring on TopMetal2, which the figures do not cover")
        if name in ambiguous:
            excluded["name not unique"] += 1
        elif name not in totals:
            excluded["not in the SPEF"] += 1
        elif sum(net["length"]) <= 0:
            excluded["no routed length"] += 1
        elif net["odd"]:
            excluded["wide, multi-cut or virtual wiring"] += 1
        else:
            used.append((name, net))
    spef_only = len(set(totals) - set(nets))
    if not used:
        fail(f"no usable net: {len(nets)} nets in {args.nets}, {len(totals)} in {args.spef}, "
             f"none in both with routed length")

    # layers and cuts with enough wiring
    length_total = [sum(net["length"][i] for _, net in used) for i in range(len(METALS))]
    via_total = [sum(net["vias"][i] for _, net in used) for i in range(len(CUTS))]
    all_length = sum(length_total)
    all_vias = sum(via_total)
    fit_layers = [i for i in range(len(METALS))
                  if length_total[i] >= MIN_LENGTH_UM and length_total[i] >= MIN_LENGTH_SHARE * all_length]
    fit_cuts = [i for i in range(len(CUTS))
                if via_total[i] >= MIN_VIAS and via_total[i] >= MIN_VIA_SHARE * all_vias]
    if not fit_layers:
        fail("no routing layer carries enough length to fit")

    # capacitance: pF per um
    # A layer left out of the fit takes the LEF plate and edge capacitance,
    # scaled by the SPEF capacitance unit so that it stays at the same corner.
    capacitance = {METALS[i]: ("LEF", lef[METALS[i]][1] * c_scale) for i in range(len(METALS))}
    fixed_c = [sum(capacitance[METALS[i]][1] * net["length"][i]
                   for i in range(len(METALS)) if i not in fit_layers) for _, net in used]
    rows = [[net["length"][i] for i in fit_layers] for _, net in used]
    extracted_c = [totals[name][0] for name, _ in used]
    solution = nnls(rows, [c - f for c, f in zip(extracted_c, fixed_c)])
    for i, value in zip(fit_layers, solution):
        capacitance[METALS[i]] = ("fit", value)
    fitted_c = [f + sum(v * x for v, x in zip(solution, row)) for row, f in zip(rows, fixed_c)]

    # resistance: ohm per um and ohm per cut
    resistance = {METALS[i]: ("LEF", lef[METALS[i]][0]) for i in range(len(METALS))}
    resistance.update({CUTS[i]: ("LEF", lef[CUTS[i]]) for i in range(len(CUTS))})
    fixed_r = [sum(resistance[METALS[i]][1] * net["length"][i] for i in range(len(METALS)) if i not in fit_layers)
               + sum(resistance[CUTS[i]][1] * net["vias"][i] for i in range(len(CUTS)) if i not in fit_cuts)
               for _, net in used]
    rows = [[net["length"][i] for i in fit_layers] + [net["vias"][i] for i in fit_cuts] for _, net in used]
    extracted_r = [totals[name][1] for name, _ in used]
    solution = nnls(rows, [r - f for r, f in zip(extracted_r, fixed_r)])
    for i, value in zip(fit_layers + [len(METALS) + i for i in fit_cuts], solution):
        name = METALS[i] if i < len(METALS) else CUTS[i - len(METALS)]
        resistance[name] = ("fit", value)
    fitted_r = [f + sum(v * x for v, x in zip(solution, row)) for row, f in zip(rows, fixed_r)]

    # aggregate figures per class
    aggregate = {}
    aggregate_residuals = {}
    for kind in ("SIGNAL", "CLOCK"):
        members = [(name, net) for name, net in used if net["type"] == kind]
        if not members:
            fail(f"no usable {kind.lower()} net")
        length = [sum(net["length"]) for _, net in members]
        r_total = [totals[name][1] for name, _ in members]
        c_total = [totals[name][0] for name, _ in members]
        pins = [net["pins"] for _, net in members]
        # A placement estimate has one figure per micron and nothing per pin,
        # while the via stacks at the pins carry most of a short net's
        # resistance. The figure is the slope of a fit with a term per pin,
        # so that long nets, whose wire delay counts, are estimated closely.
        rows = [[l, p] for l, p in zip(length, pins)]
        r_per_um, r_per_pin = nnls(rows, r_total)
        c_per_um, c_per_pin = nnls(rows, c_total)
        via_r = sum(resistance[CUTS[i]][1] * net["vias"][i] for _, net in members for i in range(len(CUTS)))
        aggregate[kind] = (r_per_um, c_per_um, len(members), sum(length), (sum(r_total) - via_r) / sum(length),
                           r_per_pin, c_per_pin, sum(r_total) / sum(length), sum(c_total) / sum(length))
        aggregate_residuals[kind] = (residuals([r_per_um * l + r_per_pin * p for l, p in zip(length, pins)], r_total),
                                     residuals([c_per_um * l + c_per_pin * p for l, p in zip(length, pins)], c_total))

    fit_residuals = [("capacitance per layer", residuals(fitted_c, extracted_c)),
                     ("resistance per layer", residuals(fitted_r, extracted_r))]
    for kind in ("SIGNAL", "CLOCK"):
        fit_residuals.append((f"{kind.lower()} resistance", aggregate_residuals[kind][0]))
        fit_residuals.append((f"{kind.lower()} capacitance", aggregate_residuals[kind][1]))

    # report
    print(f"nets: {len(nets)} in the CSV, {len(totals)} in the SPEF, {len(used)} used, "
          f"{spef_only} only in the SPEF")
    for reason, count in excluded.items():
        if count:
            print(f"excluded: {count} nets, {reason}")
    print(f"units: capacitance x{c_scale:g} pF, resistance x{units['*R_UNIT']:g} ohm")
    print(f"{'layer':<10} {'length um':>11} {'r ohm/um':>9} {'LEF':>8} {'ratio':>6} {'c fF/um':>8} "
          f"{'LEF':>7}  source")
    problems = []
    lef_lines = []
    for i, name in enumerate(METALS):
        r_source, r_value = resistance[name]
        c_source, c_value = capacitance[name]
        ratio = r_value / lef[name][0]
        print(f"{name:<10} {length_total[i]:>11.0f} {r_value:>9.4f} {lef[name][0]:>8.4f} {ratio:>6.2f} "
              f"{c_value * 1e3:>8.4f} {lef[name][1] * c_scale * 1e3:>7.4f}  {r_source}")
        lef_lines.append(f"{name} {ratio:.2f}" + (" (LEF value)" if r_source == "LEF" else ""))
        for label, source, value in (("resistance", r_source, r_value), ("capacitance", c_source, c_value)):
            if source == "fit" and value <= 0:
                problems.append(f"{name} {label} fitted at zero")
        if not LEF_BOUND[0] <= ratio <= LEF_BOUND[1]:
            problems.append(f"{name} resistance {r_value:.4f} ohm/um is {ratio:.2f}x its LEF sheet resistance")
    print(f"{'cut':<10} {'vias':>11} {'r ohm':>9} {'LEF':>8} {'ratio':>6}")
    for i, name in enumerate(CUTS):
        source, value = resistance[name]
        ratio = value / lef[name]
        print(f"{name:<10} {via_total[i]:>11} {value:>9.3f} {lef[name]:>8.3f} {ratio:>6.2f}  {source}")
        lef_lines.append(f"{name} {ratio:.2f}" + (" (LEF value)" if source == "LEF" else ""))
        if source == "fit" and value <= 0:
            problems.append(f"{name} resistance fitted at zero")
        if not LEF_BOUND[0] <= ratio <= LEF_BOUND[1]:
            problems.append(f"{name} resistance {value:.3f} ohm is {ratio:.2f}x its LEF resistance")
    for kind in ("SIGNAL", "CLOCK"):
        r_value, c_value, count, length, wire_only, r_pin, c_pin, r_mean, c_mean = aggregate[kind]
        print(f"{kind.lower():<10} {length:>11.0f} {r_value:>9.4f} ohm/um {c_value * 1e3:.4f} fF/um "
              f"and {r_pin:.1f} ohm {c_pin * 1e3:.3f} fF a pin over {count} nets; "
              f"mean {r_mean:.4f} ohm/um {c_mean * 1e3:.4f} fF/um, {wire_only:.4f} ohm/um without the vias")
    for label, figures in fit_residuals:
        print(residual_text(label, figures))
    if problems:
        fail("; ".join(problems))

    if args.output:
        fallbacks = [name for name in METALS if resistance[name][0] == "LEF"]
        fallbacks += [name for name in CUTS if resistance[name][0] == "LEF"]
        database = os.path.basename(args.database) if args.database else "the routed database"
        lines = [
            f"# generated by scripts/wire_fit.py from {run}, {database}, {os.path.basename(args.spef)}",
            f"# {len(used)} nets fitted; kohm/um, pF/um and kohm per cut, capacitance x{c_scale:g}",
            "# fitted resistance over LEF sheet resistance: " + ", ".join(lef_lines),
            "# LEF values, too little wiring to fit: " + (", ".join(fallbacks) or "none"),
        ]
        lines += ["# " + residual_text(label, figures) for label, figures in fit_residuals]
        for kind in ("signal", "clock"):
            r_value, c_value, count, length, wire_only, r_pin, c_pin, r_mean, c_mean = aggregate[kind.upper()]
            lines.append(f"# {kind}: {r_value:.4f} ohm/um and {c_value * 1e3:.4f} fF/um with {r_pin:.1f} ohm "
                         f"and {c_pin * 1e3:.3f} fF a pin left out; mean over length {r_mean:.4f} ohm/um "
                         f"{c_mean * 1e3:.4f} fF/um; {wire_only:.4f} ohm/um without the vias")
        lines.append(f"set wire_rc_source {{{run}, {corner} corner}}")
        lines.append("set wire_rc_layers {")
        for name in METALS:
            lines.append(f"    {name} {resistance[name][1] * 1e-3:.5e} {capacitance[name][1]:.5e}")
        lines.append("}")
        lines.append("set wire_rc_vias {")
        for name in CUTS:
            lines.append(f"    {name} {resistance[name][1] * 1e-3:.5e}")
        lines.append("}")
        for kind in ("signal", "clock"):
            r_value, c_value = aggregate[kind.upper()][:2]
            lines.append(f"set wire_rc_{kind} {{{r_value * 1e-3:.5e} {c_value:.5e}}}")
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"written {args.output}")
    print(f"PASS {NAME}")


main()
