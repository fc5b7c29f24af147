#!/bin/sh
# Register-file input slew against the Liberty's max_transition at SS and FF
# Usage: ODB=x.odb SPEF_SS=x.spef SPEF_FF=y.spef [REGFILE_SLEW_OUT=dir] [REGFILE_SLEW_LIMIT_PS=ps] sh scripts/regfile_slew.sh
#        ODB=x.odb SPEF_SS=x.spef SPEF_FF=y.spef sh scripts/regfile_slew.sh --selftest
set -u
caller=$(pwd)
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/achillea_lin}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TIMEOUT=${REGFILE_SLEW_TIMEOUT:-1800}
export BUILD FLOW_HOME

# Paths given from the caller's directory
absolute() {
    case $1 in
    /* | "") echo "$1" ;;
    *) echo "$caller/$1" ;;
    esac
}
ODB=$(absolute "${ODB:-}")
SPEF_SS=$(absolute "${SPEF_SS:-}")
SPEF_FF=$(absolute "${SPEF_FF:-}")
OUT=$(absolute "${REGFILE_SLEW_OUT:-}")
OUT=${OUT:-build/own_checks/regfile_slew}

# Every report row must parse, and its count and the rows over the limit
# must agree with the session's summary line
check_corner() {
    dir=$1 corner=$2
    if [ ! -f "$dir/$corner/done" ]; then
        echo "$corner session did not finish, see $dir/$corner.log"
        return
    fi
    awk -v corner="$corner" -v summary="$dir/$corner/summary.txt" '
        function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
        !table { if ($1 == "corner" && $2 == "instance") table = 1; next }
        {
            worst = $4 > $5 ? $4 : $5
            if (NF != 14 || $1 != corner || !number($4) || !number($5) || !number($6) || !number($7) ||
                ($8 != "ok" && $8 != "OVER") || ($8 == "OVER" && $7 > 0) || ($8 == "ok" && $7 < 0) || ($6 - worst - $7) ^ 2 > 0.04) {
                print corner " report line " NR " not parsed: " $0
                next
            }
            pins++
            if ($8 == "OVER") over++
        }
        END {
            if (!table) { print corner " report has no table"; exit }
            if ((getline line < summary) <= 0 || split(line, field, " ") != 12 || field[1] != corner ||
                field[2] != "pins" || field[4] != "worst" || field[7] != "limit" || field[9] != "over") {
                print corner " summary line not parsed"
                exit
            }
            if (field[3] != pins || field[10] != over + 0)
                print corner " summary says " field[3] " pins and " field[10] " over, the report " pins + 0 " and " over + 0
        }' "$dir/$corner/report.txt"
}

# Both corners, one session each, into OUT; the last line is the verdict
run() {
    out=$1 odb=$2 spef_ss=$3 spef_ff=$4 limit=$5
    mkdir -p "$out"
    rm -rf "$out/ss" "$out/ff" "$out/ss.log" "$out/ff.log"
    problems=$out/problems.txt
    : > "$problems"

    # Inputs
    if [ -z "$odb" ]; then
        echo "no database given (ODB)" >> "$problems"
    elif [ ! -f "$odb" ]; then
        echo "database $odb not found" >> "$problems"
    fi
    for entry in "ss:$spef_ss" "ff:$spef_ff"; do
        corner=${entry%%:*}
        spef=${entry#*:}
        if [ -z "$spef" ]; then
            echo "no SPEF given for $corner (SPEF_$(echo $corner | tr a-z A-Z))" >> "$problems"
        elif [ ! -f "$spef" ]; then
            echo "SPEF $spef not found" >> "$problems"
        fi
    done

    # Sessions
    # One corner at a time, because with both corners in one session the fast
    # corner can be given slow slews
    if [ ! -s "$problems" ]; then
        for entry in "ss:$spef_ss" "ff:$spef_ff"; do
            corner=${entry%%:*}
            spef=${entry#*:}
            start=$(date +%s)
            REGFILE_SLEW_CORNER=$corner REGFILE_SLEW_DIR=$out/$corner REGFILE_SLEW_ODB=$odb \
                REGFILE_SLEW_SPEF=$spef REGFILE_SLEW_LIMIT_PS=$limit \
                timeout "$TIMEOUT" openroad -exit -no_init -threads 4 scripts/regfile_slew.tcl > "$out/$corner.log" 2>&1
            session_status=$?
            echo "$corner session on $spef: $(( $(date +%s) - start )) s, exit status $session_status"
            if [ $session_status -eq 124 ]; then
                echo "$corner session timed out after $TIMEOUT s" >> "$problems"
            fi
            check_corner "$out" "$corner" >> "$problems"
        done
    fi

    # Reports
    for corner in ss ff; do
        report=$out/$corner/report.txt
        [ -f "$report" ] || continue
        echo
        sed -n '1,/^$/p' "$report"
        over=$(grep -c ' OVER ' "$report")
        echo "Pins over the limit: $over (every pin in $report)"
        if [ "$over" -gt 0 ]; then
            grep '^corner ' "$report"
            grep ' OVER ' "$report" | head -40
            [ "$over" -gt 40 ] && echo "and $((over - 40)) more"
        fi
    done

    # Summary and verdict
    echo
    for corner in ss ff; do
        [ -f "$out/$corner/summary.txt" ] && awk '{
            printf "%s: %d pins measured, worst %.1f ps at %s (limit %.1f ps), %d over the limit, session %d s\n",
                $1, $3, $5, $6, $8, $10, $12 }' "$out/$corner/summary.txt"
    done
    cat "$problems" "$out"/ss/failures.txt "$out"/ff/failures.txt 2>/dev/null |
        awk '
            { reasons[n++] = $0 }
            END {
                if (n == 0) { print "regfile_slew: PASS"; exit 0 }
                line = "regfile_slew: FAIL"
                for (i = 0; i < n && i < 4; i++) line = line (i ? ", " : " ") reasons[i]
                if (n > 4) line = line " and " n - 4 " more"
                print line
                exit 1
            }'
}

# Self-test: a limit far under the measured slews and a missing SPEF must
# each fail, and for that reason
expect_failure() {
    label=$1 log=$2 pattern=$3
    verdict=$(tail -1 "$log")
    if [ "$verdict" = "regfile_slew: PASS" ]; then
        echo "selftest: $label passed where a failure was expected, see $log"
        status=1
    elif echo "$verdict" | grep -q "^regfile_slew: FAIL .*$pattern"; then
        echo "selftest: $label failed as expected ($verdict)"
    else
        echo "selftest: $label did not fail for the expected reason ($verdict), see $log"
        status=1
    fi
}

selftest() {
    base=$OUT/selftest
    rm -rf "$base"
    mkdir -p "$base"
    status=0
    run "$base/limit" "$ODB" "$SPEF_SS" "$SPEF_FF" 10 > "$base/limit.log" 2>&1
    expect_failure "limit forced to 10 ps" "$base/limit.log" "ss [0-9]* pins over the limit"
    run "$base/spef" "$ODB" "$base/missing.spef" "$SPEF_FF" "" > "$base/spef.log" 2>&1
    expect_failure "missing SS SPEF" "$base/spef.log" "SPEF $base/missing.spef not found"
    if [ $status -eq 0 ]; then
        echo "regfile_slew selftest: PASS"
    else
        echo "regfile_slew selftest: FAIL"
    fi
    return $status
}

if [ "${1:-}" = "--selftest" ]; then
    selftest
else
    run "$OUT" "$ODB" "$SPEF_SS" "$SPEF_FF" "${REGFILE_SLEW_LIMIT_PS:-}"
fi
