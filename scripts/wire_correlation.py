#!/usr/bin/env python3
# usage: wire_correlation.py FOLDER
# Reads the files that scripts/wire_correlation.tcl writes into FOLDER and
# prints the ratio of estimated to extracted wire capacitance and delay per
# net class, the wire figure that each class was given, and the slack of
# the repair database's worst endpoints once routed.
import csv
import statistics
import sys

NET_COLUMNS = ("net", "class", "type", "leaf", "loads", "extracted_cap", "extracted_delay",
               "platform_cap", "platform_delay", "fitted_cap", "fitted_delay", "length")
CLASSES = ("clock", "data")
ENDPOINTS = 1000


def fail(reason):
    print(f"FAIL wire_correlation: {reason}")
    sys.exit(1)


def read_rows(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if tuple(reader.fieldnames or ()) != columns:
                fail(f"{path} has columns {reader.fieldnames}, expected {list(columns)}")
            return list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{path}: '{row[column]}' is no number ({column} of {next(iter(row.values()))})")


def spread(values):
    cuts = statistics.quantiles(values, n=20, method="inclusive")
    return cuts[0], statistics.median(values), cuts[18]


if len(sys.argv) != 2:
    fail("usage: wire_correlation.py FOLDER")
folder = sys.argv[1]

# nets
nets_path = f"{folder}/nets.csv"
nets = read_rows(nets_path, NET_COLUMNS)
fitted = any(row["fitted_cap"] != "" for row in nets)
estimates = ("platform", "fitted") if fitted else ("platform",)
for row in nets:
    if row["class"] not in CLASSES:
        fail(f"{nets_path}: {row['net']} has class '{row['class']}'")
    for column in NET_COLUMNS[5:]:
        if column.startswith("fitted") and not fitted:
            continue
        row[column] = number(row, column, nets_path)
for net_class in CLASSES:
    if not any(row["class"] == net_class for row in nets):
        fail(f"{nets_path} holds no {net_class} net")

figures_path = f"{folder}/figures.csv"
figures = {}
for row in read_rows(figures_path, ("estimate", "kind", "resistance", "capacitance")):
    figures[row["estimate"], row["kind"]] = number(row, "capacitance", figures_path)
for estimate in estimates:
    for kind in ("signal", "clock"):
        if (estimate, kind) not in figures:
            fail(f"{figures_path} gives no {estimate} {kind} figure")

print(f"{len(nets)} nets, {sum(r['class'] == 'clock' for r in nets)} clock, "
      f"{sum(r['class'] == 'data' for r in nets)} data"
      + ("" if fitted else "; no fitted figures, that estimate was not run"))
print()

# ratios
for quantity, label in (("cap", "wire capacitance"), ("delay", "wire delay")):
    print(f"estimated / extracted {label}")
    print(f"{'class':<7} {'estimate':<9} {'nets':>6} {'p5':>7} {'median':>7} {'p95':>7}")
    for net_class in CLASSES:
        rows = [r for r in nets if r["class"] == net_class]
        measured = [r for r in rows if r[f"extracted_{quantity}"] > 0]
        for estimate in estimates:
            ratios = [r[f"{estimate}_{quantity}"] / r[f"extracted_{quantity}"] for r in measured]
            if len(ratios) < 2:
                fail(f"fewer than two {net_class} nets with an extracted {label}")
            low, middle, high = spread(ratios)
            print(f"{net_class:<7} {estimate:<9} {len(ratios):>6} {low:>7.3f} {middle:>7.3f} {high:>7.3f}")
        if len(measured) < len(rows):
            print(f"{net_class:<7} {len(rows) - len(measured)} nets with no extracted {label} left out")
    print()

print("estimated / extracted wire delay, nets of at least 10 ps extracted")
print(f"{'class':<7} {'estimate':<9} {'nets':>6} {'p5':>7} {'median':>7} {'p95':>7}")
for net_class in CLASSES:
    measured = [r for r in nets if r["class"] == net_class and r["extracted_delay"] >= 0.010]
    for estimate in estimates:
        ratios = [r[f"{estimate}_delay"] / r["extracted_delay"] for r in measured]
        if len(ratios) < 2:
            print(f"{net_class:<7} {estimate:<9} {len(ratios):>6}")
            continue
        low, middle, high = spread(ratios)
        print(f"{net_class:<7} {estimate:<9} {len(ratios):>6} {low:>7.3f} {middle:>7.3f} {high:>7.3f}")
print()

# figure given to each net
# Each estimate's capacitance per micron of Steiner length is matched to its
# signal or clock figure within 0.5%.
print("figure given by the placement estimate (nets of at least 1 um)")
print(f"{'class':<7} {'type':<7} {'leaf':<5} {'nets':>6} " + " ".join(
    f"{estimate + ' ' + kind:>15}" for estimate in estimates for kind in ("signal", "clock", "other")))
groups = sorted({(r["class"], r["type"], r["leaf"]) for r in nets})
for group in groups:
    rows = [r for r in nets if (r["class"], r["type"], r["leaf"]) == group and r["length"] >= 1.0]
    counts = []
    for estimate in estimates:
        tally = {"signal": 0, "clock": 0, "other": 0}
        for row in rows:
            per_micron = row[f"{estimate}_cap"] / row["length"]
            kinds = [kind for kind in ("signal", "clock")
                     if abs(per_micron / figures[estimate, kind] - 1) < 0.005]
            tally[kinds[0] if len(kinds) == 1 else "other"] += 1
        counts += [tally["signal"], tally["clock"], tally["other"]]
    leaf = "yes" if group[2] == "1" else "no"
    print(f"{group[0]:<7} {group[1]:<7} {leaf:<5} {len(rows):>6} " + " ".join(f"{c:>15}" for c in counts))
longest = max((r for r in nets if r["class"] == "clock" and r["leaf"] == "0"), key=lambda r: r["length"])
print(f"example {longest['net']}: {longest['length']:.1f} um, platform estimate {longest['platform_cap']:.6f} pF, "
      f"length x signal figure {longest['length'] * figures['platform', 'signal']:.6f} pF, "
      f"length x clock figure {longest['length'] * figures['platform', 'clock']:.6f} pF")
print()

# slack of the repair database's worst endpoints, routed
def read_slacks(path):
    found = {}
    for row in read_rows(path, ("endpoint", "check", "slack")):
        if row["check"] not in ("setup", "output setup"):
            continue
        value = number(row, "slack", path)
        found[row["endpoint"]] = min(value, found.get(row["endpoint"], value))
    if not found:
        fail(f"{path} holds no setup endpoint")
    return found


routed = read_slacks(f"{folder}/endpoints_routed.csv")
stages = [("platform", f"{folder}/endpoints_global.csv")]
if fitted:
    stages.append(("fitted", f"{folder}/endpoints_global_fitted.csv"))
print(f"worst {ENDPOINTS} setup endpoints of the global routes against the same endpoints routed "
      f"(worst routed slack of all endpoints {min(routed.values()):.3f} ns)")
print(f"{'estimate':<9} {'found':>6} {'global':>8} {'routed':>8} {'p5':>7} {'median':>7} {'p95':>7} {'worse':>6}")
for estimate, path in stages:
    worst = sorted(read_slacks(path).items(), key=lambda item: (item[1], item[0]))[:ENDPOINTS]
    shared = [(name, value) for name, value in worst if name in routed]
    if len(shared) < 2:
        fail(f"the routed database shares fewer than two of the worst endpoints in {path}")
    changes = [routed[name] - value for name, value in shared]
    low, middle, high = spread(changes)
    print(f"{estimate:<9} {len(shared):>6} {worst[0][1]:>8.3f} {min(routed[name] for name, _ in shared):>8.3f} "
          f"{low:>7.3f} {middle:>7.3f} {high:>7.3f} {sum(c < 0 for c in changes):>6}")
    print(f"{'':<9} worst global endpoint {worst[0][0]}, routed {routed.get(worst[0][0], float('nan')):.3f} ns")
