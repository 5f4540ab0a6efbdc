#!/usr/bin/env python3
"""Compare a metal-only change's DEF with its base's DEF.

Usage: metal_diff.py BASE.def CHANGED.def NETS.txt

Every line outside the NETS section must be the same, and in NETS only the
nets listed in NETS.txt (one name a line) may differ. The last line is PASS
or FAIL with the reason.
"""
import sys


def read_def(path):
    outside = []
    nets = {}
    order = []
    with open(path) as lines:
        section = None
        name = None
        for line in lines:
            if section is None and line.startswith("NETS "):
                section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = "after"
                    continue
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    if name in nets:
                        raise ValueError(f"{path}: net {name} is listed twice")
                    nets[name] = []
                    order.append(name)
                if name is None:
                    raise ValueError(f"{path}: NETS section starts without a net")
                nets[name].append(line)
                continue
            outside.append(line)
    if section != "after":
        raise ValueError(f"{path}: no complete NETS section")
    return outside, nets, order


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        print("FAIL usage")
        return 2
    base_path, changed_path, list_path = sys.argv[1:]
    try:
        base_outside, base_nets, _ = read_def(base_path)
        new_outside, new_nets, _ = read_def(changed_path)
        with open(list_path) as listed:
            allowed = {line.strip() for line in listed if line.strip()}
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    if base_outside != new_outside:
        count = sum(1 for a, b in zip(base_outside, new_outside) if a != b)
        count += abs(len(base_outside) - len(new_outside))
        first = next((b for a, b in zip(base_outside, new_outside) if a != b), "")
        faults.append(f"{count} lines outside NETS differ, the first: {first.strip()[:120]}")

    changed = sorted(name for name in set(base_nets) | set(new_nets)
                     if base_nets.get(name) != new_nets.get(name))
    foreign = [name for name in changed if name not in allowed]
    if foreign:
        faults.append(f"{len(foreign)} nets outside the change differ: {', '.join(foreign[:10])}")

    print(f"nets: {len(base_nets)} in the base, {len(new_nets)} in the changed database, "
          f"{len(changed)} differ, {len(allowed)} listed")
    for name in changed:
        print(f"  {name}: {'listed' if name in allowed else 'NOT LISTED'}")
    if faults:
        print("FAIL " + "; ".join(faults))
        return 1
    print(f"PASS only the {len(changed)} listed nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
