#!/bin/sh
# Clock skew and insertion delay, port-register spread and Gray-bus timing at SS and FF
# Usage: ODB=build/achillea_lin/6_1_cts.odb [SPEF=x.spef | SPEF_SS=x.spef SPEF_FF=y.spef] sh scripts/clock_report.sh [skew|ports|gray|band]
#        sh scripts/clock_report.sh --selftest
set -u
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/achillea_lin}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=${CLOCK_REPORT_OUT:-build/clock_report}
export BUILD FLOW_HOME

# One openroad session per corner, run side by side, each writing to DIR/CORNER
start_corner() {
    dir=$1 corner=$2 odb=$3 spef=$4
    rm -rf "$dir/$corner"
    mkdir -p "$dir/$corner"
    CLOCK_REPORT_CORNER=$corner CLOCK_REPORT_DIR=$dir/$corner CLOCK_REPORT_ODB=$odb CLOCK_REPORT_SPEF=$spef \
        openroad -exit -no_init -threads 2 scripts/clock_report.tcl > "$dir/$corner.log" 2>&1 &
}

# A corner counts only if its session wrote every table
check_corner() {
    dir=$1 corner=$2
    if [ ! -f "$dir/$corner/done" ]; then
        echo "all $corner session did not finish, see $dir/$corner.log" >> "$dir/problems.txt"
    fi
}

# A section's rows from both corners under its heading
section() {
    table=$1 heading=$2
    shift 2
    echo
    echo "$heading"
    "$@"
    for corner in ss ff; do
        [ -f "$OUT/$corner/$table" ] && cat "$OUT/$corner/$table"
    done
}

# PASS, or FAIL with the first reasons from both corners
verdict() {
    name=$1
    cat "$OUT/problems.txt" "$OUT"/ss/failures.txt "$OUT"/ff/failures.txt 2>/dev/null |
        awk -v name="$name" '
            $1 == name || $1 == "all" { $1 = ""; sub(/^ /, ""); reasons[n++] = $0 }
            END {
                if (n == 0) { print "PASS"; exit 0 }
                line = "FAIL " name ":"
                for (i = 0; i < n && i < 4; i++) line = line (i ? ", " : " ") reasons[i]
                if (n > 4) line = line " and " n - 4 " more"
                print line
                exit 1
            }'
}

run() {
    sections=${*:-skew ports gray band}
    ODB=${ODB:-$BUILD/6_1_cts.odb}
    SPEF_SS=${SPEF_SS:-${SPEF:-}}
    SPEF_FF=${SPEF_FF:-${SPEF:-}}
    mkdir -p "$OUT"
    : > "$OUT/problems.txt"
    rm -rf "$OUT/ss" "$OUT/ff" "$OUT/verdicts.txt"

    # Inputs
    if [ ! -f "$ODB" ]; then
        echo "all database $ODB not found" >> "$OUT/problems.txt"
    fi
    if [ -n "$SPEF_SS$SPEF_FF" ] && { [ -z "$SPEF_SS" ] || [ -z "$SPEF_FF" ]; }; then
        echo "all SPEF given for one corner only" >> "$OUT/problems.txt"
    fi
    for spef in $SPEF_SS $SPEF_FF; do
        [ -f "$spef" ] || echo "all SPEF $spef not found" >> "$OUT/problems.txt"
    done

    if [ ! -s "$OUT/problems.txt" ]; then
        start=$(date +%s)
        start_corner "$OUT" ss "$ODB" "$SPEF_SS"
        start_corner "$OUT" ff "$ODB" "$SPEF_FF"
        wait
        check_corner "$OUT" ss
        check_corner "$OUT" ff
        echo "Clock report on $ODB, $(( $(date +%s) - start )) s"
        cat "$OUT"/ss/notes.txt "$OUT"/ff/notes.txt 2>/dev/null
    fi

    failed=""
    for name in $sections; do
        case $name in
        skew)
            section skew.txt "Clock skew and insertion delay, from the late clock arrivals at flop and register-file clock pins (ps, limits: skew 80, insertion 350)" \
                printf "%-6s %-10s %7s %8s %8s %8s  %-4s  %s\n" corner clock sinks earliest latest skew result "latest sink"
            ;;
        ports)
            section ports.txt "Port registers, late clock arrival about the mean of each clock's set (ps, limit: 30 either side)" \
                printf "%-6s %-10s %9s %8s %8s %8s  %-4s  %s\n" corner clock registers mean low high result "farthest register"
            ;;
        gray)
            section gray_bits.txt "Gray write pointers into the first synchronizer stage, per bit (ps; pointer and capture clocks midway between early and late, about their references; D from the lane clock's edge at its port)" \
                printf "%-6s %-5s %3s %9s %9s %9s %9s %7s %9s %9s %9s %9s\n" corner lane bit pointer launch "D late" "D early" setup capture offset "OCV low" "OCV high"
            section gray_lanes.txt "Gray write pointers per lane (ps, limits: launch 600, bit skew 150)" \
                printf "%-6s %-5s %10s %10s  %s\n" corner lane launch "bit skew" result
            echo "The launch delay is the late arrival at stage1_q/D less the late clock arrival at the pointer flop."
            echo "The bit skew is the spread of the late arrivals at stage1_q/D over the lane's bits."
            ;;
        band)
            section band.txt "Latency band per lane (ps about the counting core edge; references are the mean register clock arrivals)" \
                printf "%-6s %-5s %8s %8s %8s %8s %8s %8s %8s %8s %7s  %s\n" corner lane "lane ref" "core ref" "offset" "to" "OCV low" "OCV high" "band at" "width" "share" result
            echo "offset: D arrival less the lane reference, plus setup, less the capture clock arrival less the core"
            echo "reference, each arrival midway between early and late as the references are, lowest and highest"
            echo "over the lane's bits. A lane edge that falls less than"
            echo "the offset before the counting core edge is caught one core cycle later (after it, for a negative"
            echo "offset). The band spans the counting edge and every bit's decision point; a width of 0 means"
            echo "every phase counts the same. The OCV window moves the decision point by on-chip variation"
            echo "(early D and late capture clock against late D and early capture clock)."
            cat "$OUT"/ss/offsets.txt "$OUT"/ff/offsets.txt > "$OUT/offsets.txt" 2>/dev/null
            cat "$OUT"/ss/offsets_window.txt "$OUT"/ff/offsets_window.txt > "$OUT/offsets_window.txt" 2>/dev/null
            ;;
        *)
            echo "clock_report: unknown report $name (skew, ports, gray or band)"
            return 2
            ;;
        esac
        if verdict "$name"; then
            echo "$name PASS" >> "$OUT/verdicts.txt"
        else
            echo "$name FAIL" >> "$OUT/verdicts.txt"
            failed="$failed $name"
        fi
    done

    # Overall, when more than one report was asked for
    if [ $(echo $sections | wc -w) -gt 1 ]; then
        echo
        if [ -n "$failed" ]; then
            echo "FAIL$failed"
        else
            echo PASS
        fi
    fi
    [ -z "$failed" ]
}

