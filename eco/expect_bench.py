#!/usr/bin/env python3
"""Usage: expect_bench.py REPORT ITEM...
Passes when the sign-off bench failed on exactly the named runs."""

import json
import sys

report_path, expected = sys.argv[1], set(sys.argv[2:])
try:
    bench = json.load(open(report_path))["checks"]["bench"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"expect_bench: no bench result in {report_path} ({error})")
runs = {item["name"]: item["status"] for item in bench["items"] if item["name"].startswith("run/")}
failed = {name for name, status in runs.items() if status != "pass"}
if not runs or failed != expected:
    print(f"expect_bench: failed runs {sorted(failed)}, expected {sorted(expected)}")
    sys.exit(1)
print(f"expect_bench: {len(runs)} runs, failing exactly {', '.join(sorted(failed))}")
