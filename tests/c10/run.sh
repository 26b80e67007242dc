#!/usr/bin/env bash
# Core gate check of transfers from clk_div2 and clk_div4
# Usage: tests/c10/run.sh [--broken]   (from the project root)

set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "c10: FAIL $*"
    exit 1
}

case "${1:-}" in
    ""|--broken) ;;
    *) fail "unknown argument $1 (usage: tests/c10/run.sh [--broken])" ;;
esac

build=${C10_BUILD:-build/bench/c10}
threads=${THREADS:-2}
rtl=(rtl/*.v)
mkdir -p "$build"
start=$(date +%s)

# Registers that the monitor watches, by their flattened names
# select_valid stands for the select fields and the quadruplet bus that it qualifies, and
# sym_start for the symbol index.
watched=(
    u_mapper.u_reader.quad_bus
    u_mapper.u_sequencer.select_valid
    u_mapper.u_sequencer.select_marker
    u_mapper.u_sequencer.select_control
    u_mapper.u_sequencer.select_tuser
    u_mapper.u_sequencer.select_tlast
    u_mapper.u_sequencer.select_symbol_end
    u_mapper.u_sequencer.issued_groups
    u_mapper.u_sequencer.claimed_beats
    u_mapper.u_window_read.job_write
    'u_mapper.u_window_read.job_queue[0]'
    'u_mapper.u_window_read.job_queue[1]'
    'u_mapper.u_window_read.job_queue[2]'
    'u_mapper.u_window_read.job_queue[3]'
    'u_mapper.u_window_read.job_sections[0]'
    'u_mapper.u_window_read.job_sections[1]'
    'u_mapper.u_window_read.job_sections[2]'
    'u_mapper.u_window_read.job_sections[3]'
    u_mapper.u_strobe.sym_start
    u_mapper.u_strobe.sym_index
    u_scheduler.skip_toggle
)

# Copy the RTL with the core gate closed after every clk_div4 edge, to show that the check can fail
if [ "${1:-}" = "--broken" ]; then
    echo "c10: building a copy with the core gate closed after every clk_div4 edge"
    rm -rf "$build/rtl"
    mkdir -p "$build/rtl"
    cp rtl/*.v "$build/rtl/"
    python3 tests/c10/break_gate.py "$build/rtl" || fail "the copy was not made"
    rtl=("$build"/rtl/*.v)
fi

# Find every clk_div2 and clk_div4 register that a clk_core_gated register reads
echo "c10: flattening the RTL with yosys"
yosys -q -l "$build/flatten.log" -p "read_verilog -sv ${rtl[*]} models/*.v; hierarchy -top crg; proc; flatten; memory; opt_clean; write_json $build/crg_flat.json" \
    > /dev/null 2>&1 || fail "yosys did not flatten the RTL (see $build/flatten.log)"
python3 tests/c10/crossings.py "$build/crg_flat.json" "${watched[@]}" || fail "the crossing registers differ from the watched ones"
rm -f "$build/crg_flat.json"

# Build the locked testbench with the monitor bound into crg
echo "c10: building the testbench with Verilator"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module crg_c10_tb -Itb \
    --Mdir "$build/obj" -o Vcrg_c10_tb tests/c10/crg_c10_tb.sv tests/c10/crg_gate_monitor.sv tb/crg_tb.sv \
    "${rtl[@]}" models/*.v > "$build/build.log" 2>&1 || fail "the testbench did not build (see $build/build.log)"

# Run the bench runs of the sign-off, or the workload alone on the broken copy
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
    || fail "no bench runs in design.json"
[ "${1:-}" = "--broken" ] && runs="+test=workload"
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))') \
    || fail "no clk_core period in design.json"

status=0
index=0
while read -r arguments; do
    index=$((index + 1))
    log=$build/run$index.log
    echo "c10: run $arguments"
    timeout 600 "$build/obj/Vcrg_c10_tb" $arguments +period_ns="$period" > "$log" 2>&1
    grep -E "^BENCH|c10: " "$log" | sed 's/^/  /'
    if ! grep -q "^BENCH PASS" "$log"; then
        echo "c10: the testbench did not pass in $log"
        status=1
    fi
    if ! grep -q "^c10: PASS" "$log"; then
        echo "c10: the monitor did not pass in $log"
        status=1
    fi
done <<< "$runs"

echo "c10: $index runs in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "a transfer into clk_core_gated was not checked or arrived with the gate closed"
echo "c10: PASS"
