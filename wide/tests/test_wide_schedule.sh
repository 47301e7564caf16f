#!/bin/bash
# Wide-bank schedule check test

root=$(cd "$(dirname "$0")/../.." && pwd)
script="$root/scripts/wide_schedule.py"
log=$(mktemp)
trap 'rm -f "$log"' EXIT
misses=0

# Run one case and compare the exit status and the message
run_case() {
    local name=$1 want_status=$2 want_text=$3
    shift 3
    echo "test_wide_schedule: $name"
    python3 "$script" "$@" >"$log" 2>&1
    local status=$?
    if [ "$want_status" = pass ] && [ $status -ne 0 ]; then
        echo "test_wide_schedule: MISS $name exited $status"
        tail -n 8 "$log"
        misses=$((misses + 1))
        return
    fi
    if [ "$want_status" = fail ] && { [ $status -eq 0 ] || [ $status -gt 1 ]; }; then
        echo "test_wide_schedule: MISS $name exited $status, expected the check to fail"
        tail -n 8 "$log"
        misses=$((misses + 1))
        return
    fi
    if ! grep -q -- "$want_text" "$log"; then
        echo "test_wide_schedule: MISS $name printed no '$want_text'"
        tail -n 8 "$log"
        misses=$((misses + 1))
        return
    fi
    grep -m 1 -- "$want_text" "$log"
}

run_case "plan map" pass "wide_schedule: PASS"
run_case "fault conflict" fail "FAIL bank conflict: LANES 1 pass 1 edge 0 bank 2" --fault conflict
run_case "fault natural" fail "FAIL read to write 12 edges > 10: LANES 1 pass 1" --fault natural

if [ $misses -ne 0 ]; then
    echo "test_wide_schedule: FAILED, $misses cases missed"
    exit 1
fi
echo "test_wide_schedule: PASS, 3 cases"
