#!/usr/bin/env python3
"""Balancing chains of the clock tree stage by where they hang and what
they delay, from its log (usage: chain_summary.py 4_cts.log)."""
import re
import sys

LINE = re.compile(r"^chain: pass (\d+), (\d+) buffers ahead of (\S+) \((\S+)\) and (\d+) more, from net (\S+)$")
TREE = ("clock_spur", "clock_repeater", "clock_branch", "clock_tap", "clock_leaf",
        "clock_gate_tree", "clock_delay", "clock_trunk", "clock_centre", "clock_root")


def kind(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAM clock pin"
    if "gcp" in master:
        return "clock gate"
    if master.startswith(("sg13g2_buf", "sg13g2_inv")):
        for prefix in TREE:
            if name.startswith(prefix):
                return prefix.replace("clock_", "") + " buffer"
        return "other buffer"
    return "register clock pins"


def net_kind(name):
    for prefix in TREE:
        if name.startswith(prefix):
            return prefix.replace("clock_", "") + " net"
    return "gate output net" if name else "unknown"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: chain_summary.py 4_cts.log")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"FAIL chain_summary: {error}")
        sys.exit(1)
    groups = {}
    chains = 0
    buffers = 0
    for line in lines:
        if not line.startswith("chain:"):
            continue
        match = LINE.match(line)
        if not match:
            print(f"FAIL chain_summary: unparsed line: {line}")
            sys.exit(1)
        _, stages, pin, master, _, net = match.groups()
        key = (net_kind(net), kind(pin, master))
        count, total = groups.get(key, (0, 0))
        groups[key] = (count + 1, total + int(stages))
        chains += 1
        buffers += int(stages)
    if not chains:
        print(f"FAIL chain_summary: no chain line in {sys.argv[1]}")
        sys.exit(1)
    print(f"{'hangs from':<22} {'delays':<22} {'chains':>6} {'buffers':>7}")
    for (net, load), (count, total) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{net:<22} {load:<22} {count:>6} {total:>7}")
    print(f"{'all':<22} {'':<22} {chains:>6} {buffers:>7}")


main()
