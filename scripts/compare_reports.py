#!/usr/bin/env python3
"""Figures of two sign-off reports side by side, with the change, and a
mark on those that moved by more than 2% (usage: compare_reports.py
OLD/report.json NEW/report.json)."""
import json
import sys


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL compare_reports: {path}: {error}")
        sys.exit(1)
    if "figures" not in report or not report["figures"]:
        print(f"FAIL compare_reports: {path} has no figures")
        sys.exit(1)
    return report.get("verdict", "?"), report["figures"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_reports.py OLD/report.json NEW/report.json")
    old_verdict, old = figures(sys.argv[1])
    new_verdict, new = figures(sys.argv[2])
    print(f"{'verdict':<44} {old_verdict:>14} {new_verdict:>14}")
    for name in list(old) + [name for name in new if name not in old]:
        a = old.get(name)
        b = new.get(name)
        if not isinstance(a, (int, float)) or not isinstance(b, (int, float)):
            print(f"{name:<44} {str(a):>14} {str(b):>14}")
            continue
        change = "" if a == 0 else f"{100 * (b - a) / abs(a):+8.1f}%"
        mark = " *" if a != 0 and abs(b - a) > 0.02 * abs(a) else ""
        print(f"{name:<44} {a:>14.4f} {b:>14.4f} {change}{mark}")


main()
