#!/usr/bin/env python3
"""Power of the spare cells against the rest, from sign-off's per-instance table."""
import argparse
import csv
import re
import sys


def group(instance, cell):
    if re.match(r"spare_\d+_(dff|icg)$", instance):
        return "spare flip-flops and clock gates"
    if instance.startswith("spare_"):
        return "spare gates, diodes and ties"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    return "design cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()

    sums = {}
    counts = {}
    try:
        with open(arguments.table, newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            for row in rows:
                try:
                    total = float(row["total_w"])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"FAIL power_groups: unreadable row {row}")
                name = group(row["instance"], row["cell"])
                sums[name] = sums.get(name, 0.0) + total
                counts[name] = counts.get(name, 0) + 1
    except OSError as error:
        sys.exit(f"FAIL power_groups: {error}")
    if not sums:
        sys.exit("FAIL power_groups: the table has no instances")

    whole = sum(sums.values())
    print(f"{'group':36s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    for name in ("design cells", "SRAMs", "spare flip-flops and clock gates", "spare gates, diodes and ties"):
        print(f"{name:36s} {counts.get(name, 0):7d} {sums.get(name, 0.0) * 1e3:9.4f} "
              f"{100 * sums.get(name, 0.0) / whole:6.2f}%")
    print(f"{'total':36s} {sum(counts.values()):7d} {whole * 1e3:9.4f}")


if __name__ == "__main__":
    main()
