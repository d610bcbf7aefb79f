#!/usr/bin/env bash
# Usage: run_check.sh NAME LOG COMMAND...
# Runs one check into LOG and prints its verdict lines. The check fails when
# the command fails, prints no verdict or prints a FAIL; a command that stops
# without a verdict gets a FAIL line of its own.
set -u
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep "^check \(PASS\|FAIL\) " "$log"
if ! grep -q "^check \(PASS\|FAIL\) " "$log" || { [ $status -ne 0 ] && ! grep -q "^check FAIL " "$log"; }; then
    reason=$(grep -m1 -E "^(\[ERROR|Error|ERROR)" "$log")
    echo "check FAIL $name stopped with status $status: ${reason:-no verdict}, see $log"
    exit 1
fi
if [ $status -ne 0 ] || grep -q "^check FAIL " "$log"; then
    exit 1
fi
