#!/usr/bin/env bash
# crg scan shift simulation

set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
run_dir=${RUN_DIR:-$project/build/flow/${RUN:-main}}
database=${SCAN_ODB:-$run_dir/6_1_stitch.odb}
chains=${SCAN_CHAINS:-$run_dir/reports/scan_chains.txt}
work=${SCAN_WORK:-$run_dir/scan_shift}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"
start=$(date +%s)

# Write the netlist of the database
# A netlist given in SCAN_NETLIST is simulated as it is.
if [ -n "${SCAN_NETLIST:-}" ]; then
    netlist=$SCAN_NETLIST
    echo "scan: netlist $netlist"
else
    netlist=$work/crg.v
    echo "scan: writing the netlist of $database"
    [ -f "$database" ] || { echo "scan: FAIL no database $database"; exit 1; }
    SCAN_ODB=$database SCAN_NETLIST=$netlist openroad -no_init -exit "$project/tests/scan/write_netlist.tcl" \
        > "$work/write_netlist.log" 2>&1 || { tail "$work/write_netlist.log"; echo "scan: FAIL netlist not written"; exit 1; }
fi
[ -f "$chains" ] || { echo "scan: FAIL no chain list $chains"; exit 1; }

# Drop the physical-only cells, which have no pins
sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$/d' "$netlist" > "$work/crg_logic.v"

# Short chain 9 in the copy when asked, to show that the test can fail
if [ "${1:-}" = "--broken" ]; then
    python3 "$project/tests/scan/break_chain.py" "$work/crg_logic.v" "$chains" 9
fi

# Build the cell models from the Liberty functions
# Yosys leaves out the integrated clock gates, so the project's gate model is renamed for each
# threshold flavour.
echo "scan: building cell models from Liberty"
libraries=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libraries+=("$(ls "$library"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
    || { echo "scan: FAIL cell models not built"; exit 1; }
for flavour in L R SL; do
    for drive in 1 2 3 4; do
        sed "s/ICGx1_ASAP7_75t_R/ICGx${drive}_ASAP7_75t_$flavour/" "$project/models/ICGx1_ASAP7_75t_R.v"
    done
done > "$work/clock_gates.v"

# List the expected chain lengths by scan port index
awk -F'\t' 'NR > 1 { printf "%x\n", $3 }' "$chains" > "$work/lengths.hex"
[ "$(wc -l < "$work/lengths.hex")" -eq 32 ] || { echo "scan: FAIL $chains does not list 32 chains"; exit 1; }
awk -F'\t' 'NR > 1 { count[$2]++; flops[$2] += $3 } END { for (clock in count) printf "scan: %-9s %2d chains, %5d flops\n", clock, count[clock], flops[clock] }' "$chains" | sort

# Check that the chains hold every scan flop of the netlist but the spares
# Spare cells are named spare_*, and their flops stay off the chains with every input tied low.
spares=$(grep -cE '^ +[A-Za-z0-9_]+ +spare_[A-Za-z0-9_]+ +\(' "$work/crg_logic.v" || true)
spare_flops=$(grep -cE '^ +SDFH[A-Za-z0-9_]* +spare_' "$work/crg_logic.v" || true)
scan_flops=$(( $(grep -cE '^ +SDFH' "$work/crg_logic.v" || true) - spare_flops ))
listed=$(awk -F'\t' 'NR > 1 { total += $3 } END { print total }' "$chains")
echo "scan: $spares spare cells in the netlist, $spare_flops of them scan flops off the chains"
echo "scan: $scan_flops scan flops in the netlist, $listed on the listed chains"
[ "$scan_flops" -eq "$listed" ] || { echo "scan: FAIL the chains do not hold every scan flop"; exit 1; }

# Compile and shift
echo "scan: compiling with Icarus"
iverilog -g2012 -o "$work/crg_scan.vvp" -s crg_scan_tb \
    "$project/tests/scan/crg_scan_tb.v" "$work/crg_logic.v" "$work/cells.v" "$work/clock_gates.v" \
    "$project/models/fakeram7_128x64.v" "$project/models/fakeram_256x64.v" "$project/models/fakeregfile_128x64.v" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "scan: FAIL compile"; exit 1; }
vvp -n "$work/crg_scan.vvp" +lengths="$work/lengths.hex" +seed="${SCAN_SEED:-1}" | tee "$work/shift.log"
echo "scan: $(( $(date +%s) - start )) s"
grep -q '^scan: PASS' "$work/shift.log"
