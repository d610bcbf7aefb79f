#!/usr/bin/env bash
# Builds the hist_engine testbench with the kit models and the RTL probes, and runs the sign-off bench list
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

# Runs and period as sign-off takes them from design.json: one line per plusargs entry, and
# the first clock's period, which sign-off adds as the last plusarg
if ! python3 - > "$out/runs.txt" <<'EOF'
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"])
for entry in design["bench"]["plusargs"]:
    print(entry)
EOF
then
    echo "run_bench: cannot read design.json"
    exit 1
fi
period=$(head -n 1 "$out/runs.txt")
mapfile -t runs < <(tail -n +2 "$out/runs.txt")
if [ "${#runs[@]}" -eq 0 ]; then
    echo "run_bench: design.json lists no bench runs"
    exit 1
fi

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

# A run is named after its plusargs, "+test=a +seed=2" as "test=a,seed=2"
run_name() {
    local words
    read -r -a words <<< "$1"
    local IFS=,
    echo "${words[*]#+}"
}

# runs
failed=0
total=0
for entry in "${runs[@]}"; do
    name=$(run_name "$entry")
    log="$out/$name.log"
    read -r -a args <<< "$entry"
    start=$(date +%s%N)
    "$out/obj/bench" "${args[@]}" +period_ns="$period" > "$log" 2>&1
    code=$?
    ms=$(( ($(date +%s%N) - start) / 1000000 ))
    total=$((total + ms))
    last=$(grep -vE "^(- |FIGURE |SIGNOFF |$)" "$log" | tail -n 1)
    grep "^FIGURE " "$log"
    if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE "BENCH FAIL|%Error" "$log"; then
        failed=$((failed + 1))
        grep -m 3 "^ERROR" "$log"
    fi
    printf "%-16s %-12s %6d ms\n" "$name" "$last" "$ms"
done

# bad case: the run with the worst bin latency, bounded one cycle below it, must fail
worst=0
worst_entry=""
for entry in "${runs[@]}"; do
    figure=$(sed -n 's/^FIGURE bin_latency_cycles //p' "$out/$(run_name "$entry").log")
    if [ -n "$figure" ] && [ "$figure" -gt "$worst" ]; then
        worst=$figure
        worst_entry=$entry
    fi
done
if [ -z "$worst_entry" ]; then
    echo "run_bench: no run timed the bin latency"
    failed=$((failed + 1))
else
    bound=$((worst - 1))
    worst_name=$(run_name "$worst_entry")
    log="$out/latency_bad.log"
    read -r -a args <<< "$worst_entry"
    "$out/obj/bench" "${args[@]}" +period_ns="$period" +latency_bound="$bound" > "$log" 2>&1
    line=$(grep -m 1 "^ERROR: .*bin latency .* above the bound" "$log")
    if [ -n "$line" ] && grep -q "^BENCH FAIL" "$log"; then
        printf "%-16s %-12s bound %d on %s\n" latency_bad "failed" "$bound" "$worst_name"
        echo "$line"
    else
        echo "run_bench: latency_bad did not fail with a bound of $bound on $worst_name"
        failed=$((failed + 1))
    fi
fi

echo "run_bench: $failed of $(( ${#runs[@]} + 1 )) runs failed at $period ns, ${total} ms in all"
[ "$failed" -eq 0 ]
