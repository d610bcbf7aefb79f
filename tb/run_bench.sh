#!/usr/bin/env bash
# Builds the hist_engine testbench once with the kit models and runs every test
set -u
cd "$(dirname "$0")/.."

if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_bench: PDK_ROOT is not set"
    exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=build/bench
mkdir -p "$out"

# build
if ! verilator --binary --timing -Wno-fatal -DFUNCTIONAL \
    tb/hist_engine_tb.sv rtl/*.v \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    --top-module hist_engine_tb -j 4 --Mdir "$out/obj" -o bench > "$out/build.log" 2>&1; then
    grep -E "^%Error" "$out/build.log" | head -20
    echo "run_bench: build failed, see $out/build.log"
    exit 1
fi

# runs
tests="basic thresholds wall random workload reset_tdc reset_core reset_rd reset_min reset_sweep"
failed=0
total=0
for test in $tests; do
    log="$out/$test.log"
    start=$(date +%s%N)
    "$out/obj/bench" +test="$test" +period_ns=6.944 > "$log" 2>&1
    code=$?
    ms=$(( ($(date +%s%N) - start) / 1000000 ))
    total=$((total + ms))
    last=$(grep -vE "^(- |FIGURE |SIGNOFF |$)" "$log" | tail -n 1)
    grep "^FIGURE " "$log"
    if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE "BENCH FAIL|%Error" "$log"; then
        failed=$((failed + 1))
        grep -m 3 "^ERROR" "$log"
    fi
    printf "%-12s %-12s %6d ms\n" "$test" "$last" "$ms"
done
echo "run_bench: $failed of $(echo $tests | wc -w) runs failed, ${total} ms in all"
[ "$failed" -eq 0 ]
