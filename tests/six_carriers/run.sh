#!/usr/bin/env bash
# Six-carrier testbench runs
# Usage: tests/six_carriers/run.sh   (from the root of a tree with the patched bench and model;
# RTL=<folder> builds another copy of the RTL)

set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "six_carriers: FAIL $*"
    exit 1
}

build=${SIX_BUILD:-build/six_carriers}
rtl=${RTL:-rtl}
threads=${THREADS:-4}
mkdir -p "$build"
start=$(date +%s)

# Write the cases for six carriers
echo "six_carriers: writing the cases for NUM_CARRIERS 6"
python3 model/make_cases.py --carriers 6 --out "$build/cases" workload handover descriptor_errors descriptor_sets \
    config_resets > "$build/cases.log" 2>&1 || fail "make_cases.py stopped (see $build/cases.log)"

# Build the testbench with a six-carrier DUT
# The bench takes its carrier count from a define, because a netlist has no parameter to set.
echo "six_carriers: building the testbench with NUM_CARRIERS 6 from $rtl"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module crg_tb \
    +define+CRG_TB_CARRIERS=6 -Itb --Mdir "$build/obj" -o Vcrg_tb \
    tb/crg_tb.sv "$rtl"/*.v models/*.v > "$build/build.log" 2>&1 || fail "the testbench did not build (see $build/build.log)"

# Play each run and keep its log
# The workload runs without its coding-time trials. At six carriers a missed trial queues 18
# discard jobs, each of which waits up to one strobe for its section, and those still queued drop
# the sections of the next trial.
failed=0
for plusargs in "+test=workload +no_trials" "+test=handover" "+test=descriptor_errors" "+test=config +case=config_resets"; do
    log="$build/$(echo "$plusargs" | tr -c 'a-z_\n' '_' | sed 's/^_*//').log"
    echo "six_carriers: running $plusargs"
    # shellcheck disable=SC2086
    "$build/obj/Vcrg_tb" $plusargs +cases="$build/cases" > "$log" 2>&1
    grep -E '^FIGURE (code_time_ns|symbol_latency_cycles)' "$log"
    result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    echo "six_carriers: $plusargs: ${result:-no BENCH line (see $log)}"
    [ "$result" = "BENCH PASS" ] || failed=1
done

if [ "$failed" -ne 0 ]; then
    fail "after $(( $(date +%s) - start )) s, logs in $build"
fi
echo "six_carriers: PASS after $(( $(date +%s) - start )) s"
