#!/usr/bin/env bash
# GDS antenna check cases

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/gds_antenna_cases}
check=$root/scripts/gds_antenna.sh
passed=0
failed=0

# Write the layouts
"${PYTHON_EXE:-python3}" "$here/make_cases.py" "$out" || { echo "FAIL gds antenna cases: layouts not written"; exit 1; }

# Run the check on each case and list every piece
for case in $(awk '!/^#/ {print $1}' "$here/expected.txt" | sort -u); do
    echo "gds antenna cases: $case"
    "$check" "$out/$case.gds" "$case" "$out/$case" 4 0 > "$out/$case.out" 2>&1
    status=$?
    summary=$out/$case/$case.antenna.txt

    # Compare the exit status of the check
    expected_exit=$(awk -v name="$case" '$1 == name {print $2; exit}' "$here/expected.txt")
    measured=$([[ $status -eq 0 ]] && echo pass || echo fail)
    if [[ $measured == "$expected_exit" ]]; then
        echo "  ok $case check: expected $expected_exit, measured $measured"
        passed=$((passed + 1))
    else
        echo "  MISMATCH $case check: expected $expected_exit, measured $measured (status $status)"
        failed=$((failed + 1))
    fi

    while read -r name _ layer ratio limit verdict; do
        [[ $name == "$case" ]] || continue

        # Compare ratio, limit and verdict of the piece within 0.1%
        row=$(awk -v layer="$layer" '$1 == "piece" && $2 == layer {print $4, $6, $NF; exit}' "$summary" 2> /dev/null)
        read -r got_ratio got_limit got_verdict <<< "$row"
        if [[ -n $row ]] && awk -v a="$ratio" -v b="$got_ratio" -v c="$limit" -v d="$got_limit" \
                'BEGIN {exit !((a - b) ^ 2 <= (0.001 * a) ^ 2 && (c - d) ^ 2 <= (0.001 * c) ^ 2)}' &&
                [[ $got_verdict == "$verdict" ]]; then
            echo "  ok $case $layer: expected $ratio / $limit $verdict, measured $got_ratio / $got_limit $got_verdict"
            passed=$((passed + 1))
        else
            echo "  MISMATCH $case $layer: expected $ratio / $limit $verdict, measured ${row:-nothing}"
            failed=$((failed + 1))
        fi
    done < "$here/expected.txt"
done

# Check that a missing layout fails
if "$check" "$out/missing.gds" missing "$out/missing" > "$out/missing.out" 2>&1; then
    echo "  MISMATCH missing layout: the check passed"
    failed=$((failed + 1))
else
    echo "  ok missing layout: the check failed"
    passed=$((passed + 1))
fi

echo "gds antenna cases: $passed passed, $failed failed"
(( failed == 0 ))
