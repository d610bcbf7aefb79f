#!/bin/sh
# Usage: source_copy.sh OUT PATCH...
# Copies the RTL, bench, model, cases and design.json to OUT, applies the
# patches there and points the copy's design.json at the copied files.
set -eu
out=$1
shift
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model tests design.json "$out"
for patch in "$@"; do
    patch -s -p1 -d "$out" < "$patch"
done
python3 - "$out" <<'PY'
import json, os, sys
out = sys.argv[1]
path = os.path.join(out, "design.json")
design = json.load(open(path))
def moved(name):
    return os.path.join(out, name) if os.path.exists(os.path.join(out, name)) else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
