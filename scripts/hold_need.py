#!/usr/bin/env python3
"""Hold buffers that a routed level needed, and the error of the placement estimate.

Reads the tables that scripts/hold_need.tcl writes for one level (phases placement and
routed, corners SS and FF) and prints the summary kept in the run records.
"""
import argparse
import csv
import math
import statistics
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("FF", "SS")
BINS = (-math.inf, -30, -20, -10, -5, 0, 5, 10, 20, 30, math.inf)


def read(folder, kind, phase, corner):
    path = folder / f"{kind}_{phase}_{corner}.tsv"
    if not path.exists():
        sys.exit(f"hold_need: {path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold_need: {path} has no rows")
    return rows


def number(text):
    return None if text == "-" else float(text)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def bin_labels():
    labels = []
    for index in range(len(BINS) - 1):
        low, high = BINS[index], BINS[index + 1]
        if low == -math.inf:
            labels.append(f"< {high:g}")
        elif high == math.inf:
            labels.append(f">= {low:g}")
        else:
            labels.append(f"{low:g} to {high:g}")
    return labels


def bin_index(value):
    for index in range(len(BINS) - 1):
        if BINS[index] <= value < BINS[index + 1]:
            return index
    raise ValueError(value)


def tree_slacks(folder, phase, corner):
    """Worst hold slack of each buffer tree's loads with the tree's own delay taken out."""
    worst = {}
    delay = {}
    depth = {}
    for row in read(folder, "hold", phase, corner):
        root = row["root"]
        worst.setdefault(root, math.inf)
        slacks = []
        for edge in ("rise", "fall"):
            slack = number(row[f"slack_{edge}"])
            start = number(row[f"root_{edge}"])
            end = number(row[f"last_{edge}"])
            if slack is None or start is None or end is None:
                continue
            slacks.append(slack - (end - start))
            delay[root] = max(delay.get(root, 0.0), (end - start) / int(row["buffers"]))
            depth[root] = max(depth.get(root, 0), int(row["buffers"]))
        if slacks:
            worst[root] = min(worst[root], min(slacks))
    return worst, delay, depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--margins", default="0,5,8,10,15,20,30")
    args = parser.parse_args()
    margins = [float(margin) for margin in args.margins.split(",")]

    trees = {row["root"]: int(row["buffers"]) for row in read(args.folder, "trees", "routed", "FF")}
    total = sum(trees.values())
    print(f"{args.level}: {total} hold buffers in {len(trees)} trees")

    # each tree's worst load without the tree, at both corners
    without = {}
    per_buffer = {}
    for corner in CORNERS:
        worst, delay, _ = tree_slacks(args.folder, "routed", corner)
        for root in trees:
            value = worst.get(root, math.inf)
            without[root] = min(without.get(root, math.inf), value)
            if corner == "FF" and root in delay:
                per_buffer[root] = delay[root]
    untimed = [root for root in trees if without[root] == math.inf]
    print(f"trees with no timed load (port loads only): {len(untimed)} ({sum(trees[r] for r in untimed)} buffers)")

    print("\nworst hold slack of a tree's loads without the tree, extracted parasitics, min of FF and SS")
    print(f"{'slack (ps)':>14} {'trees':>7} {'buffers':>8}")
    timed = [root for root in trees if without[root] != math.inf]
    trees_in = [0] * (len(BINS) - 1)
    buffers_in = [0] * (len(BINS) - 1)
    for root in timed:
        trees_in[bin_index(without[root])] += 1
        buffers_in[bin_index(without[root])] += trees[root]
    for label, count, buffers in zip(bin_labels(), trees_in, buffers_in):
        print(f"{label:>14} {count:>7} {buffers:>8}")

    print("\nbuffers that extracted hold still needs at a margin, each tree cut to the fewest")
    print("buffers of its own mean delay (FF) that close it")
    for margin in margins:
        needed_trees = 0
        needed = 0
        for root in timed:
            short = margin - without[root]
            if short <= 0:
                continue
            needed_trees += 1
            step = per_buffer.get(root, 0.0)
            needed += trees[root] if step <= 0 else min(trees[root], math.ceil(short / step))
        print(f"  margin {margin:4g} ps: {needed_trees} trees, about {needed} buffers")

    # scan hops: trees whose every load is a scan input, by the clock leaves of their ends
    rows = read(args.folder, "hold", "routed", "FF")
    scan_only = {}
    same_leaf = {}
    for row in rows:
        root = row["root"]
        scan = row["load"].endswith("/SI")
        scan_only[root] = scan_only.get(root, True) and scan
        same = row["launch_clock"] != "-" and row["launch_clock"] == row["capture_clock"]
        same_leaf[root] = same_leaf.get(root, True) and same
    print("\nscan-only trees that extracted hold needs, by whether both ends share a clock leaf net")
    for margin in margins:
        counts = {True: [0, 0], False: [0, 0]}
        for root in timed:
            if not scan_only.get(root) or without[root] >= margin:
                continue
            counts[same_leaf[root]][0] += 1
            counts[same_leaf[root]][1] += trees[root]
        print(f"  margin {margin:4g} ps: same leaf {counts[True][0]} trees ({counts[True][1]} buffers), "
              f"across leaves {counts[False][0]} trees ({counts[False][1]} buffers)")

    # placement estimate against extraction, the same netlist
    for corner in CORNERS:
        placed = {row["pin"]: number(row["slack_min"]) for row in read(args.folder, "endpoints", "placement", corner)}
        routed = {row["pin"]: number(row["slack_min"]) for row in read(args.folder, "endpoints", "routed", corner)}
        errors = []
        close = []
        for pin, slack in routed.items():
            if slack is None or placed.get(pin) is None:
                continue
            errors.append(slack - placed[pin])
            if slack < 50:
                close.append(slack - placed[pin])
        print(f"\n{corner}: hold slack at the endpoints, extracted less placement estimate (ps)")
        for name, values in (("every endpoint", errors), ("routed slack below 50 ps", close)):
            if not values:
                print(f"  {name}: none")
                continue
            print(f"  {name} ({len(values)}): min {min(values):.1f}, 0.1% {percentile(values, 0.001):.1f}, "
                  f"1% {percentile(values, 0.01):.1f}, 5% {percentile(values, 0.05):.1f}, "
                  f"median {statistics.median(values):.1f}, max {max(values):.1f}")

        # clock arrival by leaf net
        sinks_placed = {row["pin"]: row for row in read(args.folder, "sinks", "placement", corner)}
        leaves = defaultdict(list)
        for row in read(args.folder, "sinks", "routed", corner):
            before = sinks_placed.get(row["pin"])
            if before is None or number(row["arrival_rise"]) is None or number(before["arrival_rise"]) is None:
                continue
            leaves[row["net"]].append(number(row["arrival_rise"]) - number(before["arrival_rise"]))
        means = [statistics.mean(values) for values in leaves.values()]
        spreads = [max(values) - min(values) for values in leaves.values() if len(values) > 1]
        print(f"  clock arrival, extracted less placement estimate, {len(leaves)} leaf nets:")
        print(f"    leaf mean: min {min(means):.1f}, 5% {percentile(means, 0.05):.1f}, median {statistics.median(means):.1f}, "
              f"95% {percentile(means, 0.95):.1f}, max {max(means):.1f}")
        print(f"    spread of the leaf means (max less min): {max(means) - min(means):.1f}")
        if spreads:
            print(f"    spread inside a leaf: median {statistics.median(spreads):.1f}, max {max(spreads):.1f}")


if __name__ == "__main__":
    main()
