#!/usr/bin/env bash
# crg idle power against full load

set -uo pipefail
cd "$(dirname "$0")/.."

odb=${ODB:-build/flow/${RUN:-main}/final.odb}
out=${OUT:-build/metrics/power}
export PROJECT_DIR=$PWD
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export THREADS=${THREADS:-4}
export ASAP7_USE_VT=${ASAP7_USE_VT:-$(sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)}
platform=$FLOW_HOME/platforms/asap7

fail() {
    echo "power: FAIL $*"
    exit 1
}

[ -f "$odb" ] || fail "$odb is missing"
odb=$(realpath "$odb")
rm -rf "$out"
mkdir -p "$out"

# Write the netlist of the database without its physical cells
echo "power: netlist of $odb"
cat > "$out/netlist.tcl" <<EOF
read_db $odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        if {[\$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { lappend physical [\$master getName] }
    }
}
write_verilog -remove_cells \$physical $out/netlist_raw.v
EOF
openroad -no_init -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || fail "the netlist was not written (see $out/netlist.log)"

# Model the cells from their Liberty functions
# Liberty gives no model of the clock gate, so the project's own is renamed for each threshold
# and drive.
libs=()
for vt in $ASAP7_USE_VT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)")
    done
done
echo "power: cell models from ${#libs[@]} Liberty files"
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $out/cells_liberty.v" \
    > /dev/null 2>&1 || fail "the cell models were not written (see $out/cells.log)"
for tag in L SL; do
    for drive in 1 2 3 4; do
        sed "s/ICGx1_ASAP7_75t_R/ICGx${drive}_ASAP7_75t_$tag/" models/ICGx1_ASAP7_75t_R.v
    done
done > "$out/clock_gates.v"

# Trace cell pins only
# The power analysis reads pins of cell instances, so the wires of the netlist and the insides
# of the cell models are left out of the trace to keep it small.
awk '/^module / { on = 1; delete ports }
     /^  (input|output) / { name = $NF; sub(/;$/, "", name); ports[name] = 1 }
     /^  (wire|reg) / && on { name = $NF; sub(/;$/, "", name); if (!(name in ports)) { print "/*verilator tracing_off*/"; on = 0 } }
     { print }
     /^endmodule/ && !on { print "/*verilator tracing_on*/" }' "$out/cells_liberty.v" > "$out/cells.v"
awk '/^ wire / && !off { print "/*verilator tracing_off*/"; off = 1 }
     off == 1 && !/^ wire / && NF { print "/*verilator tracing_on*/"; off = 2 }
     { print }' "$out/netlist_raw.v" > "$out/netlist.v"

# Build the testbench on the netlist
# Cells named by the synthesis start with an underscore, which Verilator leaves out of the
# trace unless told otherwise. On a netlist with a clock tree and SAIF tracing, Verilator 5.046
# stops in its localize pass (internal error) and its gate pass (segmentation fault), so both
# passes are off. The build took 8 minutes on the routed netlist of run freeze2, and is
# limited to 40.
echo "power: building the testbench on the netlist"
timeout 2400 verilator --binary --timing --trace-saif -fno-gate -fno-localize -j "$THREADS" --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module crg_power_tb -Itb --Mdir "$out/obj" -o Vcrg_power_tb \
    tests/power/crg_power_tb.vlt tests/power/crg_power_tb.sv tb/crg_tb.sv \
    "$out/netlist.v" "$out/cells.v" "$out/clock_gates.v" models/ICGx1_ASAP7_75t_R.v \
    models/fakeram7_128x64.v models/fakeram_256x64.v models/fakeregfile_128x64.v \
    > "$out/build.log" 2>&1 || fail "the testbench did not build within 40 minutes (see $out/build.log)"
bench=$out/obj/Vcrg_power_tb

# Run the workload once for its window marks
period=$(sed -n '/"clocks"/,/period_ns/s/.*"period_ns": *\([0-9.]*\).*/\1/p' design.json | head -1)
[ -n "$period" ] || fail "no clock period in design.json"
echo "power: workload run on the netlist at $period ns"
"$bench" +test=workload +period_ns="$period" > "$out/workload.log" 2>&1
grep -E "^BENCH|output beats" "$out/workload.log" | sed 's/^/power: bench: /'
declare -A marks
for name in full_load_start_ns full_load_end_ns idle_start_ns idle_end_ns; do
    marks[$name]=$(sed -n "s/^FIGURE $name \([0-9.]*\)$/\1/p" "$out/workload.log")
    [ -n "${marks[$name]}" ] || fail "the workload run printed no FIGURE $name (see $out/workload.log)"
done
echo "power: full load ${marks[full_load_start_ns]} to ${marks[full_load_end_ns]} ns," \
    "idle ${marks[idle_start_ns]} to ${marks[idle_end_ns]} ns"

# Dump each window's activity
# Both windows run at once, each in its own simulation up to its end.
"$bench" +test=workload +period_ns="$period" +activity="$out/full_raw.saif" \
    +from_ns="${marks[full_load_start_ns]}" +to_ns="${marks[full_load_end_ns]}" > "$out/full.log" 2>&1 &
full_job=$!
"$bench" +test=workload +period_ns="$period" +activity="$out/idle_raw.saif" \
    +from_ns="${marks[idle_start_ns]}" +to_ns="${marks[idle_end_ns]}" > "$out/idle.log" 2>&1 &
idle_job=$!
wait $full_job || fail "the full-load window run failed (see $out/full.log)"
wait $idle_job || fail "the idle window run failed (see $out/idle.log)"
python3 scripts/idle_power.py "$out/full_raw.saif" "$out/full.saif" \
    "${marks[full_load_start_ns]}" "${marks[full_load_end_ns]}" || fail "the full-load activity is unusable"
python3 scripts/idle_power.py "$out/idle_raw.saif" "$out/idle.saif" \
    "${marks[idle_start_ns]}" "${marks[idle_end_ns]}" || fail "the idle activity is unusable"

# Measure both windows on the database
ODB=$odb FULL_SAIF=$out/full.saif IDLE_SAIF=$out/idle.saif SAIF_SCOPE=crg_power_tb/bench/dut \
    openroad -no_init -exit -threads "$THREADS" scripts/idle_power.tcl 2>&1 | tee "$out/power.log"
