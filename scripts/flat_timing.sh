#!/usr/bin/env bash
# Flat timing sessions

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=build/flat
runs="func:ss shift:ss func:ff shift:ff"
jobs=4
threads=4
case_file=""

usage() {
    echo "Usage: $0 [--runs 'MODE:CORNER ...'] [--out DIR] [--jobs N] [--threads N] [--case FILE]"
    echo "Inputs from the environment: FLAT_PART_NETLIST, FLAT_PART_SPEF_SS, FLAT_PART_SPEF_FF,"
    echo "FLAT_TOP_NETLIST, FLAT_TOP_SPEF_SS, FLAT_TOP_SPEF_FF, FLAT_SRAM_LIBS, FLAT_BUDGETS, PDK_ROOT"
    exit 2
}

while [[ $# -gt 0 ]]; do
    case $1 in
        --runs) runs=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --case) case_file=$2; shift 2 ;;
        *) usage ;;
    esac
done

cd "$root" || exit 1

# Load a failing case over the inputs
# A case file sets FLAT_ variables, FLAT_RUNS and FLAT_EXPECT, the pattern of
# the FAIL line that the case must produce.
expect=""
if [[ -n $case_file ]]; then
    [[ -r $case_file ]] || { echo "FAIL flat timing: case $case_file is missing"; exit 1; }
    set -a
    # shellcheck source=/dev/null
    source "$case_file"
    set +a
    runs=${FLAT_RUNS:-$runs}
    expect=${FLAT_EXPECT:-}
    [[ -n $expect ]] || { echo "FAIL flat timing: case $case_file gives no FLAT_EXPECT"; exit 1; }
    out=$out/cases/$(basename "$case_file" .vars)
fi

# Share the threads out among the sessions that run side by side
count=$(wc -w <<< "$runs")
side_by_side=$(( jobs < count ? jobs : count ))
per_session=$(( threads / side_by_side ))
(( per_session >= 1 )) || per_session=1
mkdir -p "$out"
echo "flat: $count sessions, $side_by_side side by side with $per_session threads each, reports in $out"
for name in FLAT_PART_NETLIST FLAT_PART_SPEF_SS FLAT_PART_SPEF_FF FLAT_TOP_NETLIST FLAT_TOP_SPEF_SS FLAT_TOP_SPEF_FF; do
    echo "flat: $name=${!name:-}"
done

session() {
    local mode=$1 corner=$2
    local dir=$out/${mode}_$corner
    local upper=${corner^^}
    local part_spef=FLAT_PART_SPEF_$upper top_spef=FLAT_TOP_SPEF_$upper
    rm -rf "$dir"
    mkdir -p "$dir"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$dir \
        FLAT_PART_SPEF=${!part_spef:-} FLAT_TOP_SPEF=${!top_spef:-} \
        sta -no_splash -threads "$per_session" -exit scripts/flat_timing.tcl 2>&1 \
        | tee "$dir/flat.log" | grep --line-buffered -E '^(flat +[0-9]+ s:|FLAT)' | sed -u "s/^/[$mode $corner] /"
    echo "${PIPESTATUS[0]}" > "$dir/status"
}

# Run every session, at most jobs at a time
for run in $runs; do
    while (( $(jobs -rp | wc -l) >= side_by_side )); do wait -n; done
    session "${run%%:*}" "${run##*:}" &
done
wait

# Merge the port tables of both corners for each mode
for mode in func shift; do
    slow=$out/${mode}_ss/ports.tsv
    fast=$out/${mode}_ff/ports.tsv
    [[ -r $slow || -r $fast ]] || continue
    files=()
    for file in "$slow" "$fast"; do [[ -r $file ]] && files+=("$file"); done
    awk -F'\t' -v slow="$slow" -v title="Port budgets and flat figures, $mode mode (ns)" '
        FNR == 1 { next }
        {
            key = $1 SUBSEP $2
            if (!(key in seen)) { seen[key] = 1; order[++rows] = key }
            base[key] = $1 "\t" $2 "\t" $3 "\t" $4 "\t" $5 "/" $6
            if (FILENAME == slow) { setup[key] = $7 "\t" $8 "\t" $9; hold_ss[key] = $10 "\t" $11 "\t" $12 }
            else hold_ff[key] = $10 "\t" $11 "\t" $12
        }
        END {
            header = "Instance\tPort group\tDir\tPins\tBudget min/max\tss setup slack\tss outside\tss margin\tss hold slack\tss outside min\tss margin\tff hold slack\tff outside min\tff margin"
            line[0] = header
            for (row = 1; row <= rows; row++) {
                key = order[row]
                line[row] = base[key] "\t" (key in setup ? setup[key] : "-\t-\t-") "\t" \
                    (key in hold_ss ? hold_ss[key] : "-\t-\t-") "\t" (key in hold_ff ? hold_ff[key] : "-\t-\t-")
            }
            columns = split(header, cells, "\t")
            for (row = 0; row <= rows; row++) {
                split(line[row], cells, "\t")
                for (column = 1; column <= columns; column++)
                    if (length(cells[column]) > width[column]) width[column] = length(cells[column])
            }
            rule = ""
            for (column = 1; column <= columns; column++) {
                bar = sprintf("%" width[column] "s", ""); gsub(/ /, "=", bar)
                rule = rule (column > 1 ? "  " : "") bar
            }
            print title
            print ""
            print rule
            for (row = 0; row <= rows; row++) {
                split(line[row], cells, "\t")
                text = ""
                for (column = 1; column <= columns; column++)
                    text = text (column > 1 ? "  " : "") sprintf("%-" width[column] "s", cells[column])
                sub(/ +$/, "", text)
                print text
                if (row == 0) print rule
            }
            print rule
        }' "${files[@]}" > "$out/ports_$mode.rst"
    echo "flat: port table of the $mode mode in $out/ports_$mode.rst"
done

# Collect the verdicts
failed=0
for run in $runs; do
    dir=$out/${run%%:*}_${run##*:}
    status=$(cat "$dir/status" 2>/dev/null || echo 1)
    fails=$(grep -c '^FAIL' "$dir/flat.log" 2>/dev/null)
    verdict=$(grep -E '^FLAT (PASS|FAIL)' "$dir/flat.log" 2>/dev/null | tail -n 1)
    if [[ $status != 0 || -z $verdict || $verdict != "FLAT PASS"* ]]; then
        failed=$((failed + 1))
        echo "flat: ${run/:/ }: ${verdict:-no verdict (exit $status)}, $fails FAIL lines in $dir/flat.log"
        grep '^FAIL' "$dir/flat.log" | head -n 8 | sed 's/^/  /'
    else
        echo "flat: ${run/:/ }: $verdict"
    fi
done

# Judge a case by its expected FAIL line
if [[ -n $case_file ]]; then
    if (( failed == 0 )); then
        echo "FAIL flat timing case $(basename "$case_file"): not caught"
        exit 1
    fi
    matches=$(cat "$out"/*/flat.log | grep -E "$expect" | head -n 6)
    if [[ -z $matches ]]; then
        echo "FAIL flat timing case $(basename "$case_file"): failed, but without a line matching '$expect'"
        exit 1
    fi
    echo "Case $(basename "$case_file"): caught"
    sed 's/^/  expected: /' <<< "$matches"
    exit 0
fi

if (( failed )); then
    echo "FLAT FAIL: $failed of $count sessions failed"
    exit 1
fi
echo "FLAT PASS"
