#!/usr/bin/env bash
# Builds the hist_engine testbench once with the kit models and runs every test
set -u
cd "$(dirname "$0")/.."

if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_bench: PDK_ROOT is not set"
    exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${BENCH_OUT:-build/bench}
jobs=${BENCH_JOBS:-4}
mkdir -p "$out"

# build, with the RTL probes of the latency monitor
if ! verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DRTL_PROBES \
    tb/hist_engine_tb.sv rtl/*.v \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    --top-module hist_engine_tb -j "$jobs" --Mdir "$out/obj" -o bench > "$out/build.log" 2>&1; then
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

# bad case: the run with the worst bin latency, bounded one cycle below it, must fail
worst=0
worst_test=""
for test in $tests; do
    figure=$(sed -n 's/^FIGURE bin_latency_cycles //p' "$out/$test.log")
    if [ -n "$figure" ] && [ "$figure" -gt "$worst" ]; then
        worst=$figure
        worst_test=$test
    fi
done
if [ -z "$worst_test" ]; then
    echo "run_bench: no run timed the bin latency"
    failed=$((failed + 1))
else
    bound=$((worst - 1))
    log="$out/latency_bad.log"
    "$out/obj/bench" +test="$worst_test" +period_ns=6.944 +latency_bound="$bound" > "$log" 2>&1
    line=$(grep -m 1 "^ERROR: .*bin latency .* above the bound" "$log")
    if [ -n "$line" ] && grep -q "^BENCH FAIL" "$log"; then
        printf "%-12s %-12s bound %d on %s\n" latency_bad "failed" "$bound" "$worst_test"
        echo "$line"
    else
        echo "run_bench: latency_bad did not fail with a bound of $bound on $worst_test"
        failed=$((failed + 1))
    fi
fi

echo "run_bench: $failed of $(( $(echo $tests | wc -w) + 1 )) runs failed, ${total} ms in all"
[ "$failed" -eq 0 ]
