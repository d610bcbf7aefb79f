#!/usr/bin/env bash
# Usage: xstate.sh [FILE...]
# Four-state reset simulation of the RTL in Icarus. Each FILE replaces the
# design file of the same name.
set -u
cd "$(dirname "$0")/.."
out=${CHECKS_OUT:-build/checks}/xstate
mkdir -p "$out"

fail() {
    echo "check FAIL xstate $1"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v iverilog > /dev/null || fail "iverilog not found"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Design files, with replacements by file name
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json unreadable"
for replacement in "$@"; do
    [ -f "$replacement" ] || fail "no file $replacement"
    name=$(basename "$replacement")
    case " $files " in
        *"/$name "*) files=$(echo " $files " | sed "s| [^ ]*/$name | $replacement |") ;;
        *) fail "$name replaces no design file" ;;
    esac
done

# Icarus does not support some of the kit's specify paths, which carry only
# zero delays, so its notes about them are dropped from the log.
iverilog -g2012 -DFUNCTIONAL -s xstate_tb -o "$out/xstate.vvp" checks/xstate_tb.sv $files \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" 2>&1 \
    | grep -v "sorry: ifnone with an edge-sensitive path" > "$out/build.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { head -20 "$out/build.log"; fail "build failed, see $out/build.log"; }

vvp -n "$out/xstate.vvp" > "$out/run.log" 2>&1 || fail "simulation stopped, see $out/run.log"

# One verdict for each of the five outputs, and no assertion or error in the run
grep "^check " "$out/run.log"
count=$(grep -c "^check \(PASS\|FAIL\) xstate/" "$out/run.log")
[ "$count" -eq 5 ] || fail "$count verdicts in $out/run.log, 5 expected"
grep -v "^check " "$out/run.log" | grep -qiE "error|assert" && fail "errors in $out/run.log"
! grep -q "^check FAIL" "$out/run.log"
