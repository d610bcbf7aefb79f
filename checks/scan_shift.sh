#!/usr/bin/env bash
# Usage: scan_shift.sh NETLIST [OUTPUT_FOLDER]
# Traces the scan chains of a netlist and shifts a pattern through all of them
# in Icarus: with the resets released, with every raw reset low, and with
# each raw reset low alone.
set -u
cd "$(dirname "$0")/.."
netlist=${1:-}
out=${2:-build/checks/scan_shift}
mkdir -p "$out"

fail() {
    echo "check FAIL scan_shift $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in yosys iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Netlist as Yosys reads it, cells from the typical Liberty
yosys -q -l "$out/yosys.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_verilog $netlist
    hierarchy -top hist_engine
    write_json $out/netlist.json" > /dev/null 2>&1 || fail "yosys could not read $netlist, see $out/yosys.log"

# Chains, chain table and delayed netlist
python3 checks/scan_chains.py "$out/netlist.json" "$netlist" "$out" > "$out/chains.log" 2>&1
traced=$?
grep "^check " "$out/chains.log"
[ "$(grep -c '^check ' "$out/chains.log")" -eq 11 ] || fail "chain trace stopped, see $out/chains.log"

# Shift runs
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -I "$out" -o "$out/shift.vvp" checks/scan_shift_tb.sv \
    "$out/netlist.v" "$out/delayed_cells.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" 2>&1 \
    | grep -v "sorry: ifnone with an edge-sensitive path" > "$out/build.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { head -20 "$out/build.log"; fail "build failed, see $out/build.log"; }

status=$traced
for run in released resets_low core_low tdc_low rd_low; do
    vvp -n "$out/shift.vvp" +run=$run > "$out/$run.log" 2>&1
    verdict=$(grep "^check \(PASS\|FAIL\) scan_shift/$run" "$out/$run.log")
    if [ -z "$verdict" ]; then
        echo "check FAIL scan_shift/$run simulation stopped, see $out/$run.log"
        status=1
    else
        echo "$verdict"
        case $verdict in check\ FAIL*) status=1 ;; esac
    fi
done
exit $status
