#!/usr/bin/env python3
"""Markers of the stricter antenna deck, from its KLayout report database."""

import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

RATIO = re.compile(r"\[#(m\d|tm\d)_ratio\] float: ([0-9.eE+-]+)")

# Sign-off's help (section closing, ihp-sg13g2) lets a cumulative metal ratio
# of up to 220 stand under this deck, against the kit's limit of 200. Only
# the metal rules carry a ratio, so a marker of any other rule fails.
ALLOWED = 220.0

failures = []


def report(item, ok, detail):
    print(f"check {'PASS' if ok else 'FAIL'} {item} {detail}")
    if not ok:
        failures.append(item)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_strict.py REPORT.lyrdb TOPCELL")
    path, top = sys.argv[1:]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        report("antenna_strict", False, f"unreadable report: {error}")
        return

    # The deck lists every rule it ran as a category, marked or not
    rules = [category.findtext("name", "").strip("'") for category in root.iter("category")]
    if not rules or root.findtext("top-cell") != top:
        report("antenna_strict", False, f"{len(rules)} rules for top cell {root.findtext('top-cell')} "
               f"where the deck's rules for {top} were expected")
        return

    # Markers by rule, each with its gate and its cumulative metal ratio
    markers = defaultdict(list)
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        gate = next((text[len("polygon: "):] for text in values if text.startswith("polygon: ")), "no polygon")
        ratios = [float(match.group(2)) for text in values for match in [RATIO.search(text)] if match]
        markers[rule].append((gate, sum(ratios) if ratios else None))

    allowed = 0
    for rule in sorted(markers):
        gates = markers[rule]
        over = [(gate, ratio) for gate, ratio in gates if ratio is None or ratio > ALLOWED]
        worst = max((ratio for gate, ratio in gates if ratio is not None), default=None)
        figure = f", cumulative metal ratio up to {worst:.2f}" if worst is not None else ", no ratio"
        if over:
            report(f"antenna_strict/{rule}", False, f"{len(over)} of {len(gates)} markers over {ALLOWED:g} or "
                   f"without a ratio{figure}, first gate {over[0][0]}")
        else:
            allowed += len(gates)
            for gate, ratio in gates:
                print(f"note antenna_strict/{rule} gate {gate} cumulative metal ratio {ratio:.2f}, "
                      f"over 200 and within {ALLOWED:g}")
    if not failures:
        report("antenna_strict/markers", True, f"{allowed} markers, each within a cumulative metal ratio of "
               f"{ALLOWED:g}, in {len(rules)} rules")


main()
print(f"check: {len(failures)} failed")
sys.exit(1 if failures else 0)
