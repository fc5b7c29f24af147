#!/bin/sh
# Testbench runs beside the sign-off bench: register-file clocks and lane phases
# Usage: sh tb/phase/run.sh clocks [--selftest]
#        sh tb/phase/run.sh phase [PLUSARG...] | phase-routed OFFSETS_FILE | phase-selftest
set -u
cd "$(dirname "$0")/../.."
OUT=${BENCH_RUN_OUT:-build/bench_runs}
DRAWS=${PHASE_DRAWS:-600}
TIME_LIMIT=${BENCH_RUN_SECONDS:-600}

# File lists and runs of the sign-off bench
from_design() {
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join($1))" "${DESIGN_JSON:-design.json}"
}
RTL=$(from_design "d['files']")
BENCH=$(from_design "d['bench']['files']")

# build DIR FILE...: the bench top over the files, two threads. Logs of
# earlier runs in DIR stay.
build() {
    build_dir=$1
    shift
    rm -rf "$build_dir/obj"
    mkdir -p "$build_dir"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build_dir/obj" --top-module achillea_lin_tb -o bench \
        -Itb -Imodel -Irtl "$@" > "$build_dir/build.log" 2>&1; then
        tail -20 "$build_dir/build.log"
        echo "FAIL build of $build_dir, see $build_dir/build.log"
        return 1
    fi
}

# simulate DIR NAME PLUSARG...: one run, PASS when its last bench line is BENCH PASS
simulate() {
    run_dir=$1 name=$2
    shift 2
    log=$run_dir/$name.log
    timeout "$TIME_LIMIT" "$run_dir/obj/bench" +verilator+seed+1 "$@" +period_ns=1 > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS $name"
        return 0
    fi
    if [ $status -eq 124 ]; then
        echo "FAIL $name: no end within $TIME_LIMIT s, see $log"
    else
        echo "FAIL $name: $(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$log" || echo "exit $status, last line '$last'"), see $log"
    fi
    return 1
}

# Every sign-off run with the register-file clock probe bound in
clocks() {
    dir=$OUT/clocks
    rtl=$RTL
    if [ "${1:-}" = "--selftest" ]; then
        # The test enable of every clock gate inverted, in a copy of the RTL,
        # so that all 32 register-file clocks run in every cycle
        dir=$OUT/clocks_selftest
        # The design's list may name a patched copy of the RTL (release 1.1)
        gate=$(echo "$rtl" | grep -m 1 '\(^\|/\)rtl/clock_gate\.v$')
        if [ -z "$gate" ]; then
            echo "FAIL selftest: no rtl/clock_gate.v in the design's file list"
            return 1
        fi
        mkdir -p "$dir/rtl"
        sed 's/\.SE   (test_enable)/.SE   (~test_enable)/' "$gate" > "$dir/rtl/clock_gate.v"
        if cmp -s "$gate" "$dir/rtl/clock_gate.v"; then
            echo "FAIL selftest: the clock gate's test enable was not found in $gate"
            return 1
        fi
        rtl=$(echo "$rtl" | sed "s|^$gate\$|$dir/rtl/clock_gate.v|")
    fi
    build "$dir/bench" $rtl $BENCH tb/phase/register_clock_probe.sv || return 1

    if [ "${1:-}" = "--selftest" ]; then
        if simulate "$dir/bench" workload +test=workload +seed=1 +register_clocks; then
            echo "FAIL selftest: the workload passes with every clock gate open"
            return 1
        fi
        grep -m 3 "ERROR" "$dir/bench/workload.log"
        echo "PASS selftest: the workload fails with every clock gate open"
        return 0
    fi

    failed=0
    runs=$(from_design "d['bench']['plusargs']")
    echo "$runs" | {
        while read -r plusargs; do
            name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
            # The plusargs are split into words on purpose
            simulate "$dir/bench" "$name" $plusargs +register_clocks || failed=1
        done
        [ $failed -eq 0 ]
    }
}

# The bench with the phase model of the synchronizer in place of the RTL one
# (the design's list may name a patched copy of the RTL, as release 1.1's does)
phase_build() {
    files=$(echo "$RTL" | sed 's|^\(.*/\)\{0,1\}rtl/sync_2ff\.v$|tb/phase/sync_2ff.sv|')
    if [ "$files" = "$RTL" ]; then
        echo "FAIL phase: no rtl/sync_2ff.v in the design's file list"
        return 1
    fi
    build "$OUT/$1" $files $BENCH
}

phase_run() {
    name=$1
    shift
    simulate "$OUT/phase" "$name" +test=phase +seed=1 +draws=$DRAWS "$@" || return 1
    grep "^PHASE\|^FIGURE phase" "$OUT/phase/$name.log"
}

# phase [PLUSARG...]: one run, with the offsets that the plusargs give
phase() {
    phase_build phase || return 1
    name=phase
    for plusarg in "$@"; do
        name="$name,$(echo "$plusarg" | sed 's/^+//; s|/|_|g')"
    done
    phase_run "$name" "$@"
}

# phase_routed FILE: the measured offsets of both corners, late and early columns
phase_routed() {
    file=$1
    if [ ! -f "$file" ]; then
        echo "FAIL phase: offsets file $file not found (make it with the band section of scripts/clock_report.sh)"
        return 1
    fi
    phase_build phase || return 1
    failed=0
    for corner in ss ff; do
        for kind in late early; do
            phase_run "phase,$corner,$kind" +offsets_file="$file" +corner=$corner +offset_kind=$kind || failed=1
        done
    done
    [ $failed -eq 0 ]
}

# expect_fail NAME PLUSARG...: a bad input must stop the phase run
expect_fail() {
    name=$1
    shift
    if simulate "$OUT/$build_name" "$name" +test=phase +seed=1 +draws=6 "$@" > /dev/null; then
        echo "FAIL selftest: $name passes"
        status=1
    else
        echo "selftest: $name fails as expected: $(grep -m 1 'ERROR' "$OUT/$build_name/$name.log" | sed 's/^ERROR at cycle [0-9]*: //')"
    fi
}

phase_selftest() {
    status=0
    bad=$OUT/phase_selftest_offsets.txt
    printf 'ss 0 119.0 80.0\nss 1 119.0\n' > "$bad"
    build_name=phase_selftest_rtl
    build "$OUT/$build_name" $RTL $BENCH || return 1
    expect_fail rtl_synchronizer +offset0_ps=119
    build_name=phase_selftest
    phase_build $build_name || return 1
    expect_fail short_line +offsets_file="$bad" +corner=ss
    expect_fail missing_file +offsets_file="$OUT/no_such_file.txt" +corner=ss
    expect_fail no_corner +offsets_file="$bad"
    expect_fail wide_offset +offset1_ps=600
    return $status
}

usage() {
    echo "usage: sh tb/phase/run.sh clocks [--selftest] | phase [PLUSARG...] | phase-routed FILE | phase-selftest"
    exit 2
}

case ${1:-} in
clocks)
    shift
    clocks "$@" && echo PASS || { echo FAIL; exit 1; }
    ;;
phase)
    shift
    phase "$@" && echo PASS || { echo FAIL; exit 1; }
    ;;
phase-routed)
    [ $# -eq 2 ] || usage
    phase_routed "$2" && echo PASS || { echo FAIL; exit 1; }
    ;;
phase-selftest)
    phase_selftest && echo PASS || { echo FAIL; exit 1; }
    ;;
*)
    usage
    ;;
esac
