#!/usr/bin/env python3
# usage: clock_trace_compare.py ESTIMATED.csv ROUTED.csv
# Joins two traces of scripts/clock_trace.tcl by sink and prints the figures
# of the clock trace record: the summary, the means per branch, the
# correlations and the branches of the earliest routed sinks.
import csv
import statistics
import sys


def load(path):
    with open(path) as handle:
        return {row["sink"]: row for row in csv.DictReader(handle)}


def correlation(xs, ys):
    mean_x, mean_y = statistics.mean(xs), statistics.mean(ys)
    covariance = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    spread_x = sum((x - mean_x) ** 2 for x in xs)
    spread_y = sum((y - mean_y) ** 2 for y in ys)
    return covariance / (spread_x * spread_y) ** 0.5, covariance / spread_x


estimated, routed = load(sys.argv[1]), load(sys.argv[2])
sinks = sorted(set(estimated) & set(routed))
if not sinks or len(sinks) != len(estimated) or len(sinks) != len(routed):
    sys.exit(f"the traces do not hold the same sinks ({len(estimated)}, {len(routed)}, {len(sinks)} shared)")


def value(trace, sink, column):
    return float(trace[sink][column])


# summary
print(f"{'figure':<26} {'estimated':>10} {'routed':>10}")
for trace_name, trace in (("estimated", estimated), ("routed", routed)):
    mismatches = sum(abs(value(trace, s, "arrival") - value(trace, s, "traced")) > 0.001 for s in sinks)
    if mismatches:
        sys.exit(f"{mismatches} sinks of the {trace_name} trace do not add up to their arrival")
for label, column, pick in (("latest sink", "arrival", max), ("earliest sink", "arrival", min),
                            ("mean arrival", "arrival", statistics.mean),
                            ("mean wire delay", "wire_delay", statistics.mean),
                            ("mean cell delay", "cell_delay", statistics.mean)):
    figures = [pick([value(trace, s, column) for s in sinks]) for trace in (estimated, routed)]
    print(f"{label:<26} {figures[0]:>10.3f} {figures[1]:>10.3f}")
skews = [max(value(t, s, "arrival") for s in sinks) - min(value(t, s, "arrival") for s in sinks)
         for t in (estimated, routed)]
print(f"{'skew':<26} {skews[0]:>10.3f} {skews[1]:>10.3f}")
changes = [value(routed, s, "arrival") - value(estimated, s, "arrival") for s in sinks]
print(f"change per sink            {min(changes):.3f} to {max(changes):.3f}")

# correlations
wires = [value(estimated, s, "wire_delay") for s in sinks]
chains = [value(estimated, s, "chain_delay") for s in sinks]
lengths = [value(estimated, s, "chain_buffers") for s in sinks]
r, slope = correlation(wires, changes)
print(f"change against estimated wire delay   r {r:+.3f}, slope {slope:+.2f}")
r, _ = correlation(chains, changes)
print(f"change against chain delay            r {r:+.3f}")
r, _ = correlation(wires, lengths)
print(f"estimated wire delay against chain    r {r:+.3f}")

# branches, ordered by routed arrival
sides = {}
branches = {}
for sink in sinks:
    side = "spur" if routed[sink]["spur"] != "-" else "centre"
    branches.setdefault(routed[sink]["branch"], []).append(sink)
    sides.setdefault(side, []).append(sink)
print(f"{'branch':<20} {'side':<6} {'sinks':>5} {'chain':>5} {'wire':>6} {'est':>6} {'routed':>6} "
      f"{'change':>6} {'cells':>6} {'wires':>6}")
rows = []
for branch, members in branches.items():
    def mean(trace, column):
        return statistics.mean(value(trace, s, column) for s in members)
    side = "spur" if routed[members[0]]["spur"] != "-" else "centre"
    rows.append((mean(routed, "arrival"), branch, side, len(members), mean(estimated, "chain_buffers"),
                 mean(estimated, "wire_delay"), mean(estimated, "arrival"),
                 mean(routed, "cell_delay") - mean(estimated, "cell_delay"),
                 mean(routed, "wire_delay") - mean(estimated, "wire_delay")))
for arrival, branch, side, count, chain, wire, early, cells, wire_change in sorted(rows):
    print(f"{branch:<20} {side:<6} {count:>5} {chain:>5.1f} {wire:>6.3f} {early:>6.3f} {arrival:>6.3f} "
          f"{arrival - early:>+6.3f} {cells:>+6.3f} {wire_change:>+6.3f}")
for side, members in sorted(sides.items()):
    change = statistics.mean(value(routed, s, "arrival") - value(estimated, s, "arrival") for s in members)
    print(f"side {side:<8} {len(members):>5} sinks, mean change {change:+.3f}")

# earliest routed sinks
earliest = sorted(sinks, key=lambda s: value(routed, s, "arrival"))[:60]
counts = {}
for sink in earliest:
    counts[routed[sink]["branch"]] = counts.get(routed[sink]["branch"], 0) + 1
print("60 earliest routed sinks by branch: " + ", ".join(f"{b} {n}" for b, n in sorted(counts.items(), key=lambda e: -e[1])))
