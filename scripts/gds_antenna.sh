#!/usr/bin/env bash
# GDS antenna check

set -uo pipefail

if [[ $# -lt 3 ]]; then
    echo "Usage: $0 GDS TOPCELL OUT_DIR [THREADS [NEAR]]"
    echo "NEAR lists the pieces from that fraction of their limit on (default 1, violations only)."
    exit 2
fi
gds=$1
topcell=$2
out=$3
threads=${4:-4}
near=${5:-1}
script=$(cd "$(dirname "$0")" && pwd)/gds_antenna.drc

[[ -r $gds ]] || { echo "FAIL gds antenna: $gds is missing"; exit 1; }
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)
report=$out/$topcell.antenna.lyrdb
summary=$out/$topcell.antenna.txt
log=$out/$topcell.antenna.log
usage=$out/$topcell.antenna.time
rm -f "$report" "$summary" "$usage"

# Run the check in batch and show each stage as it starts
# Peak memory comes from GNU time where it is installed.
minutes=${GDS_ANTENNA_TIMEOUT:-60}
echo "gds antenna: $gds ($topcell) with $threads threads and a limit of $minutes min, log in $log"
timer=()
[[ -x /usr/bin/time ]] && timer=(/usr/bin/time -v -o "$usage")
start=$SECONDS
"${timer[@]}" timeout "${minutes}m" klayout -b -r "$script" \
    -rd input="$gds" -rd topcell="$topcell" -rd report="$report" -rd summary="$summary" \
    -rd threads="$threads" -rd near="$near" > "$log" 2>&1 &
klayout_pid=$!
shown=""
while kill -0 $klayout_pid 2> /dev/null; do
    sleep 2
    step=$(grep -E '^(li1|met[1-5]): ' "$log" | tail -1)
    if [[ -n $step && $step != "$shown" ]]; then
        echo "gds antenna: $(( SECONDS - start )) s, $step"
        shown=$step
    fi
done
wait $klayout_pid
status=$?
memory=$(awk '/Maximum resident/ {printf ", %.2f GiB peak memory", $NF / 1048576}' "$usage" 2> /dev/null)
echo "gds antenna: finished in $(( SECONDS - start )) s$memory"

# Check the run and its summary
if (( status != 0 )); then
    tail -5 "$log"
    (( status == 124 )) && echo "FAIL gds antenna: no result within $minutes min"
    echo "FAIL gds antenna: klayout exited with $status"
    exit 1
fi
layers=$(grep -cE '^layer (li1|met[1-5]) violations [0-9]+ listed [0-9]+$' "$summary" 2> /dev/null)
total=$(sed -nE 's/^total violations ([0-9]+)$/\1/p' "$summary" 2> /dev/null)
sum=$(awk '$1 == "layer" {sum += $4} END {print sum + 0}' "$summary" 2> /dev/null)
if [[ ${layers:-0} -ne 6 || -z $total || $total != "$sum" ]]; then
    echo "FAIL gds antenna: summary $summary is missing or unreadable"
    exit 1
fi
cat "$summary"
if (( total > 0 )); then
    echo "FAIL gds antenna: $total pieces above the side-area ratio limit, markers in $report"
    exit 1
fi
echo "PASS gds antenna: no piece above the side-area ratio limit"
