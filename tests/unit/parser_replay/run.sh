#!/bin/sh
# Parser replay unit test at two and six carriers
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl}
build=$root/build/unit/parser_replay
mkdir -p "$build"

status=0
for carriers in 2 6; do
    # Build the parser with its store
    echo "parser_replay: building for $carriers carriers from $rtl"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb -GCARRIERS=$carriers \
        --Mdir "$build/obj$carriers" -o tb "$root/tests/unit/parser_replay/tb.sv" "$rtl/crg_desc_parser.v" \
        "$rtl/crg_desc_store.v" "$rtl/crg_sram_desc.v" "$root/models/fakeram7_128x64.v" \
        > "$build/build$carriers.log" 2>&1 || { echo "parser_replay: FAIL build (see $build/build$carriers.log)"; exit 1; }

    # Play the cases
    "$build/obj$carriers/tb" | tee "$build/run$carriers.log" | grep -E "^(parser_replay|pass|FAIL|PASS)"
    grep -q "^PASS" "$build/run$carriers.log" || status=1
done
exit $status
