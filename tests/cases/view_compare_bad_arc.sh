#!/bin/sh
# Bad view read-back case: a copy of a timing model with one input's setup values moved
# Usage: sh tests/cases/view_compare_bad_arc.sh MODEL.lib COPY.lib PORT OFFSET_PS
set -u
source=$1 copy=$2 port=$3 offset=$4
awk -v port="pin(\"$port\")" -v offset="$offset" '
    index($0, "pin(") { inside = index($0, port) > 0 }
    inside && /timing_type :/ { setup = /setup_/ }
    inside && setup && /values\("/ {
        match($0, /"[^"]*"/)
        value = substr($0, RSTART + 1, RLENGTH - 2) + offset
        sub(/"[^"]*"/, sprintf("\"%.5f\"", value))
        moved++
    }
    { print }
    END { exit moved == 2 ? 0 : 1 }
' "$source" > "$copy"