# Self-test: a copy of the database with one core_clk flop behind a chain of
# delay cells and one Gray pointer bit behind another must fail at SS, and the
# database itself must not fail for the same reasons
expect() {
    verdict=$1 dir=$2 label=$3 pattern=$4
    if grep -q "^$pattern" "$dir/ss/failures.txt" 2>/dev/null; then
        found=fail
    else
        found=clean
    fi
    if [ ! -f "$dir/ss/done" ]; then
        echo "selftest: $label, session did not finish, see $dir/ss.log"
        status=1
    elif [ "$found" = "$verdict" ]; then
        echo "selftest: $label, $verdict as expected"
    else
        echo "selftest: $label, $found where $verdict was expected"
        status=1
    fi
}

selftest() {
    ODB=${ODB:-$BUILD/6_1_cts.odb}
    base=build/clock_report/selftest
    rm -rf "$base"
    mkdir -p "$base/clean" "$base/bad"
    if [ ! -f "$ODB" ]; then
        echo "FAIL selftest: database $ODB not found"
        return 1
    fi
    start_corner "$base/clean" ss "$ODB" ""
    if ! GOOD_ODB=$ODB BAD_ODB=$base/bad.odb openroad -exit -no_init -threads 1 tests/cases/clock_report_bad_input.tcl \
        > "$base/make.log" 2>&1 || [ ! -f "$base/bad.odb" ]; then
        wait
        echo "FAIL selftest: could not build the bad case, see $base/make.log"
        return 1
    fi
    start_corner "$base/bad" ss "$base/bad.odb" ""
    wait

    status=0
    clock_pattern='skew ss core_clk skew .*u_rx0\.u_monitor\.rd_ptr_q\[0\]'
    gray_pattern='gray ss lane0 bit 1 launch'
    expect clean "$base/clean" "$ODB core_clk skew" "$clock_pattern"
    expect clean "$base/clean" "$ODB lane0 Gray bit 1" "$gray_pattern"
    expect fail "$base/bad" "delayed core_clk flop" "$clock_pattern"
    expect fail "$base/bad" "delayed Gray bit" "$gray_pattern"
    grep -h "^skew ss core_clk\|^gray ss lane0" "$base/bad/ss/failures.txt" 2>/dev/null
    if [ $status -eq 0 ]; then
        echo PASS
    else
        echo "FAIL selftest: the bad case was not told apart"
    fi
    return $status
}

if [ "${1:-}" = "--selftest" ]; then
    selftest
else
    run "$@"
fi
