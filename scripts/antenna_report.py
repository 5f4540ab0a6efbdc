#!/usr/bin/env python3
# usage: antenna_report.py REPORT LIMIT
# Reads the report of scripts/antenna_strict.sh. Every marker of the rules
# Ant.b (cumulative metal over gate area) is listed with its ratio; a marker
# of any other rule, a ratio above LIMIT, or a report that cannot be read
# fails the check.
import re
import sys
import xml.etree.ElementTree as ET

NAME = "antenna_strict"
RULE = 200.0


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: antenna_report.py REPORT LIMIT")
report, limit = sys.argv[1], float(sys.argv[2])
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"{report} cannot be read: {error}")
if root.find("categories") is None or root.find("items") is None:
    fail(f"{report} has no categories or items")
rules = [c.findtext("name") for c in root.find("categories").findall("category")]
if not any(rule.startswith("Ant.b_") for rule in rules):
    fail(f"{report} names no Ant.b rule, so the deck did not run as expected")

gates = {}
others = []
for item in root.find("items").findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.find("values").findall("value")]
    box = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), None)
    if box is None:
        fail(f"a marker of {rule} has no shape")
    if not rule.startswith("Ant.b_"):
        others.append((rule, box))
        continue
    layer = rule[len("Ant.b_"):]
    ratios = {}
    for value in values:
        found = re.match(r"\[#(sum_m1_\w+|m1_ratio)\] float: ([0-9.eE+-]+)$", value)
        if found:
            ratios[found.group(1)] = float(found.group(2))
    if not ratios:
        fail(f"a marker of {rule} at {box} carries no cumulative ratio")
    coordinates = [float(n) for n in re.findall(r"-?[0-9]+\.?[0-9]*", box)]
    centre = (round(sum(coordinates[0::2]) / len(coordinates[0::2]), 1),
              round(sum(coordinates[1::2]) / len(coordinates[1::2]), 1))
    worst = max(ratios.values())
    gate = gates.setdefault(centre, {"ratio": 0.0, "layers": []})
    gate["ratio"] = max(gate["ratio"], worst)
    gate["layers"].append(layer)

print(f"report     {report}, {len(rules)} rules")
print(f"Ant.b      {len(gates)} gate shapes over the ratio of {RULE:.0f}")
for centre, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
    print(f"  gate at ({centre[0]}, {centre[1]}) um: ratio {gate['ratio']:.1f} from {', '.join(gate['layers'])}")
for rule, box in others:
    print(f"  {rule} at {box}")
if others:
    fail(f"{len(others)} markers of rules other than Ant.b")
worst = max((gate["ratio"] for gate in gates.values()), default=0.0)
if worst > limit:
    fail(f"ratio {worst:.1f} is over {limit:.0f}")
print(f"PASS {NAME}: worst ratio {worst:.1f}, at most {limit:.0f}")
