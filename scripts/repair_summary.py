#!/usr/bin/env python3
"""Buffers that each repair step of the flow added or removed, from the
stage logs of one build (usage: repair_summary.py FLOW_BUILD)."""
import re
import sys

STAGES = [
    ("placement repair", "3_2_place.log"),
    ("clock tree", "4_cts.log"),
    ("repair on the global routes", "5_2_repair.log"),
    ("ECO on extracted wires", "5_3_eco.log"),
]

PATTERNS = [
    ("port buffers", re.compile(r"RSZ-\d+\] Inserted (\d+) \S+ (?:input|output) buffers")),
    ("electrical (slew, load, fanout)", re.compile(r"RSZ-\d+\] Inserted (\d+) buffers in \d+ nets")),
    ("setup", re.compile(r"RSZ-\d+\] Inserted (\d+) buffers\.$")),
    ("hold", re.compile(r"RSZ-\d+\] Inserted (\d+) hold buffers")),
    ("removed by repair", re.compile(r"RSZ-\d+\] Removed (\d+) buffers")),
    ("tree balancing chains", re.compile(r"^balance pass \d+: latest \S+ ns, (\d+) chain buffers")),
    ("clock leaves delayed", re.compile(r"^clock skew: pass \d+, latest register \S+ ns, (\d+) leaves delayed")),
    ("SRAM clock delays", re.compile(r"^(sram_clock)\d+: ")),
    ("SRAM input buffers", re.compile(r"^(sram input): ")),
    ("series repair buffers removed", re.compile(r"^repair: (\d+) buffers in series removed")),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: repair_summary.py FLOW_BUILD")
    build = sys.argv[1]
    rows = []
    for stage, name in STAGES:
        try:
            with open(f"{build}/{name}") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            print(f"FAIL repair_summary: {error}")
            sys.exit(1)
        counts = {}
        for line in lines:
            for label, pattern in PATTERNS:
                match = pattern.search(line)
                if match:
                    value = match.group(1)
                    counts[label] = counts.get(label, 0) + (int(value) if value.isdigit() else 1)
        if not counts:
            print(f"FAIL repair_summary: {build}/{name} has no repair line")
            sys.exit(1)
        for label, _ in PATTERNS:
            if label in counts:
                rows.append((stage, label, counts[label]))
    width = max(len(stage) for stage, _, _ in rows)
    for stage, label, count in rows:
        print(f"{stage:<{width}}  {label:<32} {count:>6}")


main()
