#!/bin/sh
# Scan shift simulation of every chain in a stage database, in Verilator
set -eu
cd "$(dirname "$0")/.."
ODB=${ODB:-build/achillea_lin/5_2_stitch.odb}
ORDER=${ORDER:-$(dirname "$ODB")/reports/scan_chains.order}
WORK=${SCAN_WORK:-build/scan_sim}
THREADS=${SCAN_THREADS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME

fail() {
    echo "scan shift: $1"
    echo "scan shift: FAIL"
    exit 1
}

for file in "$ODB" "$ORDER"; do
    [ -f "$file" ] || fail "no $file"
done
rm -rf "$WORK/obj_dir" "$WORK"/shift_*.log
mkdir -p "$WORK"
echo "scan shift: $ODB, order $ORDER"

# Netlist, masters in use, Liberty files
BUILD=$(dirname "$ODB") ODB=$ODB SCAN_OUT=$WORK openroad -exit -no_init -threads 1 scripts/scan_shift_netlist.tcl \
    > "$WORK/netlist.log" 2>&1 || fail "netlist not written, see $WORK/netlist.log"

# Cell models, bench and stimulus
python3 scripts/scan_shift.py prepare --work "$WORK" --order "$ORDER" --netlist "$WORK/netlist.v" \
    --masters "$WORK/masters.txt" --libraries "$WORK/libraries.txt" || fail "bench not written"
yosys -q -l "$WORK/cells.log" -s "$WORK/cells.ys" > /dev/null 2>&1 || fail "cell models not written, see $WORK/cells.log"

# Warnings are off: the netlist leaves nets unused, the macro model uses blocking
# assignments and the clock-gate model is a latch. Errors still stop the build.
verilator --binary --timing -j "$THREADS" --top-module scan_shift_tb -Mdir "$WORK/obj_dir" -o scan_shift_sim \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
    "$WORK/scan_shift_tb.v" "$WORK/netlist.v" "$WORK/liberty_cells.v" "$WORK/own_cells.v" model/fakeregfile_64x64.v \
    > "$WORK/verilator.log" 2>&1 || fail "Verilator build failed, see $WORK/verilator.log"

# Two runs from different random states stand in for X
for seed in 1 2; do
    (cd "$WORK" && ./obj_dir/scan_shift_sim +verilator+rand+reset+2 +verilator+seed+$seed > "sim_$seed.log" 2>&1) \
        || fail "simulation with seed $seed failed, see $WORK/sim_$seed.log"
    mv "$WORK/shift.log" "$WORK/shift_$seed.log"
done
python3 scripts/scan_shift.py judge --work "$WORK" --order "$ORDER" --netlist "$WORK/netlist.v" \
    --log "$WORK/shift_1.log" --log "$WORK/shift_2.log" > "$WORK/result.txt" 2>&1 || true
cat "$WORK/result.txt"
if ! grep -q "^scan shift: PASS$" "$WORK/result.txt"; then
    grep -q "^scan shift: FAIL$" "$WORK/result.txt" || echo "scan shift: FAIL"
    exit 1
fi
[ "${1:-}" = "--selftest" ] || exit 0

# Self-test: a copy with one hop cut and a copy with two flops swapped must
# each fail on their own chain
cases=$WORK/selftest
mkdir -p "$cases"
GOOD_ODB=$ODB ORDER=$ORDER CASE_DIR=$cases openroad -exit -no_init -threads 1 tests/cases/scan_shift_bad_input.tcl \
    > "$cases/make.log" 2>&1 || fail "broken copies not written, see $cases/make.log"
status=0
for entry in hop_cut:3 flops_swapped:10; do
    name=${entry%:*}
    chain=${entry#*:}
    ODB=$cases/$name.odb ORDER=$ORDER SCAN_WORK=$cases/$name sh scripts/scan_shift.sh > "$cases/$name.txt" 2>&1 && code=0 || code=$?
    if [ $code -ne 0 ] && grep -q "^ *$chain .* FAIL$" "$cases/$name.txt" && grep -q "^scan shift: FAIL" "$cases/$name.txt"; then
        echo "selftest: $name caught on chain $chain"
    else
        echo "selftest: $name not caught on chain $chain, see $cases/$name.txt"
        status=1
    fi
done
[ $status -eq 0 ] && echo "scan shift selftest: PASS" || echo "scan shift selftest: FAIL"
exit $status
