#!/bin/sh
# TIMER reads across subframe changes in Icarus Verilog
# Usage: tests/subframe/run.sh [--broken]   (from the project root)

set -eu

build=build/bench/subframe
mkdir -p "$build"
config=rtl/crg_config.v

# Copy the configuration unit with the agreement of two samples removed, to show that the check can fail
if [ "${1:-}" = "--broken" ]; then
    echo "subframe: building a copy that takes every synchronized sample"
    sed 's/if (sf_sync == sf_previous)/if (1'"'"'b1)/' "$config" > "$build/crg_config.v"
    if cmp -s "$config" "$build/crg_config.v"; then echo "subframe: FAIL the copy was not changed"; exit 1; fi
    config="$build/crg_config.v"
fi

echo "subframe: compiling"
others=$(ls rtl/*.v | grep -v crg_config.v)
iverilog -g2012 -o "$build/subframe" -s subframe_tb tests/subframe/subframe_tb.v "$config" $others models/*.v

echo "subframe: simulating"
vvp -n "$build/subframe" | tee "$build/run.log"
grep -q "subframe: PASS" "$build/run.log"
