#!/bin/sh
# The project's own checks on the routed block. Every check runs; a failure
# counts unless signoff/pending lists it under the same name.
# Usage: ODB=... SPEF_SS=... SPEF_FF=... VIEWS=... sh scripts/own_checks.sh
set -u
cd "$(dirname "$0")/.."
OUT=${OWN_CHECKS_OUT:-build/own_checks}
PENDING=${PENDING:-signoff/pending}
rm -rf "$OUT"
mkdir -p "$OUT"
: > "$OUT/results.txt"

record() {
    name=$1 result=$2
    if [ "$result" = FAIL ] && [ -f "$PENDING" ] && awk -v name="$name" '$1 == name { found = 1 } END { exit !found }' "$PENDING"; then
        result=OPEN
    fi
    echo "$name $result" >> "$OUT/results.txt"
}

# Four-state reset
if sh scripts/four_state_reset.sh > "$OUT/four_state_reset.log" 2>&1; then
    record four_state_reset PASS
else
    record four_state_reset FAIL
fi

# Scan shift through every chain
if ODB=$ODB sh scripts/scan_shift.sh > "$OUT/scan_shift.log" 2>&1; then
    record scan_shift PASS
else
    record scan_shift FAIL
fi

# Clocks, port registers, Gray pointers and the latency band, one verdict each
CLOCK_REPORT_OUT=$OUT/clock_report ODB=$ODB SPEF_SS=$SPEF_SS SPEF_FF=$SPEF_FF \
    sh scripts/clock_report.sh > "$OUT/clock_report.log" 2>&1
for entry in skew:clock_skew ports:port_registers gray:gray_bus band:latency_band; do
    section=${entry%:*}
    name=${entry#*:}
    result=$(awk -v section="$section" '$1 == section { print $2 }' "$OUT/clock_report/verdicts.txt" 2>/dev/null)
    case $result in
    PASS) record "$name" PASS ;;
    *) record "$name" FAIL ;;
    esac
done

# Register-file clocks in the RTL, and the lane phases with the measured offsets
if sh tb/phase/run.sh clocks > "$OUT/register_clocks.log" 2>&1; then
    record register_clocks PASS
else
    record register_clocks FAIL
fi
if sh tb/phase/run.sh phase > "$OUT/phase_simulation_rtl.log" 2>&1 &&
    sh tb/phase/run.sh phase-routed "$OUT/clock_report/offsets.txt" > "$OUT/phase_simulation.log" 2>&1 &&
    sh tb/phase/run.sh phase-routed "$OUT/clock_report/offsets_window.txt" > "$OUT/phase_simulation_window.log" 2>&1; then
    record phase_simulation PASS
else
    record phase_simulation FAIL
fi

# Hand-off timing models against flat timing of the routed block
if [ -n "${VIEWS:-}" ] && VIEWS=$VIEWS VIEW_COMPARE_OUT=$OUT/view_compare sh scripts/view_compare.sh > "$OUT/view_compare.log" 2>&1; then
    record view_compare PASS
else
    record view_compare FAIL
fi

# Utilization and SLVT share
if ODB=$ODB openroad -exit -no_init -threads 2 scripts/design_stats.tcl > "$OUT/design_stats.log" 2>&1; then
    record design_stats PASS
else
    record design_stats FAIL
fi

# Release 1.1 adds the register-file input transitions and the longest max delay
if [ "${RELEASE:-1.0}" = 1.1 ]; then
    if ODB=$ODB SPEF_SS=$SPEF_SS SPEF_FF=$SPEF_FF REGFILE_SLEW_OUT=$OUT/regfile_slew \
        sh scripts/regfile_slew.sh > "$OUT/regfile_slew.log" 2>&1; then
        record regfile_slew PASS
    else
        record regfile_slew FAIL
    fi
    if python3 scripts/max_delay.py signoff/achillea_lin.limits.toml "$VIEWS/achillea_lin_func.sdc" \
        "$VIEWS/achillea_lin_shift.sdc" > "$OUT/max_delay.log" 2>&1; then
        record max_delay PASS
    else
        record max_delay FAIL
    fi
fi

# Hand-off copies of the Gray-bus report and the phase simulation
if [ -n "${VIEWS:-}" ] && [ -d "$VIEWS" ]; then
    cp "$OUT/clock_report.log" "$VIEWS/gray_bus_report.txt"
    cat "$OUT/phase_simulation_rtl.log" "$OUT/phase_simulation.log" "$OUT/phase_simulation_window.log" \
        > "$VIEWS/phase_simulation.txt" 2>/dev/null
fi

echo "Own checks on $ODB (logs in $OUT)"
cat "$OUT/results.txt"
if grep -q " FAIL$" "$OUT/results.txt"; then
    echo "OWN CHECKS FAIL"
    exit 1
elif grep -q " OPEN$" "$OUT/results.txt"; then
    echo "OWN CHECKS OPEN: every failure is listed in $PENDING"
else
    echo "OWN CHECKS PASS"
fi
