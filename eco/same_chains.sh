#!/usr/bin/env bash
# Usage: same_chains.sh FROZEN_NETLIST FROZEN_OUT CHANGED_OUT
# Traces the frozen netlist's chains and compares them, chain by chain, with
# those that scan_shift.sh traced in the changed netlist.
set -u
cd "$(dirname "$0")/.."
frozen=$1
frozen_out=$2
changed_out=$3

fail() {
    echo "check FAIL scan_chains $1"
    exit 1
}

[ -f "$changed_out/chains.log" ] || fail "no chain trace in $changed_out"
checks/scan_shift.sh "$frozen" "$frozen_out" > "$frozen_out.log" 2>&1
grep -q "^check PASS scan_coverage" "$frozen_out/chains.log" || fail "frozen netlist not traced, see $frozen_out.log"
lengths() {
    grep "^check [A-Z]* scan_chain/\|^check [A-Z]* scan_coverage" "$1/chains.log" | cut -d' ' -f3-
}
if ! diff <(lengths "$frozen_out") <(lengths "$changed_out") > "$changed_out/chains.diff"; then
    fail "chains differ from the frozen netlist's, see $changed_out/chains.diff"
fi
echo "check PASS scan_chains $(lengths "$changed_out" | grep -c scan_chain/) chains as in the frozen netlist"
