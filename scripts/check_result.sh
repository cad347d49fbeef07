#!/bin/sh
status=$1
log=$2
pass=$3

summary=$(grep -E '^(FIGURE|PASS|FAIL|ERROR|[a-z_]+: )' "$log" | head -40)
echo "$summary"

if [ "$status" -eq 0 ] && grep -q "^$pass" "$log" && ! grep -q '^FAIL' "$log"; then
    exit 0
fi

if [ -z "$summary" ]; then
    tail -20 "$log"
fi
echo "FAIL: simulation exit status $status, no '$pass' line in $log"
exit 1
