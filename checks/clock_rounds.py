#!/usr/bin/env python3
"""clk_core's tree over a sequence of routed stages: insertion, skew, SRAM lead,
branch means and the leaves that moved, from the sink tables of clock_rounds.tcl."""

import csv
import os
import re
import sys
from collections import defaultdict

CLOCK = "clk_core"
MOVED_NS = 0.010
LISTED = 8


def read(path):
    sinks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["clock"] == CLOCK:
                sinks[row["pin"]] = row
    if not sinks:
        sys.exit(f"clock_rounds: no {CLOCK} sinks in {path}")
    return sinks


def sram(pin):
    return re.search(r"/[AB]_CLK$", pin) is not None


def branch(pin):
    top = pin.split("/")[0]
    match = re.match(r"(bank\[\d\])", top)
    if match:
        return match.group(1)
    for prefix in ("spare", "scan_lockup"):
        if top.startswith(prefix + "_"):
            return prefix
    return top.split(".")[0].split("[")[0]


def mean(values):
    return sum(values) / len(values)


def figures(sinks, key):
    every = [float(row[key]) for row in sinks.values()]
    registers = [float(row[key]) for pin, row in sinks.items() if not sram(pin)]
    return max(every), max(every) - min(every), max(registers) - min(registers), mean(every)


def leads(sinks):
    found = []
    for pin, row in sinks.items():
        if not sram(pin):
            continue
        top = pin.split("/")[0]
        flops = [float(other["nominal_ns"]) for name, other in sinks.items()
                 if name.split("/")[0] == top and not sram(name)]
        found.append(mean(flops) - float(row["nominal_ns"]))
    return min(found), max(found)


def leaves(sinks):
    groups = defaultdict(list)
    cells = {}
    for row in sinks.values():
        groups[row["leaf"]].append(float(row["nominal_ns"]))
        cells[row["leaf"]] = row["leaf_cell"]
    return {leaf: (mean(times), len(times), cells[leaf]) for leaf, times in groups.items()}


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit("usage: clock_rounds.py STAGE.tsv ...")
    stages = [(os.path.splitext(os.path.basename(path))[0], read(path)) for path in paths]

    print(f"{CLOCK} at slow, nominal (the SDC's derates taken out) unless marked derated")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["stage", "sinks", "insertion", "skew", "skew without SRAM pins", "SRAM lead",
              "insertion derated", "skew derated"]
    print("   * - " + "\n     - ".join(header))
    for name, sinks in stages:
        insertion, skew, skew_registers, _ = figures(sinks, "nominal_ns")
        derated, skew_derated, _, _ = figures(sinks, "derated_ns")
        least, most = leads(sinks)
        cells = [name, str(len(sinks)), f"{insertion:.3f}", f"{skew:.3f}", f"{skew_registers:.3f}",
                 f"{least:.3f} to {most:.3f}", f"{derated:.3f}", f"{skew_derated:.3f}"]
        print("   * - " + "\n     - ".join(cells))
    print()

    # Branch means
    branches = sorted({branch(pin) for _, sinks in stages for pin in sinks})
    print("Branch means (ns), registers only")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - branch\n     - " + "\n     - ".join(name for name, _ in stages))
    for group in branches:
        cells = [group]
        for _, sinks in stages:
            times = [float(row["nominal_ns"]) for pin, row in sinks.items() if branch(pin) == group and not sram(pin)]
            cells.append(f"{mean(times):.3f}" if times else "-")
        print("   * - " + "\n     - ".join(cells))
    print()

    # Leaves that moved from one stage to the next
    for (before_name, before), (after_name, after) in zip(stages, stages[1:]):
        old, new = leaves(before), leaves(after)
        moved = []
        for leaf, (time, count, cell) in new.items():
            if leaf in old:
                shift = time - old[leaf][0]
                if abs(shift) >= MOVED_NS:
                    change = cell if cell == old[leaf][2] else f"{old[leaf][2]} to {cell}"
                    if count != old[leaf][1]:
                        change += f", {old[leaf][1]} to {count} sinks"
                    moved.append((shift, leaf, change))
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        moved.sort(key=lambda entry: -abs(entry[0]))
        later = sum(1 for shift, _, _ in moved if shift > 0)
        shifts = [time - old[leaf][0] for leaf, (time, count, cell) in new.items() if leaf in old]
        print(f"{before_name} to {after_name}: {len(moved)} of {len(new)} leaves moved by "
              f"{MOVED_NS * 1000:.0f} ps or more ({later} later, {len(moved) - later} earlier), "
              f"{len(added)} added, {len(removed)} removed; every leaf moved by {min(shifts) * 1000:+.0f} to "
              f"{max(shifts) * 1000:+.0f} ps, {mean(shifts) * 1000:+.0f} ps on average")
        print()
        for shift, leaf, change in moved[:LISTED]:
            print(f"- ``{leaf}`` {shift * 1000:+.0f} ps ({change})")
        for leaf in added[:LISTED]:
            print(f"- ``{leaf}`` added, {new[leaf][1]} sinks at {new[leaf][0]:.3f} ns ({new[leaf][2]})")
        print()


main()
