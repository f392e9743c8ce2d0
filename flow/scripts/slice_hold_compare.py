#!/usr/bin/env python3
"""Compare two outputs of flow/scripts/slice_hold_probe.tcl (an earlier and a later view of the
same top) by slice and port group: pins, worst slack in each, and the loss from the first to the
second (worst and mean), and the pins
that either view leaves untimed (a slack beyond 1e6). A probe's summary for the record "Hold at the slices' inputs", not a check.

    slice_hold_compare.py EARLIER LATER [--groups west_tag_in,west_act_in,...]
"""
import argparse
import re
import sys
from collections import defaultdict


def load(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] != "pin":
                sys.exit(f"{path}:{number}: not a probe line: {line.rstrip()}")
            slacks[fields[1]] = float(fields[2])
    if not slacks:
        sys.exit(f"{path}: no pins")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("earlier")
    parser.add_argument("later")
    parser.add_argument("--groups", default="")
    args = parser.parse_args()
    first, second = load(args.earlier), load(args.later)
    if set(first) != set(second):
        sys.exit(f"the two probes name different pins ({len(set(first) ^ set(second))} differ)")
    wanted = set(filter(None, args.groups.split(",")))
    groups = defaultdict(list)
    unconstrained = defaultdict(int)
    for pin in first:
        match = re.match(r"(u_slice_\d+)/(\w+?)(\[\d+\])?$", pin)
        if not match:
            sys.exit(f"unexpected pin name {pin}")
        if wanted and match.group(2) not in wanted:
            continue
        if max(abs(first[pin]), abs(second[pin])) > 1e6:
            unconstrained[(match.group(1), match.group(2))] += 1
            continue
        groups[(match.group(1), match.group(2))].append((first[pin], second[pin]))
    print(f"{'slice':10} {'group':16} {'pins':>4} {'worst 1':>8} {'worst 2':>8} {'loss max':>8} {'loss mean':>9}"
          f" {'untimed':>7}")
    for (slice_name, group), pairs in sorted(groups.items()):
        losses = [a - b for a, b in pairs]
        print(f"{slice_name:10} {group:16} {len(pairs):4d} {min(a for a, _ in pairs):8.1f} "
              f"{min(b for _, b in pairs):8.1f} {max(losses):8.1f} {sum(losses) / len(losses):9.1f}"
              f" {unconstrained[(slice_name, group)]:7d}")


if __name__ == "__main__":
    main()
