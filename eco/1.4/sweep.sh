#!/usr/bin/env bash
# Seed sweep of the release 1.4 bench
# Usage: eco/1.4/sweep.sh SOURCE_DIR BUILD_DIR [RTL_DIR]   (from the project root)

set -uo pipefail
cd "$(dirname "$0")/../.."

src=${1:?source folder}
build=${2:?build folder}
rtl=${3:-$src/rtl}
first=${FIRST_SEED:-1}
last=${LAST_SEED:-40}
jobs=${JOBS:-8}
cases=$src/tests/cases
mkdir -p "$build"

# Runs as TEST, TEST:CASE or TEST:CASE:PLUSARG, or the list in RUNS
# A run of the reset_sweep case also takes Verilator's random start state from its seed.
# late_strobes=0 leaves out the strobes of symbols 3 to 13 that the case asks for, and
# late_strobes=1 sends them after every subframe.
runs=(stalls window reset_core reset_fh reset_h reset_sweep
      reset_fh:reset_cuts reset_fh:reset_lag reset_fh:reset_sweep reset_all:reset_sweep
      reset_fh:reset_lag:late_strobes=0 reset_fh:reset_fh:late_strobes=1 reset_fh:reset_cuts:late_strobes=1)
[ -n "${RUNS:-}" ] && read -r -a runs <<< "$RUNS"

# Build the bench of the source folder on the chosen RTL
echo "sweep: building the testbench of $src/tb on $rtl"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module crg_tb -I"$src/tb" \
    --Mdir "$build/obj" -o Vcrg_tb "$src/tb/crg_tb.sv" "$rtl"/*.v models/*.v > "$build/build.log" 2>&1 \
    || { echo "sweep: FAIL the testbench did not build (see $build/build.log)"; exit 1; }
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))' "$src/design.json") \
    || { echo "sweep: FAIL no clk_core period in $src/design.json"; exit 1; }
[ -f "$cases/reset_cuts/meta.hex" ] || { echo "sweep: FAIL no cases in $cases"; exit 1; }

# Split a run into its test, case, plusarg and log name
split_run() {
    local fields
    IFS=: read -r -a fields <<< "$1"
    test=${fields[0]}
    case=${fields[1]:-$test}
    plusarg=${fields[2]:-}
    name=$test.$case${plusarg:+.$plusarg}
}

run_one() {
    local test case plusarg name extra=""
    split_run "$1"
    [ "$case" = reset_sweep ] && extra="+verilator+rand+reset+2 +verilator+seed+$2"
    [ -n "$plusarg" ] && extra="$extra +$plusarg"
    # shellcheck disable=SC2086
    timeout 900 "$build/obj/Vcrg_tb" +test="$test" +case="$case" +cases="$cases" +seed="$2" \
        +period_ns="$period" $extra > "$build/$name.$2.log" 2>&1
    echo "exit $?" >> "$build/$name.$2.log"
}
export -f split_run run_one
export build period cases

# Play every run and seed
echo "sweep: ${#runs[@]} runs, seeds $first to $last, $jobs at a time"
for run in "${runs[@]}"; do
    for seed in $(seq "$first" "$last"); do echo "$run $seed"; done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$0" "$1"'

# Collect the failures
status=0
printf '%-12s %-12s %-15s %5s %5s  %s\n' test case plusarg runs fails "failing seeds"
for run in "${runs[@]}"; do
    split_run "$run"
    failed=()
    for seed in $(seq "$first" "$last"); do
        log=$build/$name.$seed.log
        if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -1)" != "BENCH PASS" ] || ! grep -q '^exit 0$' "$log"; then
            failed+=("$seed")
            echo "sweep: $test $case${plusarg:+ +$plusarg} seed $seed FAIL: $(grep -m1 -E 'ERROR|BENCH FAIL|^exit [1-9]' "$log" 2>/dev/null || echo 'no log')" >&2
        fi
    done
    printf '%-12s %-12s %-15s %5d %5d  %s\n' "$test" "$case" "${plusarg:--}" $((last - first + 1)) ${#failed[@]} \
        "${failed[*]:-}"
    [ ${#failed[@]} -eq 0 ] || status=1
done
[ $status -eq 0 ] && echo "sweep: PASS" || echo "sweep: FAIL"
exit $status
