#!/usr/bin/env bash
# Seed sweep of bench runs
# Usage: tests/seeds/run.sh [TEST] [FIRST_SEED] [LAST_SEED]   (from the project root)

set -uo pipefail
cd "$(dirname "$0")/../.."

test=${1:-reset_fh}
first=${2:-1}
last=${3:-40}
build=${SEEDS_BUILD:-build/bench/seeds}
threads=${THREADS:-2}
mkdir -p "$build"

# Build the locked testbench
echo "seeds: building the testbench with Verilator"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module crg_tb -Itb \
    --Mdir "$build/obj" -o Vcrg_tb tb/crg_tb.sv rtl/*.v models/*.v > "$build/build.log" 2>&1 \
    || { echo "seeds: FAIL the testbench did not build (see $build/build.log)"; exit 1; }
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))') \
    || { echo "seeds: FAIL no clk_core period in design.json"; exit 1; }

# Play the test with each seed
failed=()
for seed in $(seq "$first" "$last"); do
    log=$build/$test.$seed.log
    timeout 600 "$build/obj/Vcrg_tb" +test="$test" +seed="$seed" +period_ns="$period" > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log"; then
        echo "seeds: $test seed $seed PASS"
    else
        echo "seeds: $test seed $seed FAIL: $(grep -m1 ERROR "$log")"
        failed+=("$seed")
    fi
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "seeds: FAIL $test fails with ${#failed[@]} of $((last - first + 1)) seeds: ${failed[*]}"
    exit 1
fi
echo "seeds: PASS $test passes with seeds $first to $last"
